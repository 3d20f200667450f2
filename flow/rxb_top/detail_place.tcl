# rxb_top port buffers, design repair and detailed placement

source $::env(FLOW_DIR)/views.tcl
read_stage $::env(RESULTS_DIR)/3_1_global_place.odb
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out inputs that the functional constraints hold constant. The test
# inputs switch in shift all the same, so each one that drives something gets its own.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
foreach port [get_ports {scan_clk scan_mode scan_en scan_in[*]}] {
    set net [get_nets -quiet -of_objects $port]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0} {
        insert_buffer -net [get_full_name $net] -buffer_cell $::env(PORT_BUFFER_CELL)
    }
}

# The scan outputs are left out too, since their scan_mode gates hold them constant in the
# functional mode. Those that the stitch wired straight from a gate get a buffer of their own.
foreach port [get_ports {scan_out[*]}] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        insert_buffer -net [get_full_name $net] -buffer_cell $::env(PORT_BUFFER_CELL)
    }
}

# The port buffers stay on their ports. Left free, a later repair rebuilt the logic behind
# mem2_ready and wired the port straight to a gate (top route 4). The clock ports are left out,
# since the tree builder and the partitions' pins take their nets, and so are the supplies,
# which global connection would then skip for every cell added later.
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "core_clk" || [string match {lane_clk*} $name]} {
        continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

repair_design
repair_timing -setup

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL) -right $::env(CELL_PAD_IN_SITES_DETAIL)
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage 3_2_detail_place

# Timing with ideal clocks, slow corner
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end \
    -path_group core_clk > $reports/place_core_clk_ends.rpt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format summary \
    > $reports/place_worst_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
