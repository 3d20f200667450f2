name,figure,value
rxb_port,bench_header_burst_cycles,31
rxb_port,bench_latency_cycles,12.6
rxb_port,bench_stream_util_pct,80.4
rxb_port,cell_area_um2,5198.24
rxb_port,core_area_um2,8981.35
rxb_port,die_area_um2,9395.42
rxb_port,excepted_endpoints,6814
rxb_port,exceptions,28
rxb_port,hold_slack_ns,0.004721
rxb_port,max_delays_ns,1.1
rxb_port,period_ns,0.8888
rxb_port,power_mw,21.2566
rxb_port,setup_slack_ns,0.023062
rxb_port,synth_cells,25875
rxb_port,timed_endpoints,31251
rxb_port,wire_length_um,164718
rxb_top,bench_latency_cycles,12.6
rxb_top,bench_stream_util_pct,81
rxb_top,cell_area_um2,15223.2
rxb_top,core_area_um2,197125
rxb_top,die_area_um2,199528
rxb_top,hold_slack_ns,0.015024
rxb_top,period_ns,0.8888
rxb_top,power_mw,482.236
rxb_top,setup_slack_ns,0.035015
rxb_top,wire_length_um,1.51443e+06
