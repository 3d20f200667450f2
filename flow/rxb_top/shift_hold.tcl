# rxb_top hold repair in shift mode, in a session of its own after the clock tree

# Constraints of two modes can't be read one after the other into one session, so shift gets
# its own. The global route stage repairs setup in the functional mode again.
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_stage 4_1_shift_hold
