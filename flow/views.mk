# Hand-off views of both routed levels, one folder a level
# Nothing is placed or routed again: the views come from each level's last database and GDS.

VIEWS_OUT ?= build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEW_RCX_RULES := $(VIEW_PLATFORM)/rcx_patterns.rules

PORT_VIEW_DATABASE ?= $(PORT_RESULTS)/6_final.odb
PORT_VIEW_GDS ?= $(PORT_BUILD)/final.gds
TOP_VIEW_DATABASE ?= $(TOP_BUILD)/5_5_swap.odb
TOP_VIEW_GDS ?= $(TOP_BUILD)/final.gds

PORT_HANDOFF := $(VIEWS_OUT)/$(PORT)
TOP_HANDOFF := $(VIEWS_OUT)/$(TOP)

# Inputs of each level
# The databases and GDS are no prerequisites, so that a stale layout stage is never rerun here.
# A stamp of their hashes stands in for them, and a missing one stops the views.
$(PORT_HANDOFF)/work/inputs.sha256: FORCE
	@for file in $(PORT_VIEW_DATABASE) $(PORT_VIEW_GDS); do \
	  test -f $$file || { echo "views: $$file does not exist"; exit 1; }; done
	$(call content_stamp,$(PORT_VIEW_DATABASE) $(PORT_VIEW_GDS) constraints/$(PORT)_func.sdc \
	  constraints/$(PORT)_shift.sdc constraints/$(PORT)_view_shift.sdc flow/$(PORT)/setRC.tcl flow/common/views.tcl,$(ROUTED_LIBS_slow))

$(TOP_HANDOFF)/work/inputs.sha256: FORCE
	@for file in $(TOP_VIEW_DATABASE) $(TOP_VIEW_GDS) $(TOP_PORT_LEF); do \
	  test -f $$file || { echo "views: $$file does not exist"; exit 1; }; done
	$(call content_stamp,$(TOP_VIEW_DATABASE) $(TOP_VIEW_GDS) $(TOP_PORT_LEF) constraints/$(TOP)_func.sdc \
	  constraints/$(TOP)_shift.sdc $(TOP_FLOW)/setRC.tcl flow/common/views.tcl,$(TOP_SRAM_LIB))

# view_session LEVEL,LOG,SETTINGS: one session of the view script
define view_session
	@mkdir -p $(VIEWS_OUT)/$(1)/work
	$(3) PLATFORM_DIR=$(VIEW_PLATFORM) RCX_RULES=$(VIEW_RCX_RULES) \
	  $(PNR) -log $(VIEWS_OUT)/$(1)/work/$(2).log flow/common/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_OUT)/$(1)/work/$(2).log; exit 1; }
endef

# Constraints for the timing models
$(VIEWS_OUT)/%/work/view.sdc: constraints/%_func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(VIEWS_OUT)/%/work/view_shift.sdc: constraints/%_shift.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(VIEWS_OUT)/$(PORT)/work/view_shift.sdc: constraints/$(PORT)_shift.sdc constraints/$(PORT)_view_shift.sdc
	@mkdir -p $(dir $@)
	{ grep -v set_driving_cell $<; cat constraints/$(PORT)_view_shift.sdc; } > $@

# Partition
# Each corner is a session of its own with that corner's Liberty alone, and writes its SPEF
# and functional model. The slow session also writes the abstract and the netlist. A second
# session of the corner writes the shift model on the same SPEF, and its arcs on the scan_clk
# pin are added to the functional model, so that the top links one model in both modes.
$(PORT_HANDOFF)/$(PORT)_%.lib: $(PORT_HANDOFF)/work/inputs.sha256 $(VIEWS_OUT)/$(PORT)/work/view.sdc \
		$(VIEWS_OUT)/$(PORT)/work/view_shift.sdc $$(ROUTED_LIBS_$$*)
	$(call view_session,$(PORT),$*,LIBERTY='$(ROUTED_LIBS_$*)' DATABASE=$(PORT_VIEW_DATABASE) \
	  SET_RC_TCL=flow/$(PORT)/setRC.tcl VIEW_CORNER=$* VIEW_SPEF=$(PORT_HANDOFF)/$(PORT)_$*.spef \
	  VIEW_SDC=$(VIEWS_OUT)/$(PORT)/work/view.sdc VIEW_LIBRARY=$(PORT)_$* VIEW_LIB=$(PORT_HANDOFF)/work/$(PORT)_$*_func.lib \
	  $(if $(filter slow,$*),VIEW_LEF=$(PORT_HANDOFF)/$(PORT).lef VIEW_NETLIST=$(PORT_HANDOFF)/$(PORT).v))
	$(call view_session,$(PORT),$*_shift,LIBERTY='$(ROUTED_LIBS_$*)' DATABASE=$(PORT_VIEW_DATABASE) \
	  SET_RC_TCL=flow/$(PORT)/setRC.tcl VIEW_SPEF=$(PORT_HANDOFF)/$(PORT)_$*.spef \
	  VIEW_SDC=$(VIEWS_OUT)/$(PORT)/work/view_shift.sdc VIEW_LIBRARY=$(PORT)_$* VIEW_LIB=$(PORT_HANDOFF)/work/$(PORT)_$*_shift.lib)
	$(call view_session,$(PORT),$*_merge,VIEW_FUNC_LIB=$(PORT_HANDOFF)/work/$(PORT)_$*_func.lib \
	  VIEW_SHIFT_LIB=$(PORT_HANDOFF)/work/$(PORT)_$*_shift.lib VIEW_LIB=$@)

$(PORT_HANDOFF)/$(PORT)_%.spef: $(PORT_HANDOFF)/$(PORT)_%.lib ;
$(PORT_HANDOFF)/$(PORT).lef $(PORT_HANDOFF)/$(PORT).v: $(PORT_HANDOFF)/$(PORT)_slow.lib ;

$(PORT_HANDOFF)/$(PORT)_%.sdc: constraints/$(PORT)_%.sdc $(PORT_HANDOFF)/$(PORT)_slow.spef
	$(call view_session,$(PORT),$*,LIBERTY='$(ROUTED_LIBS_slow)' DATABASE=$(PORT_VIEW_DATABASE) \
	  SET_RC_TCL=flow/$(PORT)/setRC.tcl VIEW_MODE=$* VIEW_SPEF=$(PORT_HANDOFF)/$(PORT)_slow.spef \
	  VIEW_SDC=$< VIEW_OUT_SDC=$@)

$(PORT_HANDOFF)/$(PORT).gds: $(PORT_HANDOFF)/work/inputs.sha256
	cp $(PORT_VIEW_GDS) $@

# Top
# The top reads the partition's new timing model of the same corner. The SRAM has a typical
# view only, which every corner takes.
TOP_VIEW_LEFS = $(TOP_TECH_LEF) $(TOP_ROUTED_SC_LEFS) $(TOP_PORT_LEF) $(TOP_SRAM_LEF)

$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_HANDOFF)/work/inputs.sha256 $(VIEWS_OUT)/$(TOP)/work/view.sdc \
		$$(ROUTED_LIBS_$$*) $(PORT_HANDOFF)/$(PORT)_%.lib
	$(call view_session,$(TOP),$*,VIEW_LEFS='$(TOP_VIEW_LEFS)' \
	  LIBERTY='$(ROUTED_LIBS_$*) $(PORT_HANDOFF)/$(PORT)_$*.lib $(TOP_SRAM_LIB)' DATABASE=$(TOP_VIEW_DATABASE) \
	  SET_RC_TCL=$(TOP_FLOW)/setRC.tcl VIEW_CORNER=$* VIEW_SPEF=$(TOP_HANDOFF)/$(TOP)_$*.spef \
	  VIEW_SDC=$(VIEWS_OUT)/$(TOP)/work/view.sdc VIEW_LIBRARY=$(TOP)_$* VIEW_LIB=$@ \
	  $(if $(filter slow,$*),VIEW_LEF=$(TOP_HANDOFF)/$(TOP).lef VIEW_NETLIST=$(TOP_HANDOFF)/$(TOP).v))

$(TOP_HANDOFF)/$(TOP)_%.spef: $(TOP_HANDOFF)/$(TOP)_%.lib ;
$(TOP_HANDOFF)/$(TOP).lef $(TOP_HANDOFF)/$(TOP).v: $(TOP_HANDOFF)/$(TOP)_slow.lib ;

# The top's modes differ in more than their clocks (shift disables the D checks of every scan
# flop and holds mem*_ready), so each mode has a model of its own. The shift session of a corner
# reads that corner's SPEF.
$(TOP_HANDOFF)/$(TOP)_shift_%.lib: $(TOP_HANDOFF)/$(TOP)_%.spef $(VIEWS_OUT)/$(TOP)/work/view_shift.sdc \
		$$(ROUTED_LIBS_$$*) $(PORT_HANDOFF)/$(PORT)_%.lib
	$(call view_session,$(TOP),$*_shift,VIEW_LEFS='$(TOP_VIEW_LEFS)' \
	  LIBERTY='$(ROUTED_LIBS_$*) $(PORT_HANDOFF)/$(PORT)_$*.lib $(TOP_SRAM_LIB)' DATABASE=$(TOP_VIEW_DATABASE) \
	  SET_RC_TCL=$(TOP_FLOW)/setRC.tcl VIEW_SPEF=$(TOP_HANDOFF)/$(TOP)_$*.spef \
	  VIEW_SDC=$(VIEWS_OUT)/$(TOP)/work/view_shift.sdc VIEW_LIBRARY=$(TOP)_shift_$* VIEW_LIB=$@)

$(TOP_HANDOFF)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(TOP_HANDOFF)/$(TOP)_slow.spef
	$(call view_session,$(TOP),$*,VIEW_LEFS='$(TOP_VIEW_LEFS)' \
	  LIBERTY='$(ROUTED_LIBS_slow) $(PORT_HANDOFF)/$(PORT)_slow.lib $(TOP_SRAM_LIB)' DATABASE=$(TOP_VIEW_DATABASE) \
	  SET_RC_TCL=$(TOP_FLOW)/setRC.tcl VIEW_MODE=$* VIEW_SPEF=$(TOP_HANDOFF)/$(TOP)_slow.spef \
	  VIEW_SDC=$< VIEW_OUT_SDC=$@)

$(TOP_HANDOFF)/$(TOP).gds: $(TOP_HANDOFF)/work/inputs.sha256
	cp $(TOP_VIEW_GDS) $@

# Contents of each folder, with the databases they came from and the commit of the scripts
view_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc) \
	$(if $(filter $(TOP),$(1)),$(foreach corner,$(VIEW_CORNERS),$(1)_shift_$(corner).lib))

# Every view is kept, though only the pattern rules name most of them
.SECONDARY: $(addprefix $(PORT_HANDOFF)/,$(call view_files,$(PORT))) $(addprefix $(TOP_HANDOFF)/,$(call view_files,$(TOP)))

$(VIEWS_OUT)/%/manifest.txt: $$(addprefix $(VIEWS_OUT)/$$*/,$$(call view_files,$$*))
	@{ echo "level $*"; \
	  echo "database $(if $(filter $(PORT),$*),$(PORT_VIEW_DATABASE),$(TOP_VIEW_DATABASE))"; \
	  echo "gds $(if $(filter $(PORT),$*),$(PORT_VIEW_GDS),$(TOP_VIEW_GDS))"; \
	  echo "layout $(if $(filter $(PORT),$*),$(PORT_LAYOUT),$(TOP_LAYOUT))"; \
	  echo "commit $(report_commit)"; \
	  cd $(VIEWS_OUT)/$* && sha256sum $(call view_files,$*); } > $@
	@echo "$(VIEWS_OUT)/$*: $(words $(call view_files,$*)) views"

.PHONY: views
views: $(PORT_HANDOFF)/manifest.txt $(TOP_HANDOFF)/manifest.txt
