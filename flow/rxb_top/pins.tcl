# Top-level pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# South edge: every link port sits directly under the partition pin it feeds or is fed
# by, on that pin's layer when the layer is vertical.
# Synthesis may put buffers or an inverter pair between a partition output and its port, so an
# output port's driver is followed back through single-input buffers and inverters.
proc partition_pins {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getMaster] eq $::port_master} {
            lappend found $iterm
        } elseif {$depth > 0 && [$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[partition_pins [[$inst findITerm A] getNet] [expr {$depth - 1}]]
        }
    }
    return $found
}

set south_ports {^(rx_data|rx_valid|rx_start|rx_sync|lane_clk|lane_rst_n|pm_l1|link_)}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp $south_ports $name]} continue
    set inner [partition_pins [$bterm getNet] 4]
    if {[llength $inner] != 1} {
        error "$name reaches [llength $inner] partition pins, expected 1"
    }
    set iterm [lindex $inner 0]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer M5
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set pin_layer [$shape getTechLayer]
            if {[$pin_layer getDirection] eq "VERTICAL"} {
                set layer [$pin_layer getName]
            }
        }
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
}

# North edge: core_clk at the centre, the four streams grouped on either side of it
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary

# Each stream has 266 pins, 26 um at the least pin spacing, and takes a 53 um stretch so
# that the output buffers behind them do not crowd. core_clk sits in the 2 um gap between
# streams 1 and 2.
for {set stream 0} {$stream < 4} {incr stream} {
    set begin [expr {$centre + ($stream - 2) * 55.0 + 1.0}]
    set end [expr {$begin + 53.0}]
    set names [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match "mem${stream}_*" $name]} continue
        set name
    }]
    set_io_pin_constraint -pin_names $names -region top:$begin-$end
}

# West edge: reset and test inputs. East edge: scan outputs.
set_io_pin_constraint -pin_names {core_rst_n scan_clk scan_mode scan_en scan_in[*]} -region left:*
set_io_pin_constraint -pin_names {scan_out[*]} -region right:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
