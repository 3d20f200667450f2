# Timing ECO on a routed database, one mode a session, with the router's own routed repair

define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco before, $::env(ECO_SDC):"
report_worst_slack -max
report_worst_slack -min

# Repair on extracted wires, route the changes and extract again; bad rounds are undone
repair_routed_timing -rounds 3 -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco after, $::env(ECO_SDC):"
report_worst_slack -max
report_worst_slack -min
write_db $::env(OUTPUT)
