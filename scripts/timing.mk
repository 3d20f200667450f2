# Timing across the hierarchy: flat timing, clock trees and Gray pointer buses

TIMING_OUT ?= build/timing_reports
TIMER ?= $(PNR)

# Inputs
# Each level's whole sign-off run, or any folder laid out like one: layout/final.v and
# parasitics/SS.spef, FF.spef and TT.spef for the slow, fast and typical corners.
PORT_RUN ?= build/signoff/$(PORT)
TOP_RUN ?= build/signoff/$(TOP)
SPEF_slow ?= SS
SPEF_fast ?= FF
SPEF_typical ?= TT
TIMING_CLOCKS ?= propagated
TIMING_SRAM_LIB := $(KIT_LIB)/fakeregfile_128x64.lib
TIMING_SRAM := $(notdir $(basename $(TIMING_SRAM_LIB)))

# Names of the layouts for the committed reports, such as 'partition route 8 (commit ba8d6b9)'
PORT_LAYOUT ?= $(PORT_RUN)
TOP_LAYOUT ?= $(TOP_RUN)

# Commit of the scripts that write a committed report, with the files changed since
report_commit = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs/reports' \
	|| printf ' with local changes to %s' "$$(git diff --name-only HEAD -- . ':!runs/reports' | paste -sd ' ')")

# Limits
FLAT_SLACK_LIMIT ?= 0
CORE_INSERTION_LIMIT ?= 600
CORE_SKEW_LIMIT ?= 100
LANE_INSERTION_LIMIT ?= 350
LANE_SKEW_LIMIT ?= 80
GRAY_MAX_DELAY ?= 400
GRAY_MAX_SPREAD ?= 80
GRAY_LATENCY ?= exclude

# Shell words for one corner: $$corner picks the Liberty and the parasitics of both levels
timing_corner_libs = libs_slow='$(ROUTED_LIBS_slow)'; libs_fast='$(ROUTED_LIBS_fast)'; \
	libs_typical='$(ROUTED_LIBS_typical)'; eval libs=\"\$$libs_$$corner\"; \
	spef_slow=$(SPEF_slow); spef_fast=$(SPEF_fast); spef_typical=$(SPEF_typical); eval spef=\$$spef_$$corner
timing_flat_inputs = LIBERTY="$$libs $(TIMING_SRAM_LIB)" TOP=$(TOP) PARTITION=$(PORT) \
	NETLISTS='$(TOP_RUN)/layout/final.v $(PORT_RUN)/layout/final.v' \
	SPEF=$(TOP_RUN)/parasitics/$$spef.spef PARTITION_SPEF=$(PORT_RUN)/parasitics/$$spef.spef \
	CORNER=$$corner CLOCKS=$(TIMING_CLOCKS)
timing_port_inputs = LIBERTY="$$libs" TOP=$(PORT) NETLISTS=$(PORT_RUN)/layout/final.v \
	SPEF=$(PORT_RUN)/parasitics/$$spef.spef CORNER=$$corner CLOCKS=$(TIMING_CLOCKS)

# timing_summary LOG,TAG: the script's verdict lines, or the end of its log if it stopped early
timing_summary = grep -E '^(FAIL|$(2):)' $(1) || { echo "$(2): no verdict in $(1)"; tail -5 $(1); }

TIMING_LIBS := $(ROUTED_LIBS_slow) $(ROUTED_LIBS_fast) $(ROUTED_LIBS_typical)

# Flat timing: setup at the slow corner and hold at both, in both modes
FLAT_RUNS ?= func,slow,setup func,slow,hold func,fast,hold shift,slow,setup shift,slow,hold shift,fast,hold

.PHONY: flat-timing
flat-timing: $(TIMING_LIBS)
	@mkdir -p $(TIMING_OUT)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  IFS=, read mode corner check <<< "$$run"; \
	  $(timing_corner_libs); \
	  name=flat_$${mode}_$${corner}_$$check; log=$(TIMING_OUT)/$$name.log; rm -f $(TIMING_OUT)/$$name.rpt; \
	  $(timing_flat_inputs) MODE=$$mode SDC=constraints/$(TOP)_$$mode.sdc CHECKS=$$check \
	    SLACK_LIMIT=$(FLAT_SLACK_LIMIT) SKIP_CELLS=$(TIMING_SRAM) REPORT=$(TIMING_OUT)/$$name.rpt \
	    $(TIMER) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  $(call timing_summary,$$log,flat_timing); \
	done; \
	exit $$status

# Clock trees: core_clk flat from the top's pin, the lane clocks in the partition from its pins
# and flat from the top's pins
CLOCK_CORNERS ?= slow fast typical

.PHONY: clock-report
clock-report: $(TIMING_LIBS)
	@mkdir -p $(TIMING_OUT)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  $(timing_corner_libs); \
	  log=$(TIMING_OUT)/clock_core_$$corner.log; rm -f $(TIMING_OUT)/clock_core_$$corner.rpt; \
	  $(timing_flat_inputs) SDC=constraints/$(TOP)_func.sdc TREES='core_clk $(CORE_INSERTION_LIMIT) $(CORE_SKEW_LIMIT)' \
	    SKIP_CELLS=$(TIMING_SRAM) REPORT=$(TIMING_OUT)/clock_core_$$corner.rpt \
	    $(TIMER) scripts/clock_tree_report.tcl > $$log 2>&1 || status=1; \
	  $(call timing_summary,$$log,clock_tree); \
	  log=$(TIMING_OUT)/clock_lane_$$corner.log; rm -f $(TIMING_OUT)/clock_lane_$$corner.rpt; \
	  $(timing_port_inputs) SDC=constraints/$(PORT)_func.sdc TREES='lane_rx* $(LANE_INSERTION_LIMIT) $(LANE_SKEW_LIMIT)' \
	    REPORT=$(TIMING_OUT)/clock_lane_$$corner.rpt \
	    $(TIMER) scripts/clock_tree_report.tcl > $$log 2>&1 || status=1; \
	  $(call timing_summary,$$log,clock_tree); \
	  log=$(TIMING_OUT)/clock_lane_top_$$corner.log; rm -f $(TIMING_OUT)/clock_lane_top_$$corner.rpt; \
	  $(timing_flat_inputs) SDC=constraints/$(TOP)_func.sdc TREES='lane_rx* $(LANE_INSERTION_LIMIT) $(LANE_SKEW_LIMIT)' \
	    SKIP_CELLS=$(TIMING_SRAM) REPORT=$(TIMING_OUT)/clock_lane_top_$$corner.rpt \
	    $(TIMER) scripts/clock_tree_report.tcl > $$log 2>&1 || status=1; \
	  $(call timing_summary,$$log,clock_tree); \
	done; \
	exit $$status

# Gray pointer buses of the partition, both corners, summed up in a committed report
GRAY_TABLE ?= runs/reports/gray_bus.rst

.PHONY: gray-report
gray-report: $(TIMING_LIBS)
	@mkdir -p $(TIMING_OUT)
	@status=0; \
	for corner in slow fast; do \
	  $(timing_corner_libs); \
	  log=$(TIMING_OUT)/gray_bus_$$corner.log; rm -f $(TIMING_OUT)/gray_bus_$$corner.rpt; \
	  $(timing_port_inputs) SDC=constraints/$(PORT)_func.sdc MAX_DELAY=$(GRAY_MAX_DELAY) \
	    MAX_SPREAD=$(GRAY_MAX_SPREAD) LATENCY=$(GRAY_LATENCY) REPORT=$(TIMING_OUT)/gray_bus_$$corner.rpt \
	    $(TIMER) scripts/gray_bus_report.tcl > $$log 2>&1 || status=1; \
	  $(call timing_summary,$$log,gray_bus); \
	done; \
	python3 scripts/gray_bus_table.py --slow $(TIMING_OUT)/gray_bus_slow.rpt --fast $(TIMING_OUT)/gray_bus_fast.rpt \
	  --layout "$(PORT_LAYOUT)" --commit "$(report_commit)" --target gray-report --out $(GRAY_TABLE) || status=1; \
	exit $$status

# Inputs from the placed levels
# Before routing, each level's placed database gives a netlist and wires estimated from the
# placement, in the layout of a sign-off run. The kit has one set of wire values, so every corner
# gets the same parasitics. Run the reports on them with
#   PORT_RUN=$(TIMING_OUT)/placed/$(PORT) TOP_RUN=$(TIMING_OUT)/placed/$(TOP) TIMING_CLOCKS=ideal
TIMING_PLACED := $(TIMING_OUT)/placed
TIMING_PORT_PLACED ?= $(PORT_RESULTS)/3_place.odb
TIMING_TOP_PLACED ?= $(TOP_BUILD)/3_2_detail_place.odb

# timing_export DATABASE,WIRE_VALUES,OUT
# The Liberty is read only for its units. Without it the wire values are taken in SI units, and
# every capacitance in the SPEF comes out 10^9 times too large.
define timing_export
	@mkdir -p $(3)/layout $(3)/parasitics
	LIBERTY='$(ROUTED_LIBS_slow)' DATABASE=$(1) SET_RC=$(2) OUT=$(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR) $(TIMING_PLACED)/export.tcl > $(3)/export.log 2>&1 || { tail -5 $(3)/export.log; exit 1; }
	cp $(3)/parasitics/$(SPEF_slow).spef $(3)/parasitics/$(SPEF_fast).spef
	cp $(3)/parasitics/$(SPEF_slow).spef $(3)/parasitics/$(SPEF_typical).spef
endef

.PHONY: timing-placed-inputs
timing-placed-inputs: $(ROUTED_LIBS_slow)
	@mkdir -p $(TIMING_PLACED)
	@printf '%s\n' 'foreach liberty $$::env(LIBERTY) { read_liberty $$liberty }' \
	  'read_db $$::env(DATABASE)' 'source $$::env(SET_RC)' \
	  'estimate_parasitics -placement -spef_file $$::env(OUT)/parasitics/$(SPEF_slow).spef' \
	  'write_verilog $$::env(OUT)/layout/final.v' > $(TIMING_PLACED)/export.tcl
	$(call timing_export,$(TIMING_PORT_PLACED),flow/$(PORT)/setRC.tcl,$(TIMING_PLACED)/$(PORT))
	$(call timing_export,$(TIMING_TOP_PLACED),flow/$(TOP)/setRC.tcl,$(TIMING_PLACED)/$(TOP))

# Bad inputs that each report must fail on
-include tests/cases/timing_cases.mk

# Constraints of the top in both modes, on its routed netlist with the partition's and the SRAM's
# views. It stands in for the sign-off command's timing audits of the top, which take longer than
# a session (signoff/pending, top_timing_audits).
.PHONY: constraints-check
constraints-check: $(TIMING_LIBS)
	@mkdir -p $(TIMING_OUT)
	@status=0; \
	for mode in func shift; do \
	  log=$(TIMING_OUT)/constraints_$$mode.log; rm -f $(TIMING_OUT)/constraints_$$mode.rpt; \
	  LIBERTY='$(ROUTED_LIBS_slow) $(TOP_PORT_LIB) $(TIMING_SRAM_LIB)' NETLISTS=$(TOP_RUN)/layout/final.v \
	    TOP=$(TOP) SDC=constraints/$(TOP)_$$mode.sdc MODE=$$mode REPORT=$(TIMING_OUT)/constraints_$$mode.rpt \
	    $(TIMER) scripts/constraints_check.tcl > $$log 2>&1 || status=1; \
	  $(call timing_summary,$$log,constraints_check); \
	done; \
	exit $$status
