# Port partition (rxb_port) settings from the clock tree to the GDS

# Clock trees
# One tree from the core_clk pin through the root gate, and one from each lane's root mux inside
# its column. Repair after the tree runs in our own hook, with the port budgets read again.
export SET_RC_TCL = $(DESIGN_DIR)/setRC.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export CTS_ARGS = -max_skew 40 -apply_ndr root_only

# Buffer of each lane's input branch, behind the lane root mux (post_cts.tcl)
export LANE_INPUT_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R

# Timing repair
# Hold is repaired with 15 ps in hand, since hold inside a partition reads a few ps worse in
# flat timing than alone.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Routing and fill
# Filler and decap cells close every row after routing. The kit's flow has no metal fill rules,
# so no metal fill is drawn.
export USE_FILL = 0
