# rxb_top, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks, lane_rx<L> on the eight ports' lane_clk[8P+L]
#
# All lane clocks share one waveform, and no path at the top joins two ports' lane domains: the
# only lane-clocked ends here are each partition's rx_* pins, checked against that partition's own
# lane_clk pin. One clock per lane index, with the partition's own names, therefore times the same
# paths as one clock per port and lane, and keeps the functional mode at nine clocks (runs/top_lane_clocks.rst).
for {set lane 0} {$lane < 8} {incr lane} {
    set sources {}
    for {set port 0} {$port < 8} {incr port} {
        lappend sources "lane_clk\[[expr {8 * $port + $lane}]\]"
    }
    create_clock -name lane_rx$lane -period 999.7 [get_ports $sources]
}
set_clock_uncertainty -setup 30 [get_clocks lane_rx*]
set_clock_uncertainty -hold 8 [get_clocks lane_rx*]

# The lane clocks and core_clk meet only inside rxb_port, whose own constraints bound the
# Gray pointer crossings. At this level the partition is a timing model, so no crossing
# path is left to constrain here.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is characterized at the typical corner only, so its arcs get twice the
# derate of the standard cells, and its setup and hold times are both made 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Test mode off: the clock muxes at the core root and at every lane root select the
# functional clock, and the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside shift the tester holds scan_clk and the scan inputs low
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# South edge lane inputs, each against its lane index's clock
for {set lane 0} {$lane < 8} {incr lane} {
    set pins {}
    for {set port 0} {$port < 8} {incr port} {
        set index [expr {8 * $port + $lane}]
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend pins "rx_data\[[expr {32 * $index + $bit}]\]"
        }
        lappend pins "rx_valid\[$index\]" "rx_start\[$index\]"
        lappend pins "rx_sync\[[expr {2 * $index}]\]" "rx_sync\[[expr {2 * $index + 1}]\]"
    }
    set outside [at_mean_arrival lane_rx$lane]
    set_input_delay {*}$outside -max 400 [get_ports $pins]
    set_input_delay {*}$outside -min 0 [get_ports $pins]
}

# South edge link outputs
set core_outside [at_mean_arrival core_clk]
set link_ports [get_ports {link_ack[*] link_ack_seq[*] link_retry[*] link_credit[*] link_credit_class[*] link_error[*]}]
set_output_delay {*}$core_outside -max 350 $link_ports
set_output_delay {*}$core_outside -min 0 $link_ports

# North edge streams
#
# The stream budget is meant from the core_clk pin as well. With 450 ps outside, only
# 438.8 ps remain from the pin edge to the port, which the planned 600 ps of insertion
# cannot meet. The stream output registers are therefore clocked early (about 300 ps of
# insertion from the core_clk pin) and every other core flop at most 400 ps. The delays
# below count from the mean register arrival, as sign-off does, so the pin-referenced
# figure is checked by a flat timing script of our own. No external latency is added here
# to cover the difference.
set stream_outputs [get_ports {mem*_valid mem*_data[*] mem*_first mem*_last mem*_host[*] mem*_class[*]}]
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set stream_ready [get_ports {mem*_ready}]
set_input_delay {*}$core_outside -max 450 $stream_ready
set_input_delay {*}$core_outside -min 0 $stream_ready

# Asynchronous inputs
#
# core_rst_n, lane_rst_n and pm_l1 are synchronized where they are used, so only their
# spread to the synchronizers matters. Bound it at 700 ps without clock latency, and drop
# the hold check, which no synchronizer needs.
set async_inputs [get_ports {core_rst_n lane_rst_n[*] pm_l1[*]}]
set_max_delay 700 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Every partition releases its core_rst_n pin through a reset synchronizer of its own, so
# the top's synchronizer output into those pins is an asynchronous crossing as well. It is
# bounded like the reset inputs above rather than timed as a one-cycle path.
set partition_resets [get_pins -of_objects [get_cells -filter "ref_name == rxb_port" *] -filter "name == core_rst_n"]
set_max_delay 700 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets

# Scan outputs carry no functional data, and the shift mode times them against scan_clk.
# Outside scan mode an AND2 with scan_mode in front of each port holds it low (the scan stitch
# adds them), so with scan_mode at 0 above no path reaches them and they take no delay here.
# Before the stitch (synthesis, global placement) they would otherwise carry the west
# partitions' chains across the die as one-cycle paths that no layout can meet.
