# After the clock trees: port budgets against the built tree, then setup and hold repair

# The port delays count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
