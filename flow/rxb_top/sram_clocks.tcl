# SRAM clock pins: taken off the tree and hung back on it at a chosen arrival

# The tree builder treats the SRAMs' clock pins as early sinks and clocked them 440 ps before
# the registers around them, which the write side's setup can't afford. So their pins are
# disconnected before the tree is built (sram_clocks_detach) and hung afterwards on an ungated
# trunk buffer, through repeaters and a buffer of their own for each face-to-face pair
# (sram_clocks_attach). The tap is the one whose arrival, plus about 35 ps for each repeater and
# the pair buffer, lands nearest the mean register arrival plus the given offset. Route 9 took
# the nearest trunk buffer leading the mean by 120 to 200 ps and left the repeaters out of the
# sum: the end hosts' SRAMs then came 110 to 120 ps after the mean, which cost their read data
# that much, and the fast corner's hold at their inputs took about 9,500 hold cells.
proc sram_clocks_detach {} {
    set block [ord::get_db_block]
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
            continue
        }
        foreach name {wclk rclk} {
            set iterm [$inst findITerm $name]
            lappend ::sram_clock_pins [list $inst $name [$iterm getNet]]
            $iterm disconnect
        }
    }
    puts "sram_clocks: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
}

# Upstream of a net, through clock buffers only, to the root net; 0 where a gate, an inverter
# or any other cell stands on the way
proc sram_clocks_ungated {net root} {
    while {$net ne $root} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc sram_clocks_attach {offset} {
    set block [ord::get_db_block]
    set root [lindex [lindex $::sram_clock_pins 0] 2]
    set step [expr {80 * [$block getDbUnitsPerMicron]}]

    # Mean register arrival of the top's own flops
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![string match *icg* [get_full_name $pin]]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    set target [expr {$mean + $offset}]

    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        if {$arrival eq "" || $arrival > $target - 35} {
            continue
        }
        if {[sram_clocks_ungated [[$inst findITerm A] getNet] $root]} {
            lassign [$inst getLocation] x y
            lappend taps [list $x $y [[$inst findITerm Y] getNet] $arrival]
        }
    }
    if {[llength $taps] == 0} {
        error [format "sram_clocks: no ungated trunk buffer ahead of %.0f ps" $target]
    }

    # One buffer for each face-to-face pair of SRAMs, between the two, on the tap that lands nearest
    set pairs {}
    foreach entry $::sram_clock_pins {
        set inst [lindex $entry 0]
        regexp {g_host\\?\[([0-9]+)\\?\]\.u_queue\.g_ram\\?\[([0-9]+)\\?\]} [$inst getName] -> host ram
        dict lappend pairs "${host}_[expr {$ram / 2}]" $entry
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set predicted {}
    dict for {pair entries} $pairs {
        set xs {}
        set ys {}
        foreach entry $entries {
            set box [[lindex $entry 0] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        set best {}
        set best_error 1e18
        foreach tap $taps {
            set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
            # Repeaters at most 80 um apart, the first beside the tap. On a bare wire the end
            # host's pair buffers saw 348 ps of slew against the limit of 320 (top route 7), and
            # a tap that drove the wire itself was slowed by it: on top route 25 the few
            # registers behind such trunk buffers came 60 to 90 ps after the mean.
            set repeaters [expr {max(1, int(ceil(double($distance) / $step)))}]
            set arrival [expr {[lindex $tap 3] + 35 * ($repeaters + 1)}]
            if {abs($arrival - $target) < $best_error} {
                set best [concat $tap $repeaters]
                set best_error [expr {abs($arrival - $target)}]
                set best_arrival $arrival
            }
        }
        lassign $best tap_x tap_y driver tap_arrival repeaters
        for {set index 1} {$index <= $repeaters} {incr index} {
            set repeater [odb::dbInst_create $block $master sram_clock_repeater_${pair}_$index]
            set fraction [expr {double($index - 1) / $repeaters}]
            $repeater setLocation [expr {round($tap_x + ($x - $tap_x) * $fraction)}] \
                [expr {round($tap_y + ($y - $tap_y) * $fraction)}]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $driver
            set driver [odb::dbNet_create $block sram_clock_${pair}_$index]
            $driver setSigType CLOCK
            [$repeater findITerm Y] connect $driver
        }
        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$pair]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block sram_clock_$pair]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $net
        foreach entry $entries {
            [[lindex $entry 0] findITerm [lindex $entry 1]] connect $net
        }
        lappend predicted [format %.0f $best_arrival]
    }
    global_connect
    puts [format "sram_clocks: %d pins on %d pair buffers, aimed at %.0f ps (mean register arrival %.0f ps), predicted %s" \
        [llength $::sram_clock_pins] [dict size $pairs] $target $mean $predicted]
}

# Partition clock pins: the same, on repeater chains of their own
# Left on the tree, the partitions' pins became leaves of the register tree at about 480 ps,
# and with their own trees of about 210 ps their flops sat 100 to 190 ps after the top's. Each
# pin now hangs on a chain of BUFx12f repeaters, at most 80 um apart, from an ungated trunk
# buffer. The tap is the one whose arrival, plus about 35 ps a repeater, lands nearest the
# mean register arrival less the partition's own insertion. A single buffer on a far tap left
# the end partitions' pins at 550 ps behind an unbuffered wire.
proc partition_clocks_detach {} {
    set block [ord::get_db_block]
    set ::partition_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rxb_port"} {
            continue
        }
        set iterm [$inst findITerm core_clk]
        lappend ::partition_clock_pins [list $inst [$iterm getNet]]
        $iterm disconnect
    }
    puts "partition_clocks: [llength $::partition_clock_pins] partition clock pins taken off the tree"
}

proc partition_clocks_attach {insertion} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [lindex [lindex $::partition_clock_pins 0] 1]
    set step [expr {80 * $dbu}]

    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![string match *icg* [get_full_name $pin]]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    set target [expr {$mean - $insertion}]

    set taps {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        if {$arrival eq "" || $arrival > $target - 35} {
            continue
        }
        if {[sram_clocks_ungated [[$inst findITerm A] getNet] $root]} {
            lassign [$inst getLocation] x y
            lappend taps [list $x $y [[$inst findITerm Y] getNet] $arrival]
        }
    }
    if {[llength $taps] == 0} {
        error [format "partition_clocks: no ungated trunk buffer ahead of %.0f ps" $target]
    }

    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set port 0
    set predicted {}
    foreach entry $::partition_clock_pins {
        set inst [lindex $entry 0]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMax]
        set best {}
        set best_error 1e18
        foreach tap $taps {
            set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
            set repeaters [expr {max(1, int(ceil(double($distance) / $step)))}]
            set arrival [expr {[lindex $tap 3] + 35 * $repeaters}]
            if {abs($arrival - $target) < $best_error} {
                set best [concat $tap $repeaters]
                set best_error [expr {abs($arrival - $target)}]
                set best_arrival $arrival
            }
        }
        lassign $best tap_x tap_y driver_net tap_arrival repeaters
        set net $driver_net
        for {set index 1} {$index <= $repeaters} {incr index} {
            set buffer [odb::dbInst_create $block $master partition_clock_buffer_${port}_$index]
            set fraction [expr {double($index - 1) / $repeaters}]
            $buffer setLocation [expr {round($tap_x + ($x - $tap_x) * $fraction)}] \
                [expr {round($tap_y + ($y - $tap_y) * $fraction)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block partition_clock_${port}_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
        }
        [$inst findITerm core_clk] connect $net
        lappend predicted [format %.0f $best_arrival]
        incr port
    }
    global_connect
    puts [format "partition_clocks: %d pins on repeater chains, aimed at %.0f ps (mean register arrival %.0f ps), predicted %s" \
        $port $target $mean $predicted]
}

# scan_clk: the shift clock reaches the root clock mux and the eight partitions' scan_clk pins.
# Left on the port buffer alone, its net crossed 800 um: in shift the mux took 1.1 to 1.6 ns, and
# the spread between its early and late delay cost 23,920 hold buffers (top route 4). Each pin
# now hangs on a chain of BUFx12f repeaters from the port buffer, evenly spaced at most 80 um
# apart. The chains are dont_touch, since the functional mode sees them as plain nets.
proc scan_clock_chains {} {
    set block [ord::get_db_block]
    set step [expr {80 * [$block getDbUnitsPerMicron]}]
    set port_net [[$block findBTerm scan_clk] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "scan_clock_chains: the scan_clk port has [llength $loads] loads, not its port buffer alone"
    }
    set port_buffer [[lindex $loads 0] getInst]
    set root [[$port_buffer findITerm Y] getNet]
    lassign [$port_buffer getLocation] start_x start_y
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }

    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set chain 0
    set lengths {}
    set kept {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        if {!$found} {
            error "scan_clock_chains: no location for [[$sink getInst] getName]/[[$sink getMTerm] getName]"
        }
        set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
        set repeaters [expr {max(1, int(ceil(double($distance) / $step)))}]
        $sink disconnect
        set net $root
        for {set index 1} {$index <= $repeaters} {incr index} {
            set buffer [odb::dbInst_create $block $master scan_clock_buffer_${chain}_$index]
            set fraction [expr {double($index) / ($repeaters + 1)}]
            $buffer setLocation [expr {round($start_x + ($x - $start_x) * $fraction)}] \
                [expr {round($start_y + ($y - $start_y) * $fraction)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block scan_clock_${chain}_$index]
            [$buffer findITerm Y] connect $net
            lappend kept $buffer $net
        }
        $sink connect $net
        lappend lengths $repeaters
        incr chain
    }
    global_connect
    foreach object [concat $kept $root] {
        $object setDoNotTouch 1
    }
    puts "scan_clock_chains: $chain scan_clk pins on chains of $lengths repeaters"
}
