# lane_clock_crossing: one lane clock a port, as the top had them (ps, fF)
create_clock -name lane_rx0_0 -period 999.7 [get_ports {lane_clk[0]}]
create_clock -name lane_rx1_0 -period 999.7 [get_ports {lane_clk[1]}]
set_input_delay 100 -clock lane_rx0_0 [get_ports rx_data]
set_output_delay 100 -clock lane_rx1_0 [get_ports rx_out]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
