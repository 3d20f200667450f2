# Root clock mux: an AO22 between the core_clk pin and the partitions
#
# The mux that selects core_clk or scan_clk comes out of synthesis as one OA222 cell in consensus
# form, (!s + scan)(s + core)(scan + core), which the placer put at the die's centre, 122 um below
# the core_clk pin. The tree builder then gave the pin's net a tree of its own (a BUFx24 68 ps from
# the pin, then two levels of BUFx4 for the mux's two core_clk inputs), and the mux drove the main
# tree's root at 183 ps, so every register of both levels came 183 ps after the pin before the
# main tree began (top route 9). Moved beside the pin, the OA222 still took 56 ps, behind a BUFx24
# and a level of BUFx12f for its two core_clk inputs.
#
# The OA222 is therefore replaced by the same function as an AO22, s.scan + !s.core, with one
# core_clk input, so that the pin's net needs a single buffer. The select is static in both
# modes, so the consensus term, which only keeps the output steady while the select changes, is
# not needed. A BUFx24 of our own after the mux did not help: the tree builder put a root buffer
# of its own in front of it and moved it 60 um away.
proc clock_root_place {} {
    set block [ord::get_db_block]
    set port [$block findBTerm core_clk]
    set core [$port getNet]
    set loads {}
    foreach iterm [$core getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
        error "clock_root: the core_clk pin reaches [llength $loads] cells ($loads), not the root clock mux alone"
    }
    set old [$block findInst [lindex $loads 0]]
    if {![string match OA222x* [[$old getMaster] getName]]} {
        error "clock_root: the root clock mux [$old getName] is a [[$old getMaster] getName], not the OA222 of synthesis"
    }
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
        set net($pin) [[$old findITerm $pin] getNet]
    }

    # Check the consensus form before taking it apart: B2 and C2 on core_clk, A2 and C1 on one
    # net (scan), and A1 an inverter of B1's net (the select)
    set inverter NULL
    foreach iterm [$net(A1) getITerms] {
        if {[$iterm isOutputSignal]} {
            set inverter [$iterm getInst]
        }
    }
    if {$net(B2) ne $core || $net(C2) ne $core || $net(A2) ne $net(C1) || $inverter eq "NULL"
        || ![string match INV* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $net(B1)} {
        error "clock_root: [$old getName] is not (!s + scan)(s + core)(scan + core) with s = B1 and !s = A1"
    }

    # Below the pin, 12 um above the partitions' clock pins, so that the chains to the end
    # partitions need five repeaters each; detailed placement legalizes it, and clock_root_fix
    # then holds it there, since the tree builder moved it 80 um otherwise
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rxb_port"} {
            lassign [[$inst findITerm core_clk] getAvgXY] found pin_x pin_y
            set y [expr {max($y, $pin_y + 12 * [$block getDbUnitsPerMicron])}]
        }
    }

    set name [$old getName]
    odb::dbInst_destroy $old
    set mux [odb::dbInst_create $block [[ord::get_db] findMaster AO22x2_ASAP7_75t_L] $name]
    [$mux findITerm A1] connect $net(B1)
    [$mux findITerm A2] connect $net(A2)
    [$mux findITerm B1] connect $net(A1)
    [$mux findITerm B2] connect $core
    [$mux findITerm Y] connect $net(Y)
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED
    set ::clock_root_mux $mux
    global_connect
    puts [format "clock_root: %s is now an AO22 (s.scan + !s.core) at %.1f %.1f" $name \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# After legalizing: the tree builder may not move the mux
proc clock_root_fix {} {
    $::clock_root_mux setPlacementStatus FIRM
    lassign [$::clock_root_mux getLocation] x y
    puts "clock_root: [$::clock_root_mux getName] held at $x $y"
}

# The end partitions set the tree's latest registers: their pins lie up to 500 um from the root
# mux, so their repeater chains and their own trees put their flops about 110 ps after the top's
# mean register arrival even on the root's own net. A top tree that runs earlier than that only
# widens the skew. So once the tree is built, repeaters go in front of its root buffer until the
# top's mean register arrival stands 60 ps before the end partitions' earliest possible arrival:
# the root, 35 ps for the partitions' root buffer, 40 ps for each chain repeater at most 80 um
# apart (as measured on the chains of top route 10), and the partitions' own insertion. The top's
# own registers spread from about 20 ps before their mean to 55 ps after it (top route 9), and
# the tree's later steps add about 10 ps, so the end partitions then sit near the top's latest
# registers. The partition chains hang on the root net, ahead of these repeaters.
proc clock_root_delay {insertion} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mux $::clock_root_mux
    set root [[$mux findITerm Y] getNet]
    set root_arrival [get_property [get_pins [$mux getName]/Y] arrival_max_rise]
    lassign [$mux getLocation] mux_x mux_y

    set latest 0
    foreach entry $::partition_clock_pins {
        lassign [[[lindex $entry 0] findITerm core_clk] getAvgXY] found x y
        if {!$found} {
            error "clock_root: no location for [[lindex $entry 0] getName]/core_clk"
        }
        set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
        set repeaters [expr {max(1, int(ceil(double($distance) / (80 * $dbu))))}]
        set latest [expr {max($latest, $root_arrival + 35 + 40 * $repeaters + $insertion)}]
    }
    set goal [expr {$latest - 60}]

    # The tree's root buffers: every load of the root net
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set added 0
    set kept {}
    set mean [clock_root_mean]
    set start $mean
    while {$mean < $goal - 9 && $added < 12} {
        incr added
        set buffer [odb::dbInst_create $block $master clock_root_delay_$added]
        $buffer setLocation [expr {$mux_x + $added * 2 * $dbu}] $mux_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_root_delay_$added]
        $net setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        set loads [list [$buffer findITerm A]]
        lappend kept $buffer $net
        set mean [clock_root_mean]
    }
    global_connect
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts [format "clock_root: %d repeaters before the tree's root, mean register arrival %.0f -> %.0f ps, aimed at %.0f ps (end partitions from %.0f ps)" \
        $added $start $mean $goal $latest]
}

proc clock_root_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![string match *icg* [get_full_name $pin]]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}
