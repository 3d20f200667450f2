# rxb_port, shift mode of the timing model, read after rxb_port_shift.sdc

# Only the lane trees behind the scan_clk pin are characterized here. The model writer relates
# every arc of a clock to its first source pin, so with scan_clk on core_clk as well, the core
# tree's arcs would go to the scan_clk pin, flat over the core_clk pin's slew. The core tree keeps
# its functional arcs in the merged model, and the top drives scan_clk into core_clk in shift.
set_case_analysis 0 [get_ports core_clk]
