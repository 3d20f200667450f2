# rxb_top detailed route and antenna repair

source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(RESULTS_DIR)/5_1_global_route.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(RESULTS_DIR)/route.guide

set reports $::env(RESULTS_DIR)/reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The router ends a call early where it judges the rest stuck at pins or obstructions, and a
# second call with a time limit goes on from there. On route 21 the first call left 824
# violations around the scheduler and the second cleared them.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 -droute_time_limit 900

# Diodes where the long crossbar wires still break the antenna rule, then route them in
if {[repair_antennas]} {
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
write_stage 5_2_route
