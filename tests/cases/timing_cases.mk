# Bad inputs of the timing reports: each report must fail on its own case

TIMING_CASES := tests/cases
TIMING_CASE_OUT := $(TIMING_OUT)/cases

# timing_case_verdict LOG,VERDICT: the report must exit with 1 and print VERDICT, else the case fails
timing_case_verdict = status=$$?; grep -E '^(FAIL|[a-z_]+: )' $(1); \
	if [ $$status -eq 1 ] && grep -qF '$(2)' $(1); then echo "case failed as expected: $(2)"; \
	else echo "case did not fail as expected (exit $$status)"; exit 1; fi

.PHONY: timing-cases flat-timing-case clock-report-case gray-report-case gray-table-case constraints-check-case \
	lane-clock-pairs-case flat-annotation-case
timing-cases: flat-timing-case clock-report-case gray-report-case gray-table-case constraints-check-case \
	lane-clock-pairs-case flat-annotation-case

# A register reaches a partition through 40 buffers, about 400 ps over the period
flat-timing-case: $(ROUTED_LIBS_slow)
	@mkdir -p $(TIMING_CASE_OUT)
	@LIBERTY='$(ROUTED_LIBS_slow)' NETLISTS='$(TIMING_CASES)/timing_flat_top.v $(TIMING_CASES)/timing_flat_port.v' \
	  TOP=timing_flat_top PARTITION=timing_flat_port SPEF=none PARTITION_SPEF=none CLOCKS=ideal \
	  SDC=$(TIMING_CASES)/timing_flat.sdc MODE=func CORNER=slow CHECKS=setup \
	  REPORT=$(TIMING_CASE_OUT)/flat_timing.rpt \
	  $(TIMER) scripts/flat_timing.tcl > $(TIMING_CASE_OUT)/flat_timing.log 2>&1; \
	$(call timing_case_verdict,$(TIMING_CASE_OUT)/flat_timing.log,flat_timing: FAIL mode func corner slow)

# The top's parasitics carry one net of the chain; every other loaded driver has none
flat-annotation-case: $(ROUTED_LIBS_slow)
	@mkdir -p $(TIMING_CASE_OUT)
	@LIBERTY='$(ROUTED_LIBS_slow)' NETLISTS='$(TIMING_CASES)/timing_flat_top.v $(TIMING_CASES)/timing_flat_port.v' \
	  TOP=timing_flat_top PARTITION=timing_flat_port SPEF=$(TIMING_CASES)/timing_flat_partial.spef PARTITION_SPEF=none \
	  CLOCKS=ideal SDC=$(TIMING_CASES)/timing_flat.sdc MODE=func CORNER=slow CHECKS=hold \
	  REPORT=$(TIMING_CASE_OUT)/flat_annotation.rpt \
	  $(TIMER) scripts/flat_timing.tcl > $(TIMING_CASE_OUT)/flat_annotation.log 2>&1; \
	$(call timing_case_verdict,$(TIMING_CASE_OUT)/flat_annotation.log,FAIL annotation:)

# One lane register sits eight buffers deeper in its tree than the others
clock-report-case: $(ROUTED_LIBS_slow)
	@mkdir -p $(TIMING_CASE_OUT)
	@LIBERTY='$(ROUTED_LIBS_slow)' NETLISTS=$(TIMING_CASES)/timing_clock_skew.v TOP=timing_clock_skew SPEF=none \
	  SDC=$(TIMING_CASES)/timing_clock_skew.sdc CORNER=slow TREES='lane_rx* $(LANE_INSERTION_LIMIT) $(LANE_SKEW_LIMIT)' \
	  REPORT=$(TIMING_CASE_OUT)/clock_tree.rpt \
	  $(TIMER) scripts/clock_tree_report.tcl > $(TIMING_CASE_OUT)/clock_tree.log 2>&1; \
	$(call timing_case_verdict,$(TIMING_CASE_OUT)/clock_tree.log,FAIL lane_rx0 skew)

# Bit 2 of a write pointer is detoured through eight buffers
gray-report-case: $(ROUTED_LIBS_slow)
	@mkdir -p $(TIMING_CASE_OUT)
	@LIBERTY='$(ROUTED_LIBS_slow)' NETLISTS=$(TIMING_CASES)/gray_detour.v TOP=gray_detour SPEF=none \
	  SDC=$(TIMING_CASES)/gray_detour.sdc CORNER=slow MAX_DELAY=$(GRAY_MAX_DELAY) MAX_SPREAD=$(GRAY_MAX_SPREAD) \
	  REPORT=$(TIMING_CASE_OUT)/gray_bus.rpt \
	  $(TIMER) scripts/gray_bus_report.tcl > $(TIMING_CASE_OUT)/gray_bus.log 2>&1; \
	$(call timing_case_verdict,$(TIMING_CASE_OUT)/gray_bus.log,FAIL g_lane[0] write pointer)

# A slow-corner report cut short among its bit rows, as a stopped run leaves it
gray-table-case:
	@mkdir -p $(TIMING_CASE_OUT)
	@python3 scripts/gray_bus_table.py --slow $(TIMING_CASES)/gray_bus_cut.rpt --fast $(TIMING_CASES)/gray_bus_cut.rpt \
	  --layout case --commit case --target gray-table-case --out $(TIMING_CASE_OUT)/gray_bus.rst \
	  > $(TIMING_CASE_OUT)/gray_table.log 2>&1; status=$$?; cat $(TIMING_CASE_OUT)/gray_table.log; \
	if [ $$status -eq 2 ] && grep -qF 'no verdict line, the report was cut short' $(TIMING_CASE_OUT)/gray_table.log; \
	then echo "case failed as expected: no verdict line"; else echo "case did not fail as expected (exit $$status)"; exit 1; fi

# A register on a clock input that the constraints never define, and an output without a delay
constraints-check-case: $(ROUTED_LIBS_slow)
	@mkdir -p $(TIMING_CASE_OUT)
	@LIBERTY='$(ROUTED_LIBS_slow)' NETLISTS=$(TIMING_CASES)/constraints_unclocked.v TOP=constraints_unclocked \
	  SDC=$(TIMING_CASES)/constraints_unclocked.sdc MODE=func REPORT=$(TIMING_CASE_OUT)/constraints.rpt \
	  $(TIMER) scripts/constraints_check.tcl > $(TIMING_CASE_OUT)/constraints.log 2>&1; \
	$(call timing_case_verdict,$(TIMING_CASE_OUT)/constraints.log,constraints_check: FAIL mode func)

# A lane register of one port feeds one of another port
lane-clock-pairs-case: $(ROUTED_LIBS_slow)
	@mkdir -p $(TIMING_CASE_OUT)
	@LIBERTY='$(ROUTED_LIBS_slow)' NETLISTS=$(TIMING_CASES)/lane_clock_crossing.v TOP=lane_clock_crossing \
	  SDC=$(TIMING_CASES)/lane_clock_crossing.sdc \
	  $(TIMER) scripts/lane_clock_pairs.tcl > $(TIMING_CASE_OUT)/lane_clock_pairs.log 2>&1; \
	$(call timing_case_verdict,$(TIMING_CASE_OUT)/lane_clock_pairs.log,lane_clock_pairs: FAIL 1 pairs)
