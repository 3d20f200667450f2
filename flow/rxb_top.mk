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
TOP_PORT_LIB_FAST ?= $(PORT_BUILD)/views/$(PORT)_fast.lib
TOP_LIBS_FAST = $(PORT_LIBS_fast) $(TOP_PORT_LIB_FAST) $(TOP_SRAM_LIB)

# From the routed ECO on, the top reads every flavour (ROUTED_VT in the Makefile), so that the
# ECO can swap cells on late paths to SLVT without new wires. The stages before it keep to
# SYNTH_VT, as top route 13 was built.
TOP_ROUTED_LIBS = $(ROUTED_LIBS_slow) $(TOP_PORT_LIB) $(TOP_SRAM_LIB)
TOP_ROUTED_LIBS_FAST = $(ROUTED_LIBS_fast) $(TOP_PORT_LIB_FAST) $(TOP_SRAM_LIB)
TOP_ROUTED_ENV = LIB_FILES='$(TOP_ROUTED_LIBS)' FAST_LIB_FILES='$(TOP_ROUTED_LIBS_FAST)'

# Synthesis
# The partition and the SRAM come from their Liberty, so their RTL and model are left out of the
# file list that synthesis reads.
TOP_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^+/d' -e '/^-/d' $(TOP_FILELIST) 2>/dev/null)

$(TOP_BUILD)/synth/sources.f: $(TOP_FILELIST)
	@mkdir -p $(dir $@)
	grep -v -e 'rtl/$(PORT)\.sv' -e 'rtl/macros/' $< > $@

# Each stamp waits for the partition views that it hashes, or it would hash the old ones while
# make rebuilds them and the stage would run on a stale stamp.
$(TOP_BUILD)/synth/inputs.sha256: FORCE $(TOP_PORT_LIB)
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
	CORE_UTILIZATION=$(TOP_CORE_UTILIZATION) TOP_CELL_GROWTH=$(TOP_CELL_GROWTH) MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLK_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) CELL_PAD_IN_SITES=$(TOP_CELL_PAD_GLOBAL) READ_REGISTERS='$(TOP_READ_REGISTERS)' READ_REGISTER_FRACTION=$(TOP_READ_REGISTER_FRACTION) \
	CELL_PAD_IN_SITES_DETAIL=$(TOP_CELL_PAD_DETAIL) PORT_BUFFER_CELL=$(TOP_PORT_BUFFER) \
	FAST_LIB_FILES='$(TOP_LIBS_FAST)' FASTROUTE_TCL=$(TOP_PLATFORM_DIR)/fastroute.tcl \
	RCX_RULES=$(TOP_PLATFORM_DIR)/rcx_patterns.rules FILL_CELLS='$(TOP_FILL_CELLS)' \
	SCAN_CHAIN_REPORT=$(TOP_BUILD)/reports/scan_chains.rpt SHIFT_SDC_FILE=constraints/$(TOP)_shift.sdc \
	REPAIR_SETTINGS_TCL=$(PNR_REPAIR_SETTINGS)

# top_step STEP,SCRIPT[,SETTINGS]: run one layout script with its log in the build folder; the
# settings given come after TOP_ENV's and replace them
define top_step
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(3) $(PNR) -log $(TOP_BUILD)/logs/$(1).log $(TOP_FLOW)/$(2) > /dev/null \
	  || { tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

# Floorplan: outline, partitions, SRAMs, pins, taps and supply grid
# The stamp waits for the netlist as well. Without it, route 22's stamp hashed route 21's netlist
# while synthesis was rebuilding it, and the next call laid out the unchanged top again.
$(TOP_BUILD)/floorplan.sha256: FORCE $(TOP_NETLIST) $(TOP_PORT_LEF) $(TOP_PORT_LIB)
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_PORT_LEF) $(TOP_PORT_LIB) $(TOP_SRAM_LEF) \
	  $(addprefix $(TOP_FLOW)/,views.tcl setRC.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl) flow/common/scan_swap.tcl,\
	  $(TOP_CORE_UTILIZATION) $(TOP_CELL_GROWTH) $(TOP_SC_LEFS) $(TOP_TAP_CELL) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(PORT_DONT_USE))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha256 $(TOP_NETLIST)
	$(call top_step,2_floorplan,floorplan.tcl)

# Global placement
$(TOP_BUILD)/global_place.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/read_registers.tcl flow/common/scan_stitch.tcl,$(TOP_PLACE_DENSITY) $(TOP_CELL_PAD_GLOBAL) $(TOP_READ_REGISTERS) $(TOP_READ_REGISTER_FRACTION))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/global_place.sha256
	$(call top_step,3_1_global_place,global_place.tcl)

# Port buffers, repair and detailed placement, with the timing reports
$(TOP_BUILD)/detail_place.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/detail_place.tcl $(PNR_REPAIR_SETTINGS),$(TOP_CELL_PAD_DETAIL) $(TOP_PORT_BUFFER))

$(TOP_BUILD)/3_2_detail_place.odb: $(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/detail_place.sha256
	$(call top_step,3_2_detail_place,detail_place.tcl)
	@grep -E '^(worst slack|tns)' $(TOP_BUILD)/logs/3_2_detail_place.log

.PHONY: floorplan-top global-place-top place-top
floorplan-top: $(TOP_BUILD)/2_floorplan.odb
global-place-top: $(TOP_BUILD)/3_1_global_place.odb
place-top: $(TOP_BUILD)/3_2_detail_place.odb

# Layout picture of the routed top
runs/$(TOP).png: $(TOP_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TOP_TECH_LEF) SC_LEFS='$(TOP_ROUTED_SC_LEFS)' \
	  MACRO_LEFS='$(TOP_PORT_LEF) $(TOP_SRAM_LEF)' PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_FILE=$@ \
	  openroad -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

.PHONY: picture-top
picture-top: runs/$(TOP).png

# Early sign-off on the placed top
.PHONY: early-top
early-top: $(TOP_BUILD)/3_2_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/3_2_detail_place.def

# Clock tree with setup and hold repair
$(TOP_BUILD)/cts.sha256: FORCE $(TOP_PORT_LIB_FAST)
	$(call content_stamp,$(TOP_FLOW)/corners.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/sram_clocks.tcl $(TOP_FLOW)/clock_root.tcl $(TOP_PORT_LIB_FAST),)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_2_detail_place.odb $(TOP_BUILD)/cts.sha256
	$(call top_step,4_cts,cts.tcl)
	@grep -E '^(worst slack|tns)' $(TOP_BUILD)/logs/4_cts.log

# Hold in shift mode
$(TOP_BUILD)/shift_hold.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/shift_hold.tcl constraints/$(TOP)_shift.sdc,)

$(TOP_BUILD)/4_1_shift_hold.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/shift_hold.sha256
	$(call top_step,4_1_shift_hold,shift_hold.tcl)
	@grep -E '^worst slack' $(TOP_BUILD)/logs/4_1_shift_hold.log

# Global route
$(TOP_BUILD)/global_route.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/global_route.tcl,)

$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/4_1_shift_hold.odb $(TOP_BUILD)/global_route.sha256
	$(call top_step,5_1_global_route,global_route.tcl)
	@grep -E '^(worst slack|tns)' $(TOP_BUILD)/logs/5_1_global_route.log

# Detailed route and antennas
$(TOP_BUILD)/detail_route.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/detail_route.tcl,)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_global_route.odb $(TOP_BUILD)/detail_route.sha256
	$(call top_step,5_2_route,detail_route.tcl)

# Timing ECO on the routed top: shift mode, the limits of the scan trees, then functional. Each
# is a session of its own with its own constraints. The shift mode goes first, with its own settings
# (TOP_ECO_SHIFT_ARGS) and no threshold swaps, since its setup has over 400 ps in hand. Its
# repair does not time the functional paths and buffered 170 of their nets; run after the
# functional ECO it took 66.5 ps of that mode's setup (+33.1 to -33.5 ps, top route 16's tries),
# so the functional ECO comes last, and the guard below checks that it leaves the shift mode's
# setup and hold where the shift ECO left them, or at least at the ECO's margins.
TOP_ECO = SLOW_LIBERTY='$(TOP_ROUTED_LIBS)' FAST_LIBERTY='$(TOP_ROUTED_LIBS_FAST)' SET_RC_TCL=$(TOP_FLOW)/setRC.tcl \
	PLATFORM_DIR=$(TOP_PLATFORM_DIR) RCX_RULES=$(TOP_PLATFORM_DIR)/rcx_patterns.rules \
	ECO_LEFS='$(TOP_SLVT_LEF)' DONT_USE_CELLS='$(PORT_DONT_USE)' ECO_HOLD_MARGIN=5 ECO_ARGS='$(TOP_ECO_ARGS)' \
	ECO_OPT_CONFIG='$(TOP_ECO_OPT_CONFIG)' ECO_SWAP_ARGS='$(TOP_ECO_SWAP_ARGS)' ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	ECO_ROUTING_LAYERS=$(TOP_MIN_ROUTING_LAYER)-$(TOP_MAX_ROUTING_LAYER)

# Ports held by case analysis whose buffer trees a session of their own repairs for slew and load
# (between the shift and the functional ECO): the scan enable and scan inputs
TOP_ECO_LIMIT_ROOTS ?= scan_en scan_in[*]

# Shift-mode setup or hold that the functional ECO may cost, in ps, unless the shift mode keeps
# the ECO's margins (hold TOP_ECO_HOLD_FLOOR, setup TOP_ECO_SETUP_FLOOR)
TOP_ECO_MODE_LOSS ?= 2
TOP_ECO_HOLD_FLOOR ?= 5
TOP_ECO_SETUP_FLOOR ?= 15

$(TOP_BUILD)/eco.sha256: FORCE
	$(call content_stamp,tools/eco_routed.tcl $(TOP_SDC) constraints/$(TOP)_shift.sdc,$(TOP_ECO_ARGS) $(TOP_ECO_SHIFT_ARGS) $(TOP_ECO_LIMIT_ARGS) $(TOP_ECO_LIMIT_ROOTS) $(TOP_ECO_OPT_CONFIG) $(TOP_ECO_SWAP_ARGS) $(TOP_ECO_ROUNDS) $(TOP_ECO_MODE_LOSS) $(TOP_ECO_HOLD_FLOOR) $(TOP_ECO_SETUP_FLOOR) $(ROUTED_VT))

# eco_slack LOG,SECTION,KIND: the worst slack of KIND (max or min) that LOG prints after SECTION
eco_slack = $$(grep -A2 '^eco $(2)' $(1) | sed -n 's/^worst slack $(3) //p')

$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/eco.sha256 $(ROUTED_LIBS_slow) $(ROUTED_LIBS_fast)
	$(TOP_ECO) DATABASE=$(TOP_BUILD)/5_2_route.odb OUTPUT=$(TOP_BUILD)/5_3_eco_shift.odb ECO_SDC=constraints/$(TOP)_shift.sdc \
	  ECO_ARGS='$(TOP_ECO_SHIFT_ARGS)' ECO_SWAP_ARGS= \
	  $(PNR) -log $(TOP_BUILD)/logs/5_3_eco_shift.log tools/eco_routed.tcl > /dev/null
	$(TOP_ECO) DATABASE=$(TOP_BUILD)/5_3_eco_shift.odb OUTPUT=$(TOP_BUILD)/5_3_eco_scan.odb \
	  ECO_SDC=constraints/$(TOP)_shift.sdc ECO_ARGS='$(TOP_ECO_LIMIT_ARGS)' ECO_SWAP_ARGS= \
	  ECO_LIMIT_ROOTS='$(TOP_ECO_LIMIT_ROOTS)' \
	  $(PNR) -log $(TOP_BUILD)/logs/5_3_eco_scan.log tools/eco_routed.tcl > /dev/null
	@grep -h '^eco limits' $(TOP_BUILD)/logs/5_3_eco_scan.log
	$(TOP_ECO) DATABASE=$(TOP_BUILD)/5_3_eco_scan.odb OUTPUT=$@ ECO_SDC=$(TOP_SDC) \
	  $(PNR) -log $(TOP_BUILD)/logs/5_3_eco_func.log tools/eco_routed.tcl > /dev/null
	@grep -h -E '^(eco|worst slack)' $(TOP_BUILD)/logs/5_3_eco_shift.log $(TOP_BUILD)/logs/5_3_eco_func.log
	$(TOP_ECO) DATABASE=$@ OUTPUT=$(TOP_BUILD)/5_3_eco_guard.odb ECO_SDC=constraints/$(TOP)_shift.sdc ECO_REPORT_ONLY=1 \
	  $(PNR) -log $(TOP_BUILD)/logs/5_3_eco_guard.log tools/eco_routed.tcl > /dev/null
	@setup_before=$(call eco_slack,$(TOP_BUILD)/logs/5_3_eco_shift.log,after,max); \
	hold_before=$(call eco_slack,$(TOP_BUILD)/logs/5_3_eco_shift.log,after,min); \
	setup_after=$(call eco_slack,$(TOP_BUILD)/logs/5_3_eco_guard.log,before,max); \
	hold_after=$(call eco_slack,$(TOP_BUILD)/logs/5_3_eco_guard.log,before,min); \
	echo "shift setup after its own ECO $$setup_before ps, after the functional ECO $$setup_after ps"; \
	echo "shift hold after its own ECO $$hold_before ps, after the functional ECO $$hold_after ps"; \
	awk -v sb="$$setup_before" -v sa="$$setup_after" -v hb="$$hold_before" -v ha="$$hold_after" \
	  -v allowed=$(TOP_ECO_MODE_LOSS) -v hold_floor=$(TOP_ECO_HOLD_FLOOR) -v setup_floor=$(TOP_ECO_SETUP_FLOOR) \
	  'BEGIN { if (sb == "" || sa == "" || hb == "" || ha == "") { print "no slack to compare"; exit 1 } \
	           if ((sa < sb - allowed && sa < setup_floor) || (ha < hb - allowed && ha < hold_floor)) { \
	             print "the functional ECO cost the shift mode over " allowed " ps and took it below its margin"; exit 1 } }' \
	  || { rm -f $@; exit 1; }

# Fill cells
$(TOP_BUILD)/fill.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/fill.tcl,$(TOP_FILL_CELLS))

$(TOP_BUILD)/5_4_fill.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/fill.sha256
	$(call top_step,5_4_fill,fill.tcl,$(TOP_ROUTED_ENV))

# Threshold swaps of single cells on the routed database, for the last few ends that the ECO
# leaves (TOP_SWAPS in the top's config.mk)
$(TOP_BUILD)/swap.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/swap.tcl,$(TOP_SWAPS))

$(TOP_BUILD)/5_5_swap.odb: $(TOP_BUILD)/5_4_fill.odb $(TOP_BUILD)/swap.sha256
	$(call top_step,5_5_swap,swap.tcl,$(TOP_ROUTED_ENV) TOP_SWAPS='$(TOP_SWAPS)')
	@grep -h '^swap:' $(TOP_BUILD)/logs/5_5_swap.log

# Extraction, final timing, netlist and DEF
$(TOP_BUILD)/final.sha256: FORCE
	$(call content_stamp,$(TOP_FLOW)/final.tcl,)

$(TOP_BUILD)/final.def: $(TOP_BUILD)/5_5_swap.odb $(TOP_BUILD)/final.sha256
	$(call top_step,final,final.tcl,$(TOP_ROUTED_ENV))
	@grep -E '^(worst slack|tns)' $(TOP_BUILD)/logs/final.log

# GDS: the top's DEF with the cells', the partitions' and no SRAM layout
# The SRAM model of the kit has an abstract only, so the merge is told to leave it empty.
$(TOP_BUILD)/klayout.lyt: $(TOP_PORT_LEF) $(TOP_FLOW)/config.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TOP_TECH_LEF) $(TOP_ROUTED_SC_LEFS) $(abspath $(TOP_PORT_LEF)) $(TOP_SRAM_LEF) \
	  --reference-dir $(abspath $(TOP_BUILD)) --map-files $(wildcard $(TOP_PLATFORM_DIR)/*map)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(PORT_BUILD)/final.gds
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(TOP_BUILD))/final.def \
	  -rd in_files="$(TOP_SC_GDS) $(abspath $(PORT_BUILD))/final.gds" -rd seal_file="" \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(TOP_BUILD))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }

.PHONY: cts-top global-route-top route-top final-top
cts-top: $(TOP_BUILD)/4_cts.odb
global-route-top: $(TOP_BUILD)/5_1_global_route.odb
route-top: $(TOP_BUILD)/5_2_route.odb
final-top: $(TOP_BUILD)/final.gds $(PORT_BUILD)/views/$(PORT)_typical.lib
