# Tourcoing-RXB build: synthesis, layout and checks of each level

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_HOME ?= /opt/signoff
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: FORCE
FORCE:

# Content stamps
# A stage depends on a file that holds the hashes of its inputs. The file is rewritten only when a
# hash changes, so editing a file back, touching it or a fresh checkout reruns nothing.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Slow-corner Liberty, unpacked at run time
# Synthesis reads RVT and LVT only. SLVT is not offered, which keeps it far below its ceiling
# of 28% of cells.
SYNTH_VT ?= RVT LVT
KIT_LIB_GROUPS := INVBUF_%_SS_nldm_220122 SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120 SEQ_%_SS_nldm_220123

include tools/tools.mk
include tools/sim.mk

# ---------------------------------------------------------------------------------------------
# Port partition

PORT := rxb_port
PORT_BUILD := build/$(PORT)
PORT_FILELIST := rtl/$(PORT).f
PORT_SDC := constraints/$(PORT)_func.sdc
PORT_FLOW_SDC := constraints/$(PORT)_gray_flow.sdc
PORT_PARAMETERS ?=
PORT_LIBS := $(foreach vt,$(SYNTH_VT),$(foreach group,$(KIT_LIB_GROUPS),$(PORT_BUILD)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
PORT_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' -e '/^+/d' -e '/^-/d' $(PORT_FILELIST) 2>/dev/null)
PORT_CONFIG := flow/$(PORT)/config.mk
PORT_RESULTS := $(abspath $(PORT_BUILD))/results/asap7/$(PORT)/base

# Cells barred from the layout steps
# The platform's list is overwritten here, so it is repeated (x1p and xp sizes, ICG). The flops
# without a scan twin are added, and SDF is left free so that repair can size the scan flops.
# The xp sizes are barred by first letter so that the delay cells HB1xp67 to HB4xp67 stay free
# for hold repair: HB4xp67 gives about 1.7 times the delay of BUFx4 at the same area at the fast
# corner. With the RVT delay cells barred as well, hold repair took BUFx4 in their place and
# no LVT delay cell, and put 2,548 cells on the partition instead of 1,118.
PORT_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*

PORT_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_BUILD)) \
	DONT_USE_CELLS='$(PORT_DONT_USE)' PROJECT_ROOT=$(CURDIR)

$(PORT_BUILD)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(dir $@)
	gunzip -c $< > $@

$(PORT_BUILD)/lib/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(dir $@)
	cp $< $@

# Synthesis
$(PORT_BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(PORT_FILELIST) $(PORT_RTL) $(PORT_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(PORT_PARAMETERS) $(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(eval $(call synth_level,$(PORT),$(PORT_FILELIST),$(PORT_SDC),$(PORT_PARAMETERS),$(PORT_BUILD),$(PORT_LIBS)))

.PHONY: synth-port
synth-port: $(PORT_BUILD)/synth/$(PORT).v
	@grep -E '^ +[0-9]+ +[0-9.]+ cells|area' $(PORT_BUILD)/synth/cells.rpt | head -3

# Floorplan: die, pins, scan flops, taps and supply grid
$(PORT_BUILD)/floorplan.sha256: $(PORT_BUILD)/synth/$(PORT).v FORCE
	$(call content_stamp,$(PORT_BUILD)/synth/$(PORT).v $(PORT_SDC) $(PORT_FLOW_SDC) $(PORT_CONFIG) $(addprefix flow/$(PORT)/,pins.tcl floorplan.tcl lane_regions.tcl pdn.tcl) flow/common/scan_swap.tcl flow/common/scan_stitch.tcl,$(PORT_DONT_USE))

$(PORT_BUILD)/floorplan.done: $(PORT_BUILD)/floorplan.sha256
	@mkdir -p $(PORT_RESULTS)
	cp $(PORT_BUILD)/synth/$(PORT).v $(PORT_RESULTS)/1_2_yosys.v
	cat $(PORT_SDC) $(PORT_FLOW_SDC) > $(PORT_RESULTS)/1_2_yosys.sdc
	$(PORT_ORFS) do-1_synth do-floorplan
	DATABASE=$(PORT_RESULTS)/2_floorplan.odb DEF=$(PORT_BUILD)/$(PORT)_floorplan.def $(PNR) flow/$(PORT)/write_def.tcl
	touch $@

# Global placement (pins are fixed at the floorplan, so the pin step only copies)
$(PORT_BUILD)/global_place.done: $(PORT_BUILD)/floorplan.done
	$(PORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DATABASE=$(PORT_RESULTS)/3_3_place_gp.odb DEF=$(PORT_BUILD)/$(PORT)_global_place.def $(PNR) flow/$(PORT)/write_def.tcl
	touch $@

# Repair and detailed placement
$(PORT_BUILD)/place.done: $(PORT_BUILD)/global_place.done
	$(PORT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DATABASE=$(PORT_RESULTS)/3_place.odb DEF=$(PORT_BUILD)/$(PORT)_place.def $(PNR) flow/$(PORT)/write_def.tcl
	touch $@

.PHONY: floorplan-port global-place-port place-port
floorplan-port: $(PORT_BUILD)/floorplan.done
global-place-port: $(PORT_BUILD)/global_place.done
place-port: $(PORT_BUILD)/place.done

# Clock trees with setup repair against the built trees, then hold repair in each mode at the
# fast corner
$(PORT_BUILD)/cts.sha256: FORCE $$(PORT_LIBS_fast)
	$(call content_stamp,flow/$(PORT)/route.mk flow/$(PORT)/setRC.tcl flow/$(PORT)/post_cts.tcl constraints/$(PORT)_shift.sdc \
	  flow/$(PORT)/hold.tcl $(PORT_LIBS_fast),)

PORT_HOLD_MARGIN ?= 10
PORT_HOLD = SLOW_LIBERTY='$(PORT_LIBS)' FAST_LIBERTY='$(PORT_LIBS_fast)' \
	SET_RC_TCL=flow/$(PORT)/setRC.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	DONT_USE_CELLS='$(PORT_DONT_USE)' HOLD_SLACK_MARGIN=$(PORT_HOLD_MARGIN)

$(PORT_BUILD)/cts.done: $(PORT_BUILD)/place.done $(PORT_BUILD)/cts.sha256
	$(PORT_ORFS) do-4_1_cts
	DATABASE=$(PORT_RESULTS)/4_1_cts.odb OUTPUT=$(PORT_RESULTS)/4_2_cts_hold.odb HOLD_SDC_FILE=$(PORT_SDC) \
	  $(PORT_HOLD) $(PNR) -log $(PORT_BUILD)/func_hold.log flow/$(PORT)/hold.tcl > /dev/null
	DATABASE=$(PORT_RESULTS)/4_2_cts_hold.odb OUTPUT=$(PORT_RESULTS)/4_cts.odb \
	  HOLD_SDC_FILE=constraints/$(PORT)_shift.sdc \
	  $(PORT_HOLD) $(PNR) -log $(PORT_BUILD)/shift_hold.log flow/$(PORT)/hold.tcl > /dev/null
	@grep -E '^worst slack' $(PORT_BUILD)/func_hold.log $(PORT_BUILD)/shift_hold.log
	touch $@

# Global route with setup repair on its parasitics (pre_global_route.tcl)
$(PORT_BUILD)/grt.sha256: FORCE
	$(call content_stamp,flow/$(PORT)/pre_global_route.tcl,)

$(PORT_BUILD)/grt.done: $(PORT_BUILD)/cts.done $(PORT_BUILD)/grt.sha256
	$(PORT_ORFS) do-5_1_grt
	@grep -E 'GRT-0096' -A12 $(PORT_BUILD)/logs/asap7/$(PORT)/base/5_1_grt.log | grep -E '^Total'
	touch $@

# Detailed route, a timing ECO on the routed database in each mode, then fill cells
# The ECO mends the hold misses that routing and extraction leave after the clock tree stage,
# without the margins that would cost thousands of buffers before routing. Setup is repaired
# with both corners loaded, and hold in each mode at the fast corner alone, as after the clock
# trees (flow/rxb_port/hold.tcl).
PORT_ECO = DATABASE=$(PORT_RESULTS)/5_2_route.odb OUTPUT=$(PORT_RESULTS)/5_2_route.odb \
	SLOW_LIBERTY='$(PORT_LIBS)' FAST_LIBERTY='$(PORT_LIBS_fast)' SET_RC_TCL=flow/$(PORT)/setRC.tcl \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	DONT_USE_CELLS='$(PORT_DONT_USE)' ECO_HOLD_MARGIN=5

$(PORT_BUILD)/route.sha256: FORCE
	$(call content_stamp,tools/eco_routed.tcl,$(PORT_ECO_SETUP_ARGS) $(PORT_ECO_HOLD_ARGS))

$(PORT_BUILD)/route.done: $(PORT_BUILD)/grt.done $(PORT_BUILD)/route.sha256
	$(PORT_ORFS) do-5_2_route
	$(PORT_ECO) ECO_SDC=constraints/$(PORT)_func.sdc ECO_ARGS='$(PORT_ECO_SETUP_ARGS)' \
	  $(PNR) -log $(PORT_BUILD)/eco_func.log tools/eco_routed.tcl > /dev/null
	$(PORT_ECO) ECO_SDC=constraints/$(PORT)_func.sdc ECO_CORNERS=fast ECO_ARGS='$(PORT_ECO_HOLD_ARGS)' \
	  $(PNR) -log $(PORT_BUILD)/eco_func_hold.log tools/eco_routed.tcl > /dev/null
	$(PORT_ECO) ECO_SDC=constraints/$(PORT)_shift.sdc ECO_CORNERS=fast ECO_ARGS='$(PORT_ECO_HOLD_ARGS)' \
	  $(PNR) -log $(PORT_BUILD)/eco_shift.log tools/eco_routed.tcl > /dev/null
	@grep -h -E '^(eco|worst slack)' $(PORT_BUILD)/eco_func.log $(PORT_BUILD)/eco_func_hold.log $(PORT_BUILD)/eco_shift.log
	$(PORT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Metal fill, final report and GDS
$(PORT_BUILD)/final.done: $(PORT_BUILD)/route.done
	$(PORT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	DATABASE=$(PORT_RESULTS)/6_final.odb DEF=$(PORT_BUILD)/final.def $(PNR) flow/$(PORT)/write_def.tcl
	cp $(PORT_RESULTS)/6_final.gds $(PORT_BUILD)/final.gds
	touch $@

.PHONY: cts-port grt-port route-port final-port
cts-port: $(PORT_BUILD)/cts.done
grt-port: $(PORT_BUILD)/grt.done
route-port: $(PORT_BUILD)/route.done
final-port: $(PORT_BUILD)/final.done

# Timing and settings of the placed partition
.PHONY: report-place-port
report-place-port: $(PORT_BUILD)/place.done
	@mkdir -p $(PORT_BUILD)/reports
	DATABASE=$(PORT_RESULTS)/3_place.odb SDC=$(PORT_SDC) REPORTS=$(PORT_BUILD)/reports/place LIBERTY_DIR=$(PORT_BUILD)/lib \
	  $(PNR) flow/$(PORT)/report_timing.tcl | tee $(PORT_BUILD)/reports/place.log

# Equivalence of the synthesis netlist with the RTL
PORT_EQUIV := $(PORT_BUILD)/equiv
PORT_CLOCKS := core_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,lane_clk[$(lane)])

$(PORT_EQUIV)/in/reference.v: $(PORT_BUILD)/synth/inputs.sha256
	$(call equiv_reference,$(PORT),$(PORT_FILELIST),$(PORT_PARAMETERS),$(PORT_EQUIV),$(PORT_LIBS))

.PHONY: equiv-port
equiv-port: $(PORT_BUILD)/synth/$(PORT).v $(PORT_EQUIV)/in/reference.v
	$(call equiv_run,$(PORT),$(PORT_BUILD)/synth/$(PORT).v,$(PORT_BUILD)/synth/stages,$(PORT_EQUIV),$(PORT_CLOCKS),,$(PORT_LIBS))

# CI flow check: synthesis and global placement, then constraints, macros, supplies and the
# placed netlist against the RTL
PORT_CHECK := $(PORT_BUILD)/check

# The stitched chains drive scan_out, so after global placement the comparison leaves it out
PORT_EQUIV_SCAN := $(PORT_BUILD)/equiv_scan

$(PORT_EQUIV_SCAN)/in/reference.v: $(PORT_BUILD)/synth/inputs.sha256
	$(call equiv_reference,$(PORT),$(PORT_FILELIST),$(PORT_PARAMETERS),$(PORT_EQUIV_SCAN),$(PORT_LIBS),scan_out)

.PHONY: check-flow-port
check-flow-port: $(PORT_BUILD)/global_place.done $(PORT_EQUIV_SCAN)/in/reference.v
	@mkdir -p $(PORT_CHECK)
	DATABASE=$(PORT_RESULTS)/3_3_place_gp.odb SDC=$(PORT_SDC) LIBERTY='$(PORT_LIBS)' OUT=$(PORT_CHECK) \
	  NETLIST=$(PORT_CHECK)/$(PORT)_global_place.v \
	  $(PNR) -log $(PORT_CHECK)/check_flow.log scripts/check_flow.tcl > /dev/null
	@! grep -E '$(PNR_UNMATCHED_PATTERN)' $(PORT_CHECK)/check_flow.log $(PORT_BUILD)/logs/asap7/$(PORT)/base/1_*.log \
	  || { echo "check-flow-port: a constraint names nothing"; exit 1; }
	@! grep -E '$(SYNTH_UNMATCHED_PATTERN)' $(PORT_BUILD)/synth/synth.log \
	  || { echo "check-flow-port: a constraint names nothing in synthesis"; exit 1; }
	@grep -E '^(check_flow|FAIL)' $(PORT_CHECK)/check_flow.log
	@grep -q '^check_flow: PASS' $(PORT_CHECK)/check_flow.log
	python3 scripts/remove_port.py --top $(PORT) --port scan_out $(PORT_CHECK)/$(PORT)_global_place.v \
	  $(PORT_CHECK)/$(PORT)_global_place_functional.v
	$(call equiv_run,$(PORT),$(PORT_CHECK)/$(PORT)_global_place_functional.v,$(PORT_BUILD)/synth/stages,$(PORT_EQUIV_SCAN),$(PORT_CLOCKS),scan_en: 0,$(PORT_LIBS))

# Floorplan and scan targets of the partition: placed (CI, utilization not judged) and routed
.PHONY: check-floorplan-port check-floorplan-port-routed
check-floorplan-port: $(PORT_BUILD)/place.done
	python3 scripts/check_floorplan.py --level port --placed --def $(PORT_BUILD)/$(PORT)_place.def --config $(PORT_CONFIG)

check-floorplan-port-routed: $(PORT_BUILD)/final.done
	python3 scripts/check_floorplan.py --level port --def $(PORT_BUILD)/final.def --config $(PORT_CONFIG)

# Early sign-off on the placed partition
.PHONY: early-port
early-port: $(PORT_BUILD)/place.done
	signoff run -j $(THREADS) signoff/$(PORT).toml --early $(PORT_BUILD)/$(PORT)_place.def --out build/signoff_early_port

# Partition views for the top: abstract LEF and one Liberty per corner
PORT_VIEWS := $(PORT_BUILD)/views
PORT_LIB_GROUPS_FAST := INVBUF_%_FF_nldm_220122 SIMPLE_%_FF_nldm_211120 AO_%_FF_nldm_211120 OA_%_FF_nldm_211120 SEQ_%_FF_nldm_220123
PORT_LIB_GROUPS_TYPICAL := INVBUF_%_TT_nldm_220122 SIMPLE_%_TT_nldm_211120 AO_%_TT_nldm_211120 OA_%_TT_nldm_211120 SEQ_%_TT_nldm_220123
PORT_LIBS_slow := $(PORT_LIBS)
PORT_LIBS_fast = $(foreach vt,$(SYNTH_VT),$(foreach group,$(PORT_LIB_GROUPS_FAST),$(PORT_BUILD)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
PORT_LIBS_typical := $(foreach vt,$(SYNTH_VT),$(foreach group,$(PORT_LIB_GROUPS_TYPICAL),$(PORT_BUILD)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))

# Every flavour, SLVT included, for the routed top and the scripts that time the layouts. The
# top's routed ECO may swap cells on late paths to SLVT, whose cells have the footprint and pins
# of the other flavours, so that a swap needs no new wires. The specification (Power) keeps SLVT
# to critical paths and at most 28% of the cells; make slvt-share counts them. Synthesis and the
# partition's flow keep to SYNTH_VT.
ROUTED_VT := RVT LVT SLVT
ROUTED_LIBS_slow := $(foreach vt,$(ROUTED_VT),$(foreach group,$(KIT_LIB_GROUPS),$(PORT_BUILD)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
ROUTED_LIBS_fast := $(foreach vt,$(ROUTED_VT),$(foreach group,$(PORT_LIB_GROUPS_FAST),$(PORT_BUILD)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
ROUTED_LIBS_typical := $(foreach vt,$(ROUTED_VT),$(foreach group,$(PORT_LIB_GROUPS_TYPICAL),$(PORT_BUILD)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))

$(PORT_VIEWS)/$(PORT)_view.sdc: $(PORT_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(PORT_VIEWS)/$(PORT)_view_shift.sdc: constraints/$(PORT)_shift.sdc constraints/$(PORT)_view_shift.sdc
	@mkdir -p $(dir $@)
	{ grep -v set_driving_cell $<; cat constraints/$(PORT)_view_shift.sdc; } > $@

# The views come from the routed partition. PORT_VIEW_STAGE=cts gives early views from the
# clock tree stage, with estimated wires, so that the top can start before the partition is routed.
PORT_VIEW_STAGE ?= route
PORT_VIEW_DATABASE_place := 3_place
PORT_VIEW_DATABASE_cts := 4_cts
PORT_VIEW_DATABASE_route := 6_final
PORT_VIEW_DONE_place := place
PORT_VIEW_DONE_cts := cts
PORT_VIEW_DONE_route := final

# The top links one model in both modes, so the shift model's arcs on the scan_clk pin are added
# to the functional model (flow/common/views.tcl). Each mode is a session of its own, and the
# shift session reads the functional session's extraction.
PORT_VIEW_SESSION = DATABASE=$(PORT_RESULTS)/$(PORT_VIEW_DATABASE_$(PORT_VIEW_STAGE)).odb VIEW_STAGE=$(PORT_VIEW_STAGE) \
	LIBERTY='$(PORT_LIBS_$*)' VIEW_CORNER=$* PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(PORT_VIEWS)/$(PORT)_%.lib: $(PORT_BUILD)/$(PORT_VIEW_DONE_$(PORT_VIEW_STAGE)).done $(PORT_VIEWS)/$(PORT)_view.sdc \
		$(PORT_VIEWS)/$(PORT)_view_shift.sdc flow/$(PORT)/views.tcl flow/common/views.tcl $$(PORT_LIBS_$$*)
	@mkdir -p $(PORT_VIEWS)/modes
	$(PORT_VIEW_SESSION) VIEW_SDC=$(PORT_VIEWS)/$(PORT)_view.sdc VIEW_LIB=$(PORT_VIEWS)/modes/$(PORT)_$*_func.lib \
	  $(if $(filter slow,$*),VIEW_LEF=$(PORT_VIEWS)/$(PORT).lef) $(PNR) -log $(PORT_VIEWS)/$*.log flow/$(PORT)/views.tcl > /dev/null
	$(PORT_VIEW_SESSION) VIEW_SDC=$(PORT_VIEWS)/$(PORT)_view_shift.sdc VIEW_LIB=$(PORT_VIEWS)/modes/$(PORT)_$*_shift.lib \
	  VIEW_SPEF=$(PORT_VIEWS)/modes/$(PORT)_$*_func.spef $(PNR) -log $(PORT_VIEWS)/$*_shift.log flow/$(PORT)/views.tcl > /dev/null
	VIEW_FUNC_LIB=$(PORT_VIEWS)/modes/$(PORT)_$*_func.lib VIEW_SHIFT_LIB=$(PORT_VIEWS)/modes/$(PORT)_$*_shift.lib VIEW_LIB=$@ \
	  $(PNR) -log $(PORT_VIEWS)/$*_merge.log flow/common/views.tcl > /dev/null

$(PORT_VIEWS)/$(PORT).lef: $(PORT_VIEWS)/$(PORT)_slow.lib

.PHONY: views-port
views-port: $(PORT_VIEWS)/$(PORT)_slow.lib $(PORT_VIEWS)/$(PORT)_fast.lib $(PORT_VIEWS)/$(PORT)_typical.lib

# Layout picture
runs/$(PORT)_place.png: $(PORT_BUILD)/place.done
	DEF=$(PORT_BUILD)/$(PORT)_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/$(PORT)/save_image.tcl > $(PORT_BUILD)/picture.log 2>&1

runs/$(PORT).png: $(PORT_BUILD)/final.done
	DEF=$(PORT_BUILD)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/$(PORT)/save_image.tcl > $(PORT_BUILD)/picture.log 2>&1

.PHONY: picture-port
picture-port: runs/$(PORT).png

# Testbench on the RTL, every run
.PHONY: bench
bench:
	bash tb/run.sh

# Bad inputs of the testbench's scheduler checks, each of which must fail
.PHONY: bench-bad
bench-bad:
	bash tb/bad_inputs.sh

# Elastic buffer alone at depths 6, 8 and 10
.PHONY: eb-unit
eb-unit:
	bash tests/eb/run.sh

# Protocol models (outside CI, a few minutes)
.PHONY: model
model:
	$(MAKE) -C model

# Landing checks, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh

# Targets of other levels and steps
-include $(wildcard flow/*.mk)
-include $(wildcard scripts/*.mk)

# Value of a make variable, for scripts run by hand: make -s print-TOP_ENV
print-%:
	$(info $($*))
	@true

# Whole sign-off, outside CI: both levels to GDS, the sign-off command on each, then the
# project's own checks on the routed results
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
