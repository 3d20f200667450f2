# rxb_port, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name lane_rx$lane -period 999.7 [get_ports "lane_clk\[$lane\]"]
}
set_clock_uncertainty -setup 30 [get_clocks lane_rx*]
set_clock_uncertainty -hold 8 [get_clocks lane_rx*]

# On-chip variation
# The partition holds no macro, so every instance has slow and fast views and takes the 5% derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off
# The lane clock muxes pass lane_clk, the clock gates follow their enables and the scan flops
# take functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low outside shift, and the lane root muxes ignore it
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
# q_data goes straight to an SRAM data pin (5 fF) at the top, every other output to a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_load 6.0 [get_ports q_data*]

source /opt/signoff/sdc.tcl

# South edge lane inputs
# The top gives rx_* 400 ps against the lane clock at its own pins, which sit right under ours.
# Between the two pins the data passes the top's port buffer and a wire of under 10 um, about
# 30 ps more than lane_clk takes on its way, so the partition sees 430 ps.
#
# For hold the top has no lane registers of its own, so it times rx_* against lane_clk at its
# pins, before our lane root mux and tree (about 90 ps at the fast corner). The data may
# therefore change 120 ps before the mean arrival at our lane registers, and the hold delay
# stays in here, once for all eight partitions.
for {set lane 0} {$lane < 8} {incr lane} {
    set names [list "rx_valid\[$lane\]" "rx_start\[$lane\]" "rx_sync\[[expr {2 * $lane}]\]" "rx_sync\[[expr {2 * $lane + 1}]\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "rx_data\[[expr {32 * $lane + $bit}]\]"
    }
    set lane_inputs [get_ports $names]
    set lane_outside [at_mean_arrival lane_rx$lane]
    set_input_delay {*}$lane_outside -max 430 $lane_inputs
    set_input_delay {*}$lane_outside -min -120 $lane_inputs
}

# South edge link outputs
# 350 ps at the top's pins, plus the same 30 ps of port buffer and wire on the way down.
set core_outside [at_mean_arrival core_clk]
set link_outputs [get_ports {link_ack link_ack_seq* link_retry link_credit link_credit_class* link_error}]
set_output_delay {*}$core_outside -max 380 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# North edge queue write bus and configuration out
# At the top q_* go straight to the SRAM pins beside our north edge. Behind our pin the top
# spends about 60 ps on the wire to the far SRAM of the group, 55 ps on the SRAM setup (50 ps
# derated by 10%), up to 100 ps by clocking the SRAMs ahead of the registers that feed them, and
# about 100 ps in hold delay cells, 315 ps in all. We give the top 480 ps, which leaves 381.8 ps
# inside the partition (period less 480 and 27 of uncertainty) from clock to pin, where only
# the output register and a port buffer stand. cfgo_* goes the same way to the configuration
# block and takes the same budget.
set north_outputs [get_ports {q_valid q_class* q_first q_last q_target* q_data* q_flush cfgo_*}]
set_output_delay {*}$core_outside -max 480 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# North edge inputs
# Dequeue notices, q_empty and configuration writes leave registers of the top's queue
# controllers and configuration block. 450 ps outside leaves the top 438.8 ps for its register
# and the broadcast across the row of partitions. port_id is tied at the top and takes the same.
set north_inputs [get_ports {q_empty deq_valid deq_class* cfg_valid cfg_addr* cfg_data* port_id*}]
set_input_delay {*}$core_outside -max 450 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs

# Crossings between the lane clocks and core_clk
#
# Every crossing is bounded without clock latency, and its hold check is dropped because the
# synchronizer or the Gray code makes the capture safe whatever the edges do. Each pair of
# commands names its registers, so the Gray bus spread check can find the same paths.
#
# The Gray pointers get 400 ps each way, against 700 ps for the other crossings. A lane's write
# and read pointer crossings together must stay within what its elastic buffer's depth leaves,
# or the buffer fills while its reader runs and drops lane words. The specification (Elastic
# buffer) derives the figure for every allowed depth.

# Write pointers, lane clock to the core-side synchronizer of the same lane (Gray coded)
set write_pointers [get_cells -hierarchical *.u_eb.wr_ptr_gray*]
set write_pointer_sync [get_cells -hierarchical *.u_eb.u_wr_ptr_sync.stage_first*]
set_max_delay 400 -ignore_clock_latency -from $write_pointers -to $write_pointer_sync
set_false_path -hold -from $write_pointers -to $write_pointer_sync

# Read pointers, core clock to the lane-side synchronizer of the same lane (Gray coded)
set read_pointers [get_cells -hierarchical *.u_eb.rd_ptr_gray*]
set read_pointer_sync [get_cells -hierarchical *.u_eb.u_rd_ptr_sync.stage_first*]
set_max_delay 400 -ignore_clock_latency -from $read_pointers -to $read_pointer_sync
set_false_path -hold -from $read_pointers -to $read_pointer_sync

# Elastic buffer entries, written on the lane clock and read by the deskew on the core clock.
# The core reads an entry only once the write pointer, which moves on the same lane edge, has
# passed both synchronizer stages, so the entry is captured at least two core cycles (1777.6 ps)
# after its write whatever the write pointer's own delay. Its slot is written again only after
# the read pointer has come back, two lane cycles after that capture at the earliest. Neither
# depends on the depth, and 700 ps through the read mux keeps well inside both.
set buffer_entries [get_cells -hierarchical *.u_eb.entry*]
set_max_delay 700 -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk]
set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]

# Lane reset release, from each lane reset synchronizer to its core-side synchronizer
set lane_released [get_cells -hierarchical *u_lane_reset_sync.stage_second*]
set lane_released_sync [get_cells -hierarchical u_lane_released_sync.stage_first*]
set_max_delay 700 -ignore_clock_latency -from $lane_released -to $lane_released_sync
set_false_path -hold -from $lane_released -to $lane_released_sync

# Scan lockup latches
# A chain that changes tree passes a lockup latch, clocked by the tree that it leaves. Its only
# load is the scan input of a flop on the next tree, which ignores it while scan_en is low. The
# path between the two clocks gets the crossings' bound and no hold check. The latches exist
# after stitching only.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set_max_delay 700 -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# Scan ports outside shift
# The top holds scan_in low outside shift, as its own constraints say.
set_case_analysis 0 [get_ports {scan_in[*]}]

# scan_out follows the last flop of a chain, on a lane or the core tree, and carries no
# functional data. It gets the crossings' bound from whichever tree drives it, and no hold check.
set_output_delay {*}$core_outside 0 [get_ports {scan_out[*]}]
set_max_delay 700 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous inputs
# The resets and pm_l1 enter through synchronizers, so only their spread over the first stages
# counts. They get the same bound and no hold check. The input delay only names core_clk, the
# domain of most of those synchronizers, so that their first stages count as timed; the maximum
# delay wins over it.
set async_inputs [get_ports {core_rst_n lane_rst_n pm_l1}]
set_input_delay {*}$core_outside 0 $async_inputs
set_max_delay 700 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
