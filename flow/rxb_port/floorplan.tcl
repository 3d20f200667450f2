# Steps after the die and the pins: scan flops first, then the lane columns that hold them
set ::env(SCAN_SDC_FILE) $::env(PORT_SDC_FILE)
source [file join [file dirname $::env(DESIGN_DIR)] common scan_swap.tcl]
source $::env(DESIGN_DIR)/lane_regions.tcl

# Clock ports
# Each lane_clk pin drives its lane's root mux straight away, and scan_clk drives all eight,
# so each gets a buffer of its own that the placer keeps near the pin. The tree builder
# rebuilds every cell on a clock net from the pin on, so the buffers are kept by dont_touch.
for {set lane 0} {$lane < 8} {incr lane} {
    set buffer [insert_buffer -net "lane_clk\[$lane\]" -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name lane_clk_buffer_$lane -net_name lane_clk_buffered_$lane]
    set_dont_touch $buffer
}

# scan_clk runs from the north edge to all eight lane muxes on the south edge. A BUFx12f brings
# the lane trees 6 ps earlier in shift than the BUFx4 of route 8 (fast corner), which narrows
# their gap to the core tree. The scan input of the lane mux itself takes 68 ps.
set buffer [insert_buffer -net scan_clk -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name scan_clk_buffer \
    -net_name scan_clk_buffered]
set_dont_touch $buffer
