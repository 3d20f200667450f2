# Scan chains: stitching of each level and the shift simulation

SCAN_DEV := build/scan_dev
SCAN_SIM := build/scan_sim
SCAN_STITCH := flow/common/scan_stitch.tcl tests/scan/stitch.tcl

# Placed databases to stitch: copies of the partition after global placement and of the top
SCAN_PORT_DB ?= $(SCAN_DEV)/rxb_port_3_3_place_gp.odb
SCAN_TOP_DB ?= $(SCAN_DEV)/rxb_top_3_1_global_place.odb

# Netlists and chain reports that the shift simulation reads
SCAN_PORT_NETLIST ?= $(SCAN_DEV)/rxb_port_stitched.v
SCAN_PORT_REPORT ?= $(SCAN_DEV)/rxb_port_chains.rpt
SCAN_TOP_NETLIST ?= $(SCAN_DEV)/rxb_top_stitched.v
SCAN_TOP_REPORT ?= $(SCAN_DEV)/rxb_top_chains.rpt

# scan_stitch_level LEVEL,DATABASE
define scan_stitch_level
$(SCAN_DEV)/$(1)_stitched.v: $(2) $(SCAN_STITCH)
	@mkdir -p $(SCAN_DEV)
	@start=$$$$(date +%s); \
	SCAN_DATABASE=$(2) SCAN_STITCHED_DATABASE=$(SCAN_DEV)/$(1)_stitched.odb SCAN_NETLIST=$$@ \
	  SCAN_CHAIN_REPORT=$(SCAN_DEV)/$(1)_chains.rpt \
	  $(PNR) -log $(SCAN_DEV)/$(1)_stitch.log tests/scan/stitch.tcl > /dev/null \
	  || { grep -E 'scan_stitch|rror' $(SCAN_DEV)/$(1)_stitch.log | tail -5; rm -f $$@; exit 1; }; \
	grep '^scan_stitch:' $(SCAN_DEV)/$(1)_stitch.log; \
	echo "stitch of $(1): $$$$(( $$$$(date +%s) - start )) s"

$(SCAN_DEV)/$(1)_chains.rpt: $(SCAN_DEV)/$(1)_stitched.v
endef

$(eval $(call scan_stitch_level,rxb_port,$(SCAN_PORT_DB)))
$(eval $(call scan_stitch_level,rxb_top,$(SCAN_TOP_DB)))

.PHONY: scan-stitch-port scan-stitch-top
scan-stitch-port: $(SCAN_DEV)/rxb_port_stitched.v
scan-stitch-top: $(SCAN_DEV)/rxb_top_stitched.v

# Chains already in a later database (after repair, the clock tree or routing) are walked and
# reported without stitching, and its netlist is written for the shift simulation:
#   make scan-check SCAN_CHECK_DB=FILE.odb  writes build/scan_sim/FILE.v and FILE_chains.rpt
SCAN_CHECK_DB ?=
SCAN_CHECK_NAME ?= $(basename $(notdir $(SCAN_CHECK_DB)))

.PHONY: scan-check
scan-check:
	@test -n "$(SCAN_CHECK_DB)" || { echo "scan-check: SCAN_CHECK_DB names no database"; exit 1; }
	@mkdir -p $(SCAN_SIM)
	@SCAN_CHECK_ONLY=1 SCAN_DATABASE=$(SCAN_CHECK_DB) SCAN_NETLIST=$(SCAN_SIM)/$(SCAN_CHECK_NAME).v \
	  SCAN_CHAIN_REPORT=$(SCAN_SIM)/$(SCAN_CHECK_NAME)_chains.rpt \
	  $(PNR) -log $(SCAN_SIM)/$(SCAN_CHECK_NAME)_check.log tests/scan/stitch.tcl > /dev/null \
	  || { grep -E 'scan_stitch|rror' $(SCAN_SIM)/$(SCAN_CHECK_NAME)_check.log | tail -5; exit 1; }
	@grep '^scan_stitch:' $(SCAN_SIM)/$(SCAN_CHECK_NAME)_check.log

# The check must fail on each fault put into a stitched partition: a swap of two scan inputs
# between chains, a flop left out, a chain that ends on a synchronizer's first stage, a lockup
# latch bypassed and a chain cut short on a lane tree
SCAN_FAULTS := swap:broken leave_out:in.no.chain first_stage_end:ends.on.the.synchronizer.first.stage \
	no_lockup:without.a.lockup.latch lane_end:not.on.the.core_clk.tree

.PHONY: scan-check-cases
scan-check-cases: $(SCAN_DEV)/rxb_port_stitched.v
	@mkdir -p $(SCAN_SIM)
	@failed=0; for case in $(SCAN_FAULTS); do \
	  fault=$${case%%:*}; expected=$${case#*:}; log=$(SCAN_SIM)/fault_$$fault.log; \
	  if SCAN_FAULT=$$fault SCAN_CHECK_ONLY=1 SCAN_DATABASE=$(SCAN_DEV)/rxb_port_stitched.odb \
	     SCAN_CHAIN_REPORT=$(SCAN_SIM)/fault_$$fault.rpt $(PNR) -log $$log tests/cases/scan_chain_faults.tcl > /dev/null; then \
	    echo "$$fault: the check passed"; failed=1; \
	  elif grep -q "scan_stitch: .*$$expected" $$log; then \
	    echo "$$fault: failed as it should: $$(grep -o 'scan_stitch: .*' $$log | tail -1)"; \
	  else \
	    echo "$$fault: failed without the expected message"; tail -3 $$log; failed=1; \
	  fi; \
	done; exit $$failed

# Cell models
# The kit's models in every flavour that the netlists use (it ships RVT only), with 50 ps from
# clock to output on the flops and latches. The clocks are ideal in this simulation, so without
# that delay a flop behind more clock buffers could take the bit that its neighbour launched on
# the same edge.
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_CELLS := $(notdir $(wildcard $(SCAN_KIT_MODELS)/asap7sc7p5t_*.v)) empty.v
SCAN_FLAVOURS := R L SL
SCAN_MODELS := $(foreach flavour,$(SCAN_FLAVOURS),$(addprefix $(SCAN_SIM)/models/$(flavour)_,$(SCAN_KIT_CELLS)))
SCAN_SRAM_MODEL := rtl/macros/fakeregfile_128x64.sv

# scan_model_rule FLAVOUR
define scan_model_rule
$(SCAN_SIM)/models/$(1)_%.v: $(SCAN_KIT_MODELS)/%.v scripts/scan.mk
	@mkdir -p $$(dir $$@)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' \
	    -e 's/buf (QN, int_fwire_IQN);/buf #(0.05) (QN, int_fwire_IQN);/' \
	    -e 's/buf (Q, int_fwire_IQ);/buf #(0.05) (Q, int_fwire_IQ);/' $$< > $$@
	@if grep -q int_fwire_IQ $$<; then \
	  test "$$$$(grep -c 'buf #(0.05)' $$@)" -eq "$$$$(grep -cE 'buf \(QN?, int_fwire_IQN?\)' $$<)" \
	    || { echo "$$@: not every flop and latch output has its delay"; rm -f $$@; exit 1; }; \
	fi
endef

$(foreach flavour,$(SCAN_FLAVOURS),$(eval $(call scan_model_rule,$(flavour))))

# scan_sim NAME,LEVEL,FILES,PLUSARGS: shell commands that run the bench on a level's netlist,
# print one verdict a chain, and succeed only when every chain passes
scan_sim = printf '%s\n' $(abspath $(SCAN_MODELS) $(3) tests/scan/scan_$(2)_level.sv tests/scan/scan_tb.sv) \
	  > $(SCAN_SIM)/$(1).f; \
	start=$$(date +%s); \
	$(call sim_gate_run,$(SCAN_SIM)/$(1).f,scan_tb,$(4),$(SCAN_SIM)/$(1).log); status=$$?; \
	grep -E '^(chain [0-9]+:|scan shift:)|scan_tb:|ERROR|[Ee]rror' $(SCAN_SIM)/$(1).log | head -60; \
	echo "shift simulation of $(1): $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -qE '^scan shift: ([0-9]+) of \1 chains pass,' $(SCAN_SIM)/$(1).log

.PHONY: scan-sim-port scan-sim-top scan-sim-broken
scan-sim-port: $(SCAN_MODELS) $(SCAN_PORT_NETLIST) $(SCAN_PORT_REPORT)
	@mkdir -p $(SCAN_SIM)
	@$(call scan_sim,port,port,$(SCAN_PORT_NETLIST),+scan_report=$(abspath $(SCAN_PORT_REPORT)))

# The top runs with the partition's netlist inside and reads both chain reports
scan-sim-top: $(SCAN_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_PORT_NETLIST) $(SCAN_PORT_REPORT)
	@mkdir -p $(SCAN_SIM)
	@$(call scan_sim,top,top,$(SCAN_SRAM_MODEL) $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST),\
	  +scan_report=$(abspath $(SCAN_TOP_REPORT)) +scan_port_report=$(abspath $(SCAN_PORT_REPORT)))

# The bench must fail on the partition's netlist with two scan inputs swapped
scan-sim-broken: $(SCAN_MODELS) $(SCAN_PORT_NETLIST) $(SCAN_PORT_REPORT)
	@mkdir -p $(SCAN_SIM)
	python3 tests/cases/scan_swap_si.py $(SCAN_PORT_NETLIST) $(SCAN_SIM)/rxb_port_swapped.v
	@if ( $(call scan_sim,port_swapped,port,$(SCAN_SIM)/rxb_port_swapped.v,+scan_report=$(abspath $(SCAN_PORT_REPORT))) ); then \
	  echo "scan-sim-broken: the bench passed a broken chain"; exit 1; \
	else \
	  echo "scan-sim-broken: the bench failed on the broken chain, as it should"; \
	fi

# Shift simulation of the routed design: both levels' final databases are checked and written
# out, then the top runs with the partition inside
SCAN_ROUTED_PORT_DB ?=
SCAN_ROUTED_TOP_DB ?=

.PHONY: scan-sim-routed
scan-sim-routed:
	@test -n "$(SCAN_ROUTED_PORT_DB)" -a -n "$(SCAN_ROUTED_TOP_DB)" \
	  || { echo "scan-sim-routed: SCAN_ROUTED_PORT_DB and SCAN_ROUTED_TOP_DB name the final databases"; exit 1; }
	@$(MAKE) --no-print-directory scan-check SCAN_CHECK_DB=$(SCAN_ROUTED_PORT_DB) SCAN_CHECK_NAME=routed_port
	@$(MAKE) --no-print-directory scan-check SCAN_CHECK_DB=$(SCAN_ROUTED_TOP_DB) SCAN_CHECK_NAME=routed_top
	@$(MAKE) --no-print-directory scan-sim-top \
	  SCAN_PORT_NETLIST=$(SCAN_SIM)/routed_port.v SCAN_PORT_REPORT=$(SCAN_SIM)/routed_port_chains.rpt \
	  SCAN_TOP_NETLIST=$(SCAN_SIM)/routed_top.v SCAN_TOP_REPORT=$(SCAN_SIM)/routed_top_chains.rpt
