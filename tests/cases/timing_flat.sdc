# timing_flat: one core clock on both levels (ps, fF)

create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_input_delay -clock core_clk -max 200 [get_ports data_in]
set_input_delay -clock core_clk -min 0 [get_ports data_in]
set_output_delay -clock core_clk -max 200 [get_ports data_out]
set_output_delay -clock core_clk -min 0 [get_ports data_out]
