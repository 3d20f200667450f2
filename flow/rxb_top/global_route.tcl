# rxb_top global route, with repair on its parasitics

source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(RESULTS_DIR)/4_1_shift_hold.odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on global-route parasitics, then route the moved cells again
# The stream outputs' budget is meant from the core_clk pin, about 420 ps tighter than the
# constraints, which count from the mean register arrival. Repaired to the constraints alone,
# the paths from the head registers to the pins kept 275 ps of cells of the least drive (top
# route 27), so the repair sees the stream outputs 100 ps later than the constraints, and the
# stages after it keep the constraints as they are. With 60 ps the worst output gained only
# 15 ps (route 28), since every output already had that much in hand at global route.
estimate_parasitics -global_routing
repair_design
set_output_delay {*}$::core_outside -max [expr {450 + 100}] $::stream_outputs
repair_timing -setup -setup_margin 0
set_output_delay {*}$::core_outside -max 450 $::stream_outputs
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_post_repair.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
write_stage 5_1_global_route
report_stage global_route
