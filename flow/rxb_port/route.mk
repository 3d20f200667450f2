# Port partition (rxb_port) settings from the clock tree to the GDS

# Clock trees
# One tree from the core_clk pin through the root gate, and one from each lane's root mux inside
# its column. Repair after the tree runs in our own hook, with the port budgets read again.
export SET_RC_TCL = $(DESIGN_DIR)/setRC.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export CTS_ARGS = -max_skew 40 -apply_ndr root_only

# Buffer of each lane's input branch, behind the lane root mux (post_cts.tcl). A BUFx6f driving
# a lane's 36 input registers gave 79 ps of clock slew at the typical corner against 60 (partition
# route 9, sign-off clocks).
export LANE_INPUT_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R

# Timing repair
# Hold is repaired with 10 ps in hand, since hold inside a partition reads 4 to 6 ps worse in
# flat timing than alone. The 15 ps of route 8 left the rx_* inputs a median of 17 to 23 ps in
# hand at sign-off, and each 5 ps there costs about 40 delay cells.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Global route: setup repair only (pre_global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/pre_global_route.tcl

# Routing and fill
# Filler and decap cells close every row after routing. The kit's flow has no metal fill rules,
# so no metal fill is drawn.
export USE_FILL = 0
