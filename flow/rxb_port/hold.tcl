# Hold repair in one mode at the fast corner, on the database after the clock trees

# Every hold repair of the partition runs here, and in the routed ECO, with the fast corner alone
# loaded, as sign-off times it. The port budgets count from the register nearest the mean clock
# arrival, chosen as the constraints are read, and with both corners loaded that register is the
# one nearest the two means together. In shift the lane trees come 30 to 40 ps after the core
# tree (the scan input of the lane root mux alone takes 68 ps at the fast corner), so the choice
# fell on a lane register 47 ps after the fast mean, and the outputs were padded against it. In
# the functional mode the lane inputs met hold by 5 ps against the two-corner register and
# missed it by up to 15 ps against sign-off's. Setup is repaired with both corners loaded, in
# the clock tree stage and at global route.
#
# Each mode runs in a session of its own because constraints of two modes can't be read one
# after the other into one session.
define_corners fast
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The wires are estimated before the constraints are read, since the register of mean arrival is
# chosen as they are read. Without wires the choice differed from sign-off's, which reads them
# first, and the outputs took 225 hold cells in shift against 13.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# The hold cells stay as placed. After the setup repair at global route, which sizes every cell
# with both corners loaded, some lane inputs were 87 ps short of hold.
set_dont_touch [get_cells -quiet hold*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(OUTPUT)
