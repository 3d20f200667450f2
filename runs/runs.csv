run,date,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,commit or note
port_place_1,2026-12-20,rxb_port,detailed placement,73.9,0,18.5,0.098,not routed,5382,30572 with taps,uncommitted; core 93.96 um square gave 61% utilization
port_place_2,2026-12-20,rxb_port,detailed placement,78.7,0,18.6,not kept,not routed,5373,not kept,uncommitted; core 96.3 um square for 58%
port_place_3,2026-12-20,rxb_port,detailed placement,51.6,0,18.8,0.095,not routed,5398,not kept,uncommitted; lane regions tried, on a newer netlist than run 2
port_place_4,2026-12-20,rxb_port,detailed placement,36.0,0,18.8,0.096,not routed,5414,29884,uncommitted; lane regions adopted; newer RTL (27428 cells in synthesis)
