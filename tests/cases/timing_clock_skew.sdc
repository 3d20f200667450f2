# timing_clock_skew: one lane clock (ps, fF)

create_clock -name lane_rx0 -period 999.7 [get_ports {lane_clk[0]}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
