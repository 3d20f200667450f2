# Port partition pins, placed by edge and bus order

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Pins of one bus, bits in ascending order
proc bus_pins {name first last} {
    set pins {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend pins "$name\[$bit\]" }
    return $pins
}

# Spread pins evenly over a stretch of the south or north edge
proc place_row {pins y x_begin x_end} {
    set step [expr {($x_end - $x_begin) / [llength $pins]}]
    set x [expr {$x_begin + $step / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# South edge
# Eight lane columns in lane order from the west, with the lane's clock in the middle of its own
# data pins. Reset, L1 and the link outputs take a band between lanes 3 and 4.
set link_pins [concat lane_rst_n pm_l1 link_ack [bus_pins link_ack_seq 0 7] link_retry link_credit \
    [bus_pins link_credit_class 0 2] link_error]
set link_band [expr {[llength $link_pins] * 0.288}]
set lane_width [expr {($die_width - $link_band) / 8.0}]

set ::lane_columns {}
for {set lane 0} {$lane < 8} {incr lane} {
    set x_begin [expr {$lane * $lane_width + ($lane >= 4 ? $link_band : 0)}]
    set x_end [expr {$x_begin + $lane_width}]
    lappend ::lane_columns [list $x_begin $x_end]
    set data [bus_pins rx_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
    set pins [concat [lrange $data 0 15] "rx_valid\[$lane\]" "rx_start\[$lane\]" "lane_clk\[$lane\]" \
        [bus_pins rx_sync [expr {2 * $lane}] [expr {2 * $lane + 1}]] [lrange $data 16 31]]
    place_row $pins 0 [expr {$x_begin + 0.3}] [expr {$x_end - 0.3}]
}
place_row $link_pins 0 [expr {4 * $lane_width}] [expr {4 * $lane_width + $link_band}]

# North edge
# The queue write bus runs west to east in bit order, under the four SRAMs that take it at the
# top. core_clk sits exactly at the centre, with the control, scan and reset pins around it.
set west_pins [concat cfg_valid [bus_pins cfg_addr 0 8] [bus_pins cfg_data 0 31] [bus_pins q_data 0 127] \
    q_valid [bus_pins q_class 0 2] q_first q_last [bus_pins q_target 0 1] q_flush q_empty \
    deq_valid [bus_pins deq_class 0 2] [bus_pins port_id 0 2]]
set east_pins [concat core_rst_n scan_clk scan_mode scan_en [bus_pins scan_in 0 3] [bus_pins scan_out 0 3] \
    [bus_pins q_data 128 255] cfgo_valid [bus_pins cfgo_addr 0 8] [bus_pins cfgo_data 0 31]]
set centre [expr {$die_width / 2}]
place_row $west_pins $die_height 0.5 [expr {$centre - 0.3}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
place_row $east_pins $die_height [expr {$centre + 0.3}] [expr {$die_width - 0.5}]

# Every port must have been placed by now
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "ports left without a place: [lrange $unplaced 0 9]"
}
