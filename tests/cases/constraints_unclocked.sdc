# constraints_unclocked: core_clk only (ps, fF); other_clk has no clock
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_input_delay 100 -clock core_clk [get_ports {data_in[*]}]
set_output_delay 100 -clock core_clk [get_ports {data_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
