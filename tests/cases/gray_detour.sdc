# gray_detour: the partition's lane and core clocks (ps, fF)

create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name lane_rx0 -period 999.7 [get_ports {lane_clk[0]}]
set_clock_groups -asynchronous -group core_clk -group lane_rx0

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]
