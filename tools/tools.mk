# Tool commands of the flow, which the Makefile reaches only through the variables below

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

THREADS ?= 8

# Synthesis
SYNTH_EFFORT ?= medium
SYNTH_SCRIPT := tools/synth.tcl

# Cells barred from synthesis
# The platform's own bars (x1p and xp sizes) come first. DFFHQx4, the falling-edge flops and the
# latches have no scan twin, and SDF and ICG are kept out so that every register maps to DFFHQN
# for the swap to SDFH after the floorplan. The RTL's instantiated clock gates stay all the same.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*

# synth_level LEVEL,FILE_LIST,SDC,PARAMETERS,BUILD,LIBERTY
# Writes BUILD/synth/LEVEL.v, the cell report and the stages that guide the equivalence check.
define synth_level
$(5)/synth/$(1).v: $(5)/synth/inputs.sha256 | $(6)
	@mkdir -p $(5)/synth
	rm -rf $(5)/synth/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(5)/synth SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_LIBS='$(6)' SYNTH_FILELIST=$(2) \
	SYNTH_PARAMETERS='$(4)' SYNTH_SDC=$(3) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(5)/synth/synth.log 2>&1 \
	  || { tail -20 $(5)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(5)/synth/synth.log || true
endef

# The reference for equivalence: the RTL as word-level cells, nothing optimised. Outputs named
# in REMOVED_PORTS are left out, for netlists whose scan outputs are driven by the chains.
# equiv_reference LEVEL,FILE_LIST,PARAMETERS,FOLDER,LIBERTY,REMOVED_PORTS
define equiv_reference
	@mkdir -p $(4)/in
	$(SYNTH_EXE) ref --top $(1) --threads $(THREADS) $(foreach lib,$(5),--lib $(lib)) \
	  $(foreach port,$(6),--remove-port $(port)) \
	  $(foreach setting,$(3),-G $(setting)) -o $(4)/in/reference.v --findings $(4)/in/reference.found \
	  -f $(2) > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
endef

# equiv_run LEVEL,NETLIST,STAGES,FOLDER,CLOCKS,CONSTANTS,LIBERTY
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Only exit 0 is a pass.
define equiv_run
	cp $(2) $(4)/in/netlist.v
	rm -rf $(4)/in/stages && cp -r $(3) $(4)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e "s|@CLOCKS@|$(foreach clock,$(5),'$(clock)',)|" -e 's|@CONSTANTS@|$(6)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(7),'$(abspath $(lib))',)|" -e 's|,\]|]|g' \
	    -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_job.yaml > $(4)/job.yaml
	cd "$$(realpath $(4))" && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -E 'Verdict' equiv.log; exit $$status
endef

# Repair settings of the layout tool, sourced by the top's stages (empty: the tool's defaults)
PNR_REPAIR_SETTINGS ?= tools/repair_settings.tcl

# The top's routed ECO
# Hold repair pads only the ends that miss its margin. Padding the ends that met hold took 3,213
# buffers in the functional mode and 7,907 in shift, up to twelve behind a ready input (top
# route 8). The settings stored in the database close only the ends within reach, and there
# they left alone a path that the ECO's own slew repair had just made 130 ps later (-123 to
# -252 ps, from top route 8's routed database), so the ECO takes on the worst ends again and
# keeps a round for any gain.
# A slew margin of 10% covers the gap between the ECO's quick extraction and sign-off's.
TOP_ECO_ARGS ?= -hold_args -hold_missed_only -all_gains -design_args {-slew_margin 10}
# The shift mode's ECO repairs hold alone. Its design repair buffered about 170 functional nets
# that the shift mode does not time (long wires and nets into the partitions): run after the
# functional ECO it took that mode from +33.1 to -33.5 ps, and run before it from -61.7 to
# -286.9 ps (top route 16's tries). The functional ECO repairs the limits of the other nets.
TOP_ECO_SHIFT_ARGS ?= -hold_args -hold_missed_only -all_gains -skip_design

# The scan enable is held by case analysis in both modes and the scan inputs in the functional
# one. This tool's timer reads no slew on such constant nets, where sign-off reads what the tree
# gives: 50 scan-enable pins at 343.5 ps against 320 at the slow corner on top route 13, and
# repair_design -case_ports buffers only the port's own net (it put a delay cell on scan_in[30]'s,
# 358 ps). A session of its own lifts the case analysis on those ports and repairs the limits of
# their buffer trees alone (ECO_LIMIT_ROOTS in eco_routed.tcl): on route 16 it cleared 2,002
# pins at or over the limit less the margin, with 168 buffers and 183 cells resized.
TOP_ECO_LIMIT_ARGS ?= -design_args {-slew_margin 10}
TOP_ECO_OPT_CONFIG ?= -close_reachable 0

# After the routed repair, the top's ECO repairs setup by threshold swaps alone, on the SLVT cells
# that the ECO adds to the database. On top route 13's routed database the routed repair left
# -59.4 ps and swapped 9 cells, pricing a swap as it prices area; swaps alone took 499 cells to
# faster flavours and met a 10 ps margin (+10.0 ps), with hold unchanged at +15.1 ps. The margin
# of 15 ps keeps the ECO's reading, about 9 ps worse than sign-off's on route 13, on the safe side.
TOP_ECO_SWAP_ARGS ?= -setup_margin 15

# The partition's routed ECO repairs setup with both corners loaded and leaves hold to a session
# of its own at the fast corner. There hold repair pads only the ends that miss its margin: by
# default it also pads ends that meet it, to keep something in hand against coupling, which
# sign-off does not time. On partition route 9 that put 213 cells on 12 failing ends.
PORT_ECO_SETUP_ARGS ?= -skip_hold
PORT_ECO_HOLD_ARGS ?= -hold_args -hold_missed_only

# Layout: the stock flow with the layout tool in place of OpenROAD
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# A layout script run on its own
PNR = $(PNR_EXE) -threads $(THREADS) -no_splash -exit

# Messages that the flow check counts as a constraint naming nothing
SYNTH_UNMATCHED_PATTERN := SDC-002.*(nothing is named|names nothing)
PNR_UNMATCHED_PATTERN := WARNING STA-[0-9]+\].*(not found|does nothing)
