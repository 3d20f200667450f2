# rxb_port, scan shift mode (ps, fF)

# Scan clock
# In shift the top's core root mux drives scan_clk into our core_clk pin, and our own lane root
# muxes select the scan_clk pin, so one clock of 10 ns stands on both ports.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift
# scan_mode turns every lane root to scan_clk, forces the clock gates open and holds the reset
# synchronizers released. scan_en makes every scan flop take its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The lane clocks are stopped during shift, and the lane root muxes ignore them
set_case_analysis 0 [get_ports lane_clk*]

# The tester holds the lane data low during shift. Timed, rx_* would reach the lane input
# registers (under the short lane trees) ahead of the core-tree mean and ask for about 1,400
# hold buffers on D pins that the scan mux ignores in this mode.
set_case_analysis 0 [get_ports rx_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_load 6.0 [get_ports q_data*]

source /opt/signoff/sdc.tcl

# Ports against scan_clk
# A fifth of the period outside on every port that shifts or follows a flop. lane_clk carries no
# clock in this mode.
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* q_empty deq_valid deq_class* cfg_valid cfg_addr* cfg_data* port_id*}]
set_input_delay {*}$scan_outside -max 2000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Crossings between the lane trees and the core tree
# In shift the lane trees take scan_clk from its own pin and the core tree from core_clk, which
# the top drives from its core tree, so their edges arrive apart (about 600 ps at the top). The
# paths that cross between them in functional mode (the Gray pointers, the buffer entries and
# the lane reset release) end on D pins. The scan flop selects SI while SE is 1, so no value on
# these D pins is captured in shift, and they take no hold check here. Their setup keeps the
# shift period. The shift simulation (tests/scan) loads every chain with these D pins left to
# follow the functional logic.
set write_pointers [get_cells -hierarchical *.u_eb.wr_ptr_gray*]
set write_pointer_sync [get_cells -hierarchical *.u_eb.u_wr_ptr_sync.stage_first*]
set_false_path -hold -from $write_pointers -to $write_pointer_sync
set read_pointers [get_cells -hierarchical *.u_eb.rd_ptr_gray*]
set read_pointer_sync [get_cells -hierarchical *.u_eb.u_rd_ptr_sync.stage_first*]
set_false_path -hold -from $read_pointers -to $read_pointer_sync
set buffer_entries [get_cells -hierarchical *.u_eb.entry*]
set deskew_entries [get_cells -hierarchical u_deskew.g_lane*.fifo*]
set_false_path -hold -from $buffer_entries -to $deskew_entries
set lane_released [get_cells -hierarchical *u_lane_reset_sync.stage_second*]
set lane_released_sync [get_cells -hierarchical u_lane_released_sync.stage_first*]
set_false_path -hold -from $lane_released -to $lane_released_sync

# Asynchronous inputs
# scan_mode holds every reset synchronizer released, so core_rst_n reaches no register here.
# lane_rst_n and pm_l1 still reach the first stages of their synchronizers and keep the bound of
# the functional mode. The input delay only makes those stages count as timed.
set async_inputs [get_ports {lane_rst_n pm_l1}]
set_input_delay {*}$scan_outside 0 $async_inputs

# Their spread to the synchronizers keeps the 700 ps bound, and no synchronizer needs hold
set_max_delay 700 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
