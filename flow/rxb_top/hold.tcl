# rxb_top hold repair in one mode at the fast corner, in a session of its own after the clock tree

# Every hold repair before routing runs here, with the fast corner alone loaded, as sign-off
# times it. With both corners in one session (top route 13) the top carried 21,555 hold cells,
# and sign-off found a median of 37.5 ps in hand at the scan chains and 63.5 ps at the SRAM
# pins against a margin of 15. The partition took the same step from 4,080 to 1,139 cells.
# Each mode needs a session of its own, since the constraints of two modes can't be read one
# after the other into one session.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT).odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    source $::env(REPAIR_SETTINGS_TCL)
}

# The wires are estimated before the constraints are read, since the port budgets take the
# register of mean clock arrival as the constraints are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC_FILE)
set_propagated_clock [all_clocks]

report_worst_slack -min
repair_timing -hold -hold_margin 15

# Later setup repair, with both corners loaded, would size the hold cells down again
set_dont_touch [get_cells -quiet hold*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb
write_def $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).def
