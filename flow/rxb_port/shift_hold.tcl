# Hold repair in shift mode, on the database after the clock trees

# The lane trees are shorter than the core tree, so in shift the lane input registers see rx_*
# a little before their own scan_clk edge, and some scan inputs cross between gated branches.
# This runs in a session of its own because constraints of two modes can't be read one after
# the other into one session. The next stage repairs setup in the functional mode again. That
# repair and extraction take up to 27 ps from a few scan inputs, which the routed ECO mends: a
# margin of 45 ps here cost 6,527 buffers against 129.
define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(OUTPUT)
