# Top level (rxb_top): synthesis with hardened partitions, floorplan and placement

TOP := rxb_top
TOP_BUILD := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_FILELIST := rtl/$(TOP).f
TOP_SDC := constraints/$(TOP)_func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v

include $(TOP_FLOW)/config.mk

# Partition views from the partition flow
TOP_PORT_LEF ?= $(PORT_BUILD)/views/$(PORT).lef
TOP_PORT_LIB ?= $(PORT_BUILD)/views/$(PORT)_slow.lib

# Slow-corner Liberty: standard cells first for the units, the SRAM last
TOP_LIBS = $(PORT_LIBS) $(TOP_PORT_LIB) $(TOP_SRAM_LIB)

# Synthesis
# The partition and the SRAM come from their Liberty, so their RTL and model are left out of the
# file list that synthesis reads.
TOP_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^+/d' -e '/^-/d' $(TOP_FILELIST) 2>/dev/null)

$(TOP_BUILD)/synth/sources.f: $(TOP_FILELIST)
	@mkdir -p $(dir $@)
	grep -v -e 'rtl/$(PORT)\.sv' -e 'rtl/macros/' $< > $@

$(TOP_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_FILELIST) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_PORT_LIB),$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(eval $(call synth_level,$(TOP),$(TOP_BUILD)/synth/sources.f,$(TOP_SDC),,$(TOP_BUILD),$(TOP_LIBS)))
$(TOP_NETLIST): $(TOP_BUILD)/synth/sources.f

.PHONY: synth-top
synth-top: $(TOP_NETLIST)
	@grep -E '^ +[0-9]+ +[0-9.]+ cells|area' $(TOP_BUILD)/synth/cells.rpt | head -3
	@awk '$$3 == "cells" {cells = $$1; area = $$2} $$3 ~ /^($(PORT)|fakeregfile_128x64)$$/ {cells -= $$1; area -= $$2} \
	  END {printf "%d cells of the top itself, %.0f um2\n", cells, area}' $(TOP_BUILD)/synth/cells.rpt

# Layout steps
# Each step reads the previous step's database and writes its own database and DEF. A step
# reruns when its script or settings change, and the steps after it follow.
TOP_ENV = FLOW_DIR=$(TOP_FLOW) RESULTS_DIR=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	TECH_LEF=$(TOP_TECH_LEF) SC_LEFS='$(TOP_SC_LEFS)' MACRO_LEFS='$(TOP_PORT_LEF) $(TOP_SRAM_LEF)' \
	LIB_FILES='$(TOP_LIBS)' NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	SET_RC_TCL=$(TOP_FLOW)/setRC.tcl MAKE_TRACKS=$(TOP_MAKE_TRACKS) PLACE_SITE=$(TOP_SITE) \
	TAP_CELL_NAME=$(TOP_TAP_CELL) DONT_USE_CELLS='$(PORT_DONT_USE)' \
	CORE_UTILIZATION=$(TOP_CORE_UTILIZATION) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) CELL_PAD_IN_SITES=$(TOP_CELL_PAD_GLOBAL) \
	CELL_PAD_IN_SITES_DETAIL=$(TOP_CELL_PAD_DETAIL) PORT_BUFFER_CELL=$(TOP_PORT_BUFFER)

# top_step STEP,SCRIPT: run one layout script with its log in the build folder
define top_step
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(PNR) -log $(TOP_BUILD)/logs/$(1).log $(TOP_FLOW)/$(2) > /dev/null \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

# Floorplan: outline, partitions, SRAMs, pins, taps and supply grid
$(TOP_BUILD)/floorplan.sha256: FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_PORT_LEF) $(TOP_SRAM_LEF) \
	  $(addprefix $(TOP_FLOW)/,views.tcl setRC.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl) flow/common/scan_swap.tcl,\
	  $(TOP_CORE_UTILIZATION) $(TOP_SC_LEFS) $(TOP_TAP_CELL) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(PORT_DONT_USE))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha256 $(TOP_NETLIST)
	$(call top_step,2_floorplan,floorplan.tcl)

# Global placement
$(TOP_BUILD)/global_place.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/global_place.tcl,$(TOP_PLACE_DENSITY) $(TOP_CELL_PAD_GLOBAL))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/global_place.sha256
	$(call top_step,3_1_global_place,global_place.tcl)

# Port buffers, repair and detailed placement, with the timing reports
$(TOP_BUILD)/detail_place.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/detail_place.tcl,$(TOP_CELL_PAD_DETAIL) $(TOP_PORT_BUFFER))

$(TOP_BUILD)/3_2_detail_place.odb: $(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/detail_place.sha256
	$(call top_step,3_2_detail_place,detail_place.tcl)
	@grep -E '^(worst slack|tns)' $(TOP_BUILD)/logs/3_2_detail_place.log

.PHONY: floorplan-top global-place-top place-top
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
global-place-top: $(TOP_BUILD)/3_1_global_place.odb
place-top: $(TOP_BUILD)/3_2_detail_place.odb

# Layout picture
runs/$(TOP)_place.png: $(TOP_BUILD)/3_2_detail_place.odb
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TOP_TECH_LEF) SC_LEFS='$(TOP_SC_LEFS)' \
	  MACRO_LEFS='$(TOP_PORT_LEF) $(TOP_SRAM_LEF)' PICTURE_DEF=$(TOP_BUILD)/3_2_detail_place.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

.PHONY: picture-top
picture-top: runs/$(TOP)_place.png

# Early sign-off on the placed top
.PHONY: early-top
early-top: $(TOP_BUILD)/3_2_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/3_2_detail_place.def
