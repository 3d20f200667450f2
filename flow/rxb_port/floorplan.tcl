# Steps after the die and the pins: scan flops first, then the lane columns that hold them
set ::env(SCAN_SDC_FILE) $::env(PORT_SDC_FILE)
source [file join [file dirname $::env(DESIGN_DIR)] common scan_swap.tcl]
source $::env(DESIGN_DIR)/lane_regions.tcl

# Lane clock ports
# Each lane_clk pin drives its lane's root mux straight away, so it gets a buffer of its own
# that the placer keeps near the pin. The tree builder rebuilds every cell on a clock net from
# the pin on, so the buffer is kept by dont_touch.
for {set lane 0} {$lane < 8} {incr lane} {
    set buffer [insert_buffer -net "lane_clk\[$lane\]" -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name lane_clk_buffer_$lane -net_name lane_clk_buffered_$lane]
    set_dont_touch $buffer
}
