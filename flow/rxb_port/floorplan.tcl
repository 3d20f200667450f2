# Steps after the die and the pins: scan flops first, then the lane columns that hold them
source $::env(DESIGN_DIR)/scan_swap.tcl
source $::env(DESIGN_DIR)/lane_regions.tcl
