# Steps after the die and the pins: scan flops first, then the lane columns that hold them
set ::env(SCAN_SDC_FILE) $::env(PORT_SDC_FILE)
source [file join [file dirname $::env(DESIGN_DIR)] common scan_swap.tcl]
source $::env(DESIGN_DIR)/lane_regions.tcl
