# rxb_top global placement

source $::env(FLOW_DIR)/views.tcl
read_stage $::env(RESULTS_DIR)/2_floorplan.odb

# Read registers at the SRAM pins, held through global placement
set read_registers {}
if {$::env(READ_REGISTERS) ne ""} {
    source $::env(FLOW_DIR)/read_registers.tcl
    set read_registers [read_registers_place $::env(READ_REGISTERS) $::env(READ_REGISTER_FRACTION)]
}

# The partitions and SRAMs are fixed since the floorplan, so only the top's cells move
global_placement -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES) -pad_right $::env(CELL_PAD_IN_SITES)

# The legalizer takes the read registers from here
foreach inst $read_registers {
    $inst setPlacementStatus PLACED
}

# Scan chains of the top's own flops, by location; the partitions' chains pass through. Every
# scan_out is gated by scan_mode, since the chains of the west partitions end about 850 um from
# the east-edge pins, beyond the crossings' 700 ps bound in the functional mode.
set ::scan_out_gate 1
file mkdir [file dirname $::env(SCAN_CHAIN_REPORT)]
source [file join [file dirname $::env(FLOW_DIR)] common scan_stitch.tcl]

write_stage 3_1_global_place
