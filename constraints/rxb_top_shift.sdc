# rxb_top, scan shift mode (ps, fF)

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# Shift: every clock root mux selects scan_clk, and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped during shift
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports {lane_clk[*]}]

# The tester holds the lane data low during shift, as the partitions' shift constraints assume
set_case_analysis 0 [get_ports {rx_data[*] rx_valid[*] rx_start[*] rx_sync[*]}]

# A scan flop checks D only while SE is low, a condition of its Liberty checks that the timer does
# not apply. With scan_en held high, D is never captured in shift, so its checks are disabled here
# to keep shift's hold repair off the functional paths, where it cost the functional mode its setup.
set_disable_timing -from CLK -to D [get_lib_cells {*/SDFH*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# The ready inputs reach only the functional D inputs of scan flops and the enables of the
# output buffers' clock gates, and shift ignores both while scan_en is high. The timer does not
# apply the scan flops' conditional checks (D is checked only while SE is low), so with a delay on
# scan_clk these inputs took hold buffers in shift that cost the functional mode its setup
# (route 11). They are held constant here instead, as the lane data is above.
set_case_analysis 0 [get_ports {mem*_ready}]

# The functional outputs are still driven during shift, and are timed on scan_clk with the same
# budget as the chains.
set data_outputs [get_ports {link_* mem*_valid mem*_data[*] mem*_first mem*_last mem*_host[*] mem*_class[*]}]
set_output_delay {*}$scan_outside -max 2000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# Asynchronous inputs
#
# core_rst_n, lane_rst_n and pm_l1 are synchronized where they are used, so only their
# spread to the synchronizers matters. Bound it at 700 ps without clock latency, and drop
# the hold check, which no synchronizer needs.
set async_inputs [get_ports {core_rst_n lane_rst_n[*] pm_l1[*]}]
set_max_delay 700 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
