# Partitions along the south edge, SRAM pairs above each one

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# Macros go on a 0.432 um grid in x, which is both a site (0.054) and an M5 track (0.048)
# multiple, so the partitions' lane pins stay on the tracks of the top's own pins.
proc on_grid {value} {
    expr {round($value / 0.432) * 0.432}
}

# Partitions, ordered by the lane clocks they take: port P gets lane_clk[8P] on its lane 0
set port_master [[ord::get_db] findMaster rxb_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set ports {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $port_master} continue
    set net [[$inst findITerm "lane_clk\[0\]"] getNet]
    regexp {\[(\d+)\]} [[lindex [$net getBTerms] 0] getName] -> bit
    dict set ports [expr {$bit / 8}] $inst
}
if {[dict size $ports] != 8} {
    error "expected 8 rxb_port instances, found [dict size $ports]"
}

# Row of partitions, centred, port 0 to the west. A band of rows is left under the row
# for the port buffers of the south pins.
set port_gap 6.0
set south_band 3.24
set row_width [expr {8 * $port_width + 7 * $port_gap}]
set row_left [expr {$core_left + ($core_width - $row_width) / 2}]
set port_bottom [expr {$core_bottom + $south_band}]
dict for {index inst} $ports {
    set x [on_grid [expr {$row_left + $index * ($port_width + $port_gap)}]]
    place_macro -macro_name [$inst getName] -location [list $x $port_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set port_left $index $x
}

# SRAMs, found by master and grouped by host: the first index in an SRAM's
# instance name is its host, and its banks are taken in name order.
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set srams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    regexp {\[(\d+)\\?\]} [$inst getName] -> host
    dict lappend srams $host [$inst getName]
}

# Above each partition: the queue controller band, then two face-to-face pairs. The
# west SRAM of a pair is mirrored (MY) so that both face the 8 um channel between them.
set queue_band 12.0
set pair_channel 8.0

# The SRAM pins are M4 bars on a 0.144 um pitch from the macro's origin, so the row of SRAMs
# starts on a multiple of the M4 track pitch (0.048 um) to keep every pin on a track.
set sram_bottom [expr {round(($port_bottom + $port_height + $queue_band) / 0.048) * 0.048}]
dict for {host names} $srams {
    if {[llength $names] != 4} {
        error "host $host has [llength $names] SRAMs, expected 4"
    }
    set names [lsort -dictionary $names]
    set left [dict get $port_left $host]
    foreach pair {0 1} {
        set centre [expr {$left + (2 * $pair + 1) * $port_width / 4}]
        set west [on_grid [expr {$centre - $pair_channel / 2 - $sram_width}]]
        set east [expr {$west + $sram_width + $pair_channel}]
        place_macro -macro_name [lindex $names [expr {2 * $pair}]] -location [list $west $sram_bottom] -orientation MY
        place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] -location [list $east $sram_bottom] -orientation R0
    }
}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master} {
        $inst setPlacementStatus FIRM
    }
}
