# rxb_top clock tree: one tree from core_clk to the partitions, the SRAMs and the top's flops

source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(RESULTS_DIR)/3_2_detail_place.odb 0

# Clock wires are routed on M5 and above, where the platform's clock estimate is far too
# resistive. The partitions carry their inner tree as max_clock_tree_path in their views, so the
# builder balances the top's flops to the partitions' flops.
#
# The root and trunk buffers are large and far apart, because the partitions, whose own trees
# take about 210 ps, must be reached within 600 ps of the root. With the builder's own cell
# choice the tree went 15 levels deep and the partitions' flops sat near 800 ps.
#
# The skew limit is tight because the scheduler loop runs from the scheduler's flops to every
# queue's. With 60 ps the builder kept skew on purpose, the scheduler's flops came 50 to 90 ps
# after the queues' ones, and global route read -265 ps; with 25 ps it read -119 ps on the
# same placement (route 21's netlist).
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/clock_root.tcl
clock_root_place
sram_clocks_detach
partition_clocks_detach
clock_tree_synthesis -max_skew 25 -apply_ndr root_only -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -distance_between_buffers 100
clock_root_unbuffer
clock_registers_advance u_sched.* 1
report_clock_skew

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# SRAMs at the mean register arrival: their read data (240 ps from the clock at SS) sets the
# queues' read paths, and their inputs need 50 ps of hold at every corner
sram_clocks_attach 0
# The partitions' own trees take about 210 ps at the slow corner (their views' clock tree path).
# The top's own tree gains about 30 ps on its way from placement estimates to routed wires, more
# than the partitions' short chains do (top route 25: the partitions' flops 30 ps ahead of the
# top's mean on average), so the pins are aimed 30 ps later.
partition_clocks_attach 180
scan_clock_chains
estimate_parasitics -placement
report_clock_latency_range

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL) -right $::env(CELL_PAD_IN_SITES_DETAIL)
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $::env(RESULTS_DIR)/reports/cts_latency.rpt
report_clock_skew

# Setup at the slow corner, then hold at the fast corner with a margin for flat timing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency_range
write_stage 4_cts
report_stage cts
