# rxb_top floorplan

source $::env(FLOW_DIR)/views.tcl
read_verilog $::env(NETLIST)
link_design rxb_top
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Outline
#
# The core holds the eight partitions, the 32 SRAMs and the top's own cells at 52%
# utilization, with a 4:1 aspect ratio. The areas are measured below, from the partition
# abstract and the synthesized netlist, and the outline follows from them. With the routed
# partition's outline of 96.93 x 96.93 um and the top's cells grown as in its first route:
#
#   partitions     8 x 96.93 x 96.93 um                 75,164 um2
#   SRAMs         32 x 8.36 x 33.6 um                    8,989 um2
#   top cells     9,305 um2 synthesized x 1.9           17,680 um2
#   core          101,832 um2 / 0.52                   195,831 um2
#   height        sqrt(195,831 / 4) = 221.3, in rows   221.4 um
#   width         4 x 221.4, on a 0.432 um grid        885.6 um
#
# The row of partitions is 8 x 96.93 + 7 x 6 = 817.4 um wide, which leaves 34 um at each
# end. Upward from the core edge come a 3.24 um band for the port buffers of the south
# pins, the partitions (96.93 um), the queue band (12 um), the SRAMs (33.6 um) and the rest
# for the crossbar and the stream output buffers under the north pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Synthesis gives the top's own cells only. Scan flops, port buffers, the clock tree, hold
# buffers and repair take them to TOP_CELL_GROWTH times that area in the routed layout.
set cell_area [expr {$cell_area * $::env(TOP_CELL_GROWTH)}]
set core_area [expr {($macro_area + $cell_area) / $::env(CORE_UTILIZATION)}]
set core_height [expr {ceil(sqrt($core_area / 4) / 0.27) * 0.27}]
set core_width [expr {ceil(4 * $core_height / 0.432) * 0.432}]
puts [format "outline: macros %.0f um2, cells %.0f um2, core %.1f x %.1f um" \
    $macro_area $cell_area $core_width $core_height]

# The row of partitions with its channels must fit, or the utilization target and the
# aspect ratio cannot both hold.
set port_master [[ord::get_db] findMaster rxb_port]
set row_width [expr {(8 * [$port_master getWidth] / double($dbu)) + 7 * 6.0}]
if {$core_width < $row_width} {
    error [format "core width %.1f um is under the %.1f um that the row of partitions needs" \
        $core_width $row_width]
}

# The core margin is four rows. Pins sit on the die edge, and no ring is needed because
# the mesh comes from above.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macros and pins
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# Scan flops
set ::env(SCAN_SDC_FILE) $::env(SDC_FILE)
source [file join [file dirname $::env(FLOW_DIR)] common scan_swap.tcl]

# Taps, with rows kept 1 um clear of every macro
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 1.0 -halo_width_y 1.0

# Power grid
source $::env(FLOW_DIR)/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_stage 2_floorplan
