# Idle power, SLVT share and the top's floorplan checks

POWER_BUILD := build/power_reports
POWER_SIM := $(POWER_BUILD)/sim
POWER_JOBS ?= 4
POWER_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Layouts: the sign-off run's routed netlist and typical SPEF where they exist, else the placed
# DEFs. A routed netlist without its SPEF stops the report.
PORT_SIGNOFF ?= $(if $(PORT_RUN),$(PORT_RUN),build/signoff/$(PORT))
TOP_SIGNOFF ?= $(if $(TOP_RUN),$(TOP_RUN),build/signoff/$(TOP))
signoff_netlist = $(firstword $(wildcard $(1)/OUT/layout/final.v $(1)/layout/final.v))
signoff_spef = $(firstword $(wildcard $(addprefix $(dir $(1))../parasitics/,typical.spef TT.spef)))
PORT_ROUTED := $(call signoff_netlist,$(PORT_SIGNOFF))
TOP_ROUTED := $(call signoff_netlist,$(TOP_SIGNOFF))
POWER_PORT_NETLIST ?= $(if $(PORT_ROUTED),$(PORT_ROUTED),$(PORT_BUILD)/$(PORT)_place.def)
POWER_PORT_SPEF ?= $(if $(PORT_ROUTED),$(call signoff_spef,$(PORT_ROUTED)))
POWER_TOP_NETLIST ?= $(if $(TOP_ROUTED),$(TOP_ROUTED),$(TOP_BUILD)/3_2_detail_place.def)
POWER_TOP_SPEF ?= $(if $(TOP_ROUTED),$(call signoff_spef,$(TOP_ROUTED)))

# Typical views of every flavour, SLVT included, and of the blocks
POWER_VT ?= RVT LVT SLVT
POWER_STD_LIBS := $(foreach vt,$(POWER_VT),$(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
POWER_STD_LEFS := $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
POWER_PORT_LIB ?= $(PORT_BUILD)/views/$(PORT)_typical.lib
POWER_PORT_LEF ?= $(PORT_BUILD)/views/$(PORT).lef

# The testbench with activity traced, in Verilator as sign-off runs it
POWER_CELL_MODELS := $(POWER_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
POWER_SIM_SOURCES = rtl/rxb_top.f $(TOP_RTL) rtl/macros/fakeregfile_128x64.sv $(POWER_CELL_MODELS) \
	tb/rxb_tb_pkg.sv tb/rxb_tb.sv scripts/idle_power.sv

$(POWER_SIM)/inputs.sha256: FORCE
	$(call content_stamp,$(POWER_SIM_SOURCES),trace-saif)

$(POWER_SIM)/obj/Vrxb_power_tb: $(POWER_SIM)/inputs.sha256
	@mkdir -p $(POWER_SIM)
	verilator --binary --timing -j 4 --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-ZERODLY --top-module rxb_power_tb -Mdir $(POWER_SIM)/obj \
	  -f rtl/rxb_top.f rtl/macros/fakeregfile_128x64.sv $(POWER_CELL_MODELS) \
	  tb/rxb_tb_pkg.sv tb/rxb_tb.sv scripts/idle_power.sv > $(POWER_SIM)/build.log 2>&1 \
	  || { grep -E '%Error' $(POWER_SIM)/build.log | head -20; exit 1; }
	touch $@

# power_run RUN,SEED,STOP: one run stopped at the start or the end of its window
define power_run
$(POWER_SIM)/$(1)_$(3).saif: $(POWER_SIM)/obj/Vrxb_power_tb
	cd $(POWER_SIM) && timeout 600 ./obj/Vrxb_power_tb +test=$(1) +seed=$(2) +period_ns=0.8888 \
	  +window=$(1) +stop_at=$(3) +saif=$(1)_$(3).saif > $(1)_$(3).log 2>&1 \
	  || { tail -5 $(1)_$(3).log; rm -f $(1)_$(3).saif; exit 1; }
	@! grep -E 'BENCH FAIL|%Error|Assertion failed' $(POWER_SIM)/$(1)_$(3).log
	@grep '^POWER_WINDOW' $(POWER_SIM)/$(1)_$(3).log || { echo "$(1): the window never opened"; exit 1; }
endef

POWER_FULL_TEST := workload
POWER_FULL_SEED := 1
POWER_IDLE_TEST := l1
POWER_IDLE_SEED := 3

$(eval $(call power_run,$(POWER_FULL_TEST),$(POWER_FULL_SEED),start))
$(eval $(call power_run,$(POWER_FULL_TEST),$(POWER_FULL_SEED),end))
$(eval $(call power_run,$(POWER_IDLE_TEST),$(POWER_IDLE_SEED),start))
$(eval $(call power_run,$(POWER_IDLE_TEST),$(POWER_IDLE_SEED),end))

$(POWER_BUILD)/%.saif: $(POWER_SIM)/%_start.saif $(POWER_SIM)/%_end.saif scripts/idle_power.py
	python3 scripts/idle_power.py window --start $(POWER_SIM)/$*_start.saif --end $(POWER_SIM)/$*_end.saif \
	  --log $(POWER_SIM)/$*_end.log --out $@

# Idle against full load, with the committed report in POWER_TABLE
POWER_FULL_SAIF ?= $(POWER_BUILD)/$(POWER_FULL_TEST).saif
POWER_IDLE_SAIF ?= $(POWER_BUILD)/$(POWER_IDLE_TEST).saif
POWER_REPORT ?= $(POWER_BUILD)/idle_power.rpt
POWER_ACTIVITY_DIR ?= $(POWER_BUILD)/activity
POWER_TABLE ?= runs/reports/idle_power.rst

.PHONY: idle-power
idle-power: $(POWER_FULL_SAIF) $(POWER_IDLE_SAIF)
	PLATFORM_DIR=$(POWER_PLATFORM) python3 scripts/idle_power.py report \
	  --full-load $(POWER_FULL_SAIF) --idle $(POWER_IDLE_SAIF) \
	  --out $(POWER_ACTIVITY_DIR) --report $(POWER_REPORT) --rst '$(POWER_TABLE)' \
	  --full-name '$(POWER_FULL_TEST), seed $(POWER_FULL_SEED)' --idle-name '$(POWER_IDLE_TEST), seed $(POWER_IDLE_SEED)' \
	  --port-layout "$(PORT_LAYOUT)" --top-layout "$(TOP_LAYOUT)" --commit "$(report_commit)" --target idle-power \
	  --layout-tool '$(PNR_EXE)' --jobs $(POWER_JOBS) \
	  --port-netlist $(POWER_PORT_NETLIST) --port-spef '$(POWER_PORT_SPEF)' \
	  --port-lefs '$(POWER_STD_LEFS)' --port-libs '$(POWER_STD_LIBS)' \
	  --port-sdc $(PORT_SDC) --port-rc $(POWER_PLATFORM)/setRC.tcl \
	  --top-netlist $(POWER_TOP_NETLIST) --top-spef '$(POWER_TOP_SPEF)' \
	  --top-lefs '$(POWER_STD_LEFS) $(POWER_PORT_LEF) $(TOP_SRAM_LEF)' \
	  --top-libs '$(POWER_STD_LIBS) $(POWER_PORT_LIB) $(TOP_SRAM_LIB)' \
	  --top-sdc $(TOP_SDC) --top-rc $(TOP_FLOW)/setRC.tcl

# SLVT share of both levels
SLVT_PORT ?= $(if $(PORT_ROUTED),$(PORT_ROUTED),$(PORT_BUILD)/$(PORT)_place.def)
SLVT_TOP ?= $(if $(TOP_ROUTED),$(TOP_ROUTED),$(TOP_BUILD)/3_2_detail_place.def)

.PHONY: slvt-share
slvt-share:
	python3 scripts/slvt_share.py --port $(SLVT_PORT) --top $(SLVT_TOP)

# Floorplan of the routed top, after final-top
.PHONY: check-floorplan-top
check-floorplan-top:
	python3 scripts/check_floorplan.py --level top --def $(TOP_BUILD)/final.def \
	  --config $(TOP_FLOW)/config.mk --lef $(POWER_PORT_LEF)

# Bad inputs, each of which must fail its check with the expected verdict
POWER_CASES := $(POWER_BUILD)/cases

.PHONY: power-cases
power-cases:
	@mkdir -p $(POWER_CASES)
	! python3 scripts/slvt_share.py --port tests/cases/slvt_port_over.def --top tests/cases/slvt_top_over.def \
	  > $(POWER_CASES)/slvt.log
	grep 'FAIL SLVT share 39.8% is over 28%' $(POWER_CASES)/slvt.log
	! python3 scripts/check_floorplan.py --level top --def tests/cases/floorplan_top_channel.def \
	  --config $(TOP_FLOW)/config.mk --lef $(POWER_PORT_LEF) > $(POWER_CASES)/floorplan.log
	grep 'FAIL channel between g_host\[6\].u_port and g_host\[7\].u_port is' $(POWER_CASES)/floorplan.log
	! $(MAKE) --no-print-directory idle-power POWER_IDLE_SAIF=tests/cases/power_l1_lanes_running.saif \
	  POWER_REPORT=$(POWER_CASES)/lanes_running.rpt POWER_ACTIVITY_DIR=$(POWER_CASES)/lanes_running \
	  POWER_TABLE=$(POWER_CASES)/lanes_running.rst > /dev/null
	grep 'so the lanes are not in L1' $(POWER_CASES)/lanes_running.rpt
	! $(MAKE) --no-print-directory idle-power POWER_IDLE_SAIF=tests/cases/power_l1_no_registers.saif \
	  POWER_REPORT=$(POWER_CASES)/no_registers.rpt POWER_ACTIVITY_DIR=$(POWER_CASES)/no_registers \
	  POWER_TABLE=$(POWER_CASES)/no_registers.rst > /dev/null
	grep -E 'FAIL idle_rxb_port_0: 0 of [0-9]+ flops have simulated activity' $(POWER_CASES)/no_registers.rpt
	grep 'not judged, the annotation is incomplete' $(POWER_CASES)/no_registers.rpt
	@echo "power-cases: every bad input failed as expected"
