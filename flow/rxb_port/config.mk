# Port partition (rxb_port) layout settings

export DESIGN_NAME = rxb_port
export DESIGN_NICKNAME = rxb_port
export PLATFORM = asap7

# The netlist comes from our own synthesis run and is copied in as 1_2_yosys.v
export VERILOG_FILES =
# The layout reads the functional constraints with the Gray bound of the layout appended
export SDC_FILE = $(PROJECT_ROOT)/constraints/rxb_port_func.sdc
export PORT_SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Corners and flavours
# Synthesis maps to RVT and LVT at the slow corner, so the layout reads the same two flavours.
# The slow corner is judged for setup and the fast one for hold.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
#
# The routed partition holds 5,215 um2 of cells at EB_DEPTH 6 (route 15): synthesis, the swap to
# scan flops, taps, the clock trees, port buffers, about 1,100 hold buffers on the lane inputs
# and repair. At 58% that asks for a core of 8,991 um2. We take 1,755 sites of 0.054 um by 351
# rows of 0.27 um (94.77 x 94.77 um, 8,981 um2), and a margin of 1.08 um on every side for the
# pins and end caps. The outline before (97.2 um core) was sized for route 4's 5,475 um2 and
# ended at 55.2% once the decoded full flag and the smaller hold repair took cells away.
export DIE_AREA = 0 0 96.93 96.93
export CORE_AREA = 1.08 1.08 95.85 95.85

# Pins are placed by query at the floorplan, which also tells the pin step to leave them alone
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl

# Scan flops, then the lane columns
# A lane holds about 346 instances, 125 um2 of them scan flops. Its column is 11.7 um wide, so a
# region 24 um tall (281 um2) keeps them at 45% and leaves room for the read mux and its buffers.
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export LANE_REGION_HEIGHT = 24

# Supply grid and routing layers: nothing above M6 in a partition
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan chains, stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(WORK_HOME)/reports/scan_chains.rpt

# Placement
# The port buffers stay BUFx2. Left to choose, the placer took the smallest buffer, which is the
# delay cell HB1xp67 once the delay cells are free, and that cost the rx_* inputs 72 ps of setup
# at the slow corner.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100


# Clock tree, routing and GDS settings, kept apart so that their changes rerun those stages only
include $(dir $(DESIGN_CONFIG))route.mk
