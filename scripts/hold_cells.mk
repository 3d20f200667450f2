# Hold cells of each level by the endpoints they pad, in both modes at the fast and slow corners

HOLD_CELLS_OUT ?= build/hold_cells
HOLD_CELL_CORNERS := fast slow

# Inputs
# A level's layout folder holds the routed database, the standard cell Liberty under lib/ and,
# for the partition, its views. Parasitics come from a folder of SPEF files named as sign-off
# writes them (SS and FF), or are extracted in each session where no folder is given.
HOLD_PORT_BUILD ?= $(PORT_BUILD)
HOLD_PORT_DATABASE ?= $(HOLD_PORT_BUILD)/results/asap7/$(PORT)/base/6_final.odb
HOLD_PORT_SPEF_DIR ?=
HOLD_PORT_NAME ?= $(PORT) in $(HOLD_PORT_BUILD)

HOLD_TOP_PORT_BUILD ?= $(PORT_BUILD)
HOLD_TOP_DATABASE ?= $(TOP_BUILD)/5_5_swap.odb
HOLD_TOP_SPEF_DIR ?=
HOLD_TOP_NAME ?= $(TOP) in $(dir $(HOLD_TOP_DATABASE))

hold_port_libs_fast = $(patsubst $(PORT_BUILD)/%,$(HOLD_PORT_BUILD)/%,$(ROUTED_LIBS_fast))
hold_port_libs_slow = $(patsubst $(PORT_BUILD)/%,$(HOLD_PORT_BUILD)/%,$(ROUTED_LIBS_slow))
hold_top_libs_fast = $(patsubst $(PORT_BUILD)/%,$(HOLD_TOP_PORT_BUILD)/%,$(ROUTED_LIBS_fast)) \
	$(HOLD_TOP_PORT_BUILD)/views/$(PORT)_fast.lib $(TOP_SRAM_LIB)
hold_top_libs_slow = $(patsubst $(PORT_BUILD)/%,$(HOLD_TOP_PORT_BUILD)/%,$(ROUTED_LIBS_slow)) \
	$(HOLD_TOP_PORT_BUILD)/views/$(PORT)_slow.lib $(TOP_SRAM_LIB)
hold_spef_fast := FF
hold_spef_slow := SS

# hold_cells_level LEVEL,DATABASE,SPEF_DIR,SDC_STEM,FOLDER,NAME
define hold_cells_level
	@mkdir -p $(5)
	@for mode in func shift; do for corner in $(HOLD_CELL_CORNERS); do \
	  libs_fast='$(hold_$(1)_libs_fast)'; libs_slow='$(hold_$(1)_libs_slow)'; eval libs=\"\$$libs_$$corner\"; \
	  spef_fast=$(hold_spef_fast); spef_slow=$(hold_spef_slow); eval spef=\$$spef_$$corner; \
	  echo "hold cells: $(1) $$mode $$corner"; \
	  DATABASE=$(2) LIBERTY="$$libs" SDC=$(4)_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    SPEF=$(if $(3),$(3)/$$spef.spef) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    OUT=$(5)/$$mode.$$corner.tsv $(PNR) -log $(5)/$$mode.$$corner.log scripts/hold_cells.tcl > /dev/null \
	    || { tail -5 $(5)/$$mode.$$corner.log; exit 1; }; \
	  grep -q '^hold_cells: ' $(5)/$$mode.$$corner.log || { echo "hold cells: no count in $(5)/$$mode.$$corner.log"; exit 1; }; \
	done; done
	python3 scripts/hold_cells.py --level $(1) --name '$(6)' --cells $(5)/func.fast.tsv.cells \
	  $(foreach mode,func shift,$(foreach corner,$(HOLD_CELL_CORNERS),$(5)/$(mode).$(corner).tsv)) > $(5)/report.txt
	cat $(5)/report.txt
endef

.PHONY: hold-cells-port hold-cells-top
hold-cells-port:
	$(call hold_cells_level,port,$(HOLD_PORT_DATABASE),$(HOLD_PORT_SPEF_DIR),constraints/$(PORT),$(HOLD_CELLS_OUT)/port,$(HOLD_PORT_NAME))

hold-cells-top:
	$(call hold_cells_level,top,$(HOLD_TOP_DATABASE),$(HOLD_TOP_SPEF_DIR),constraints/$(TOP),$(HOLD_CELLS_OUT)/top,$(HOLD_TOP_NAME))
