# Four-state reset simulation of rxb_top

RESET_BUILD := build/reset_sim
RESET_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_PLUSARGS ?= +reset_cycles=24 +check_cycles=300

# RESET_SWAP=tests/cases/reset_FILE.sv runs once with that copy in place of rtl/FILE.sv
RESET_SWAP ?=
RESET_REPLACED := $(if $(RESET_SWAP),rtl/$(patsubst reset_%,%,$(notdir $(RESET_SWAP))))
RESET_RUN := $(RESET_BUILD)/$(if $(RESET_SWAP),$(basename $(notdir $(RESET_SWAP))),rtl)

.PHONY: reset-sim
reset-sim:
	@rm -rf $(RESET_RUN) && mkdir -p $(RESET_RUN)
	@for input in rtl/rxb_top.f rtl/macros/fakeregfile_128x64.sv $(RESET_CELLS) tests/reset/reset_tb.sv $(RESET_SWAP); do \
	  [ -f "$$input" ] || { echo "reset-sim: missing $$input"; echo "reset-sim: FAIL"; exit 1; }; \
	done
	@sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' -e 's|^$(RESET_REPLACED)$$|$(RESET_SWAP)|' rtl/rxb_top.f > $(RESET_RUN)/files.f
	@if [ -n "$(RESET_SWAP)" ] && ! grep -qx '$(RESET_SWAP)' $(RESET_RUN)/files.f; then \
	  echo "reset-sim: $(RESET_REPLACED) is not in rtl/rxb_top.f"; echo "reset-sim: FAIL"; exit 1; \
	fi
	@printf '%s\n' rtl/macros/fakeregfile_128x64.sv $(RESET_CELLS) tests/reset/reset_tb.sv >> $(RESET_RUN)/files.f
	@$(if $(RESET_SWAP),echo "reset-sim: $(RESET_SWAP) in place of $(RESET_REPLACED)")
	@$(call sim_run,$(RESET_RUN)/files.f,reset_tb,$(RESET_PLUSARGS),$(RESET_RUN)/sim.log); echo $$? > $(RESET_RUN)/status
	@grep -E '^(RESET X|reset: )' $(RESET_RUN)/sim.log || true
	@if [ "$$(cat $(RESET_RUN)/status)" = 0 ] && grep -qx 'RESET PASS' $(RESET_RUN)/sim.log \
	    && ! grep -q 'RESET FAIL' $(RESET_RUN)/sim.log; then \
	  echo "reset-sim: PASS"; \
	else \
	  grep -iE 'error|assert|fatal' $(RESET_RUN)/sim.log | head -20; \
	  echo "reset-sim: FAIL, log in $(RESET_RUN)/sim.log"; \
	  exit 1; \
	fi
