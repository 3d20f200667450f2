# Scan chains: stitched by location within each clock tree after global placement

# The flow sources its hooks inside a proc, so the script runs again at global level, where its
# procs share their variables
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

# With SCAN_CHECK_ONLY=1 nothing is stitched, and the chains already in the database are walked,
# checked and reported, for instance after repair or the clock tree.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(SCAN_CHAIN_REPORT)] || $::env(SCAN_CHAIN_REPORT) eq ""} {
    error "scan_stitch: SCAN_CHAIN_REPORT names no report file"
}
set check_only [expr {[info exists ::env(SCAN_CHECK_ONLY)] && $::env(SCAN_CHECK_ONLY)}]

set lockup_cell DLLx1
set port_buffer_cell BUFx2

# Scan outputs gated by scan_mode, where the caller sets ::scan_out_gate (the top): outside scan
# mode each scan_out is held low by an AND2 with scan_mode in front of its port, so that no
# functional path runs to it. The top's chains end across the die from the east-edge pins,
# further than a functional path may reach within the crossings' bound.
set scan_out_gate [expr {[info exists ::scan_out_gate] && $::scan_out_gate}]
set gate_cell AND2x2_ASAP7_75t_R
unset -nocomplain scan_x scan_y scan_tree first_stage second_stage paired visited

# Cell kinds, told by their pins
# Any cell on a clock path that is neither a buffer, an inverter nor a clock gate is taken as the
# clock mux at a tree's root. Inverters are told from buffers by name, since the database holds
# no cell functions.
set scan_kinds [dict create]
proc scan_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::scan_kinds $name]} {
        return [dict get $::scan_kinds $name]
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    if {[$master isBlock]} {
        set kind block
    } elseif {"SI" in $inputs && "SE" in $inputs} {
        set kind scan_flop
    } elseif {"CLK" in $inputs && "GCLK" in $outputs} {
        set kind clock_gate
    } elseif {[$master isSequential]} {
        set kind sequential
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set kind [expr {[regexp {^(CK)?INV} $name] ? "inverter" : "buffer"}]
    } elseif {[llength $inputs] == 0 && [llength $outputs] == 1} {
        set kind tie
    } else {
        set kind logic
    }
    dict set ::scan_kinds $name $kind
    return $kind
}

proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [list pin $iterm] }
    }
    return {}
}

proc scan_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    error "scan_stitch: [$inst getName] has no [string tolower $direction]"
}

# Port behind buffers and inverters, or nothing
proc scan_source_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        lassign [scan_driver $net] kind term
        if {$kind eq "port"} { return [$term getName] }
        if {$kind ne "pin" || [scan_kind [$term getInst]] ni {buffer inverter}} { return "" }
        set net [[scan_pin [$term getInst] INPUT] getNet]
    }
    return ""
}

# The data input of a scan_out gate: an AND2 whose other input comes from scan_mode
proc scan_out_gate_input {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^AND2x[0-9]+_ASAP7} [[$inst getMaster] getName]]} { return 0 }
    foreach other [$inst getITerms] {
        if {$other eq $iterm || [$other getIoType] ne "INPUT" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$other getNet] eq "NULL" || [scan_source_port [$other getNet]] ne "scan_mode"} { return 0 }
    }
    return 1
}

# An AND2 with scan_mode at (x, y), whose input is net; returns the gate
proc scan_out_gate_new {name net x y} {
    set master [$::db findMaster $::gate_cell]
    if {$master eq "NULL"} { error "scan_stitch: no cell $::gate_cell" }
    if {[$::block findInst $name] ne "NULL"} { error "scan_stitch: $name exists already, so the chains were stitched before" }
    set mode [$::block findBTerm scan_mode]
    if {$mode eq "NULL" || [$mode getNet] eq "NULL"} { error "scan_stitch: no scan_mode net for the scan_out gates" }
    set gate [odb::dbInst_create $::block $master $name]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [$mode getNet]
    return $gate
}

# Loads reached from a net through buffers, inverters and scan_out gates: {iterm inversions} and
# {bterm inversions}
proc scan_loads {net} {
    set loads {}
    set front [list [list $net 0]]
    for {set depth 0} {[llength $front] && $depth < 1024} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list $bterm $inversions] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} { continue }
                set inst [$iterm getInst]
                set kind [scan_kind $inst]
                if {$kind in {buffer inverter} || [scan_out_gate_input $iterm]} {
                    set output [[scan_pin $inst OUTPUT] getNet]
                    if {$output ne "NULL"} {
                        lappend next [list $output [expr {$inversions + ($kind eq "inverter")}]]
                    }
                } else {
                    lappend loads [list $iterm $inversions]
                }
            }
        }
        set front $next
    }
    return $loads
}

# Clock tree of a net: {root label}
# The trace runs back through buffers, inverters and clock gates. A tree ends at a port or at a
# clock mux, which is named after the functional clock port among its inputs.
set scan_roots [dict create]
proc scan_clock_tree {net} {
    set name [$net getName]
    if {[dict exists $::scan_roots $name]} {
        return [dict get $::scan_roots $name]
    }
    lassign [scan_driver $net] kind term
    if {$kind eq "port"} {
        set tree [list "port [$term getName]" [$term getName]]
    } elseif {$kind eq "pin"} {
        set inst [$term getInst]
        switch [scan_kind $inst] {
            buffer - inverter { set tree [scan_clock_tree [[scan_pin $inst INPUT] getNet]] }
            clock_gate { set tree [scan_clock_tree [[$inst findITerm CLK] getNet]] }
            default {
                set ports {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} { continue }
                    set port [scan_source_port [$iterm getNet]]
                    if {$port ne "" && ![string match scan_* $port] && $port ni $ports} {
                        lappend ports $port
                    }
                }
                set label [expr {[llength $ports] ? [join $ports +] : "mux [$inst getName]"}]
                set tree [list "net $name" $label]
            }
        }
    } else {
        error "scan_stitch: clock net $name has no driver"
    }
    dict set ::scan_roots $name $tree
    return $tree
}

# Scan flops and their trees
set flops {}
set trees [dict create]
set tree_labels [dict create]
set flop_by_base [dict create]
foreach inst [$block getInsts] {
    if {[scan_kind $inst] ne "scan_flop"} { continue }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
    lassign [scan_clock_tree $clock] root label
    set box [$inst getBBox]
    set scan_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
    set scan_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
    set scan_tree($inst) $root
    dict lappend trees $root $inst
    dict set tree_labels $root $label
    dict set flop_by_base [regsub {\$_\w+$} [$inst getName] ""] $inst
    lappend flops $inst
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops on [dict size $trees] clock trees"

# Synchronizer stages
# A first stage is a stage_first register inside a synchronizer instance, and its second stage
# is the stage_second register of the same bit. The lane input register in_sync holds the sync
# header on the lane's own clock and is no synchronizer.
set pairs 0
set unpaired {}
foreach inst $flops {
    set base [regsub {\$_\w+$} [$inst getName] ""]
    if {![regexp {sync[^.]*\.stage_first} $base]} { continue }
    set first_stage($inst) 1
    set second_base [regsub {\.stage_first} $base .stage_second]
    if {[dict exists $flop_by_base $second_base]} {
        set second [dict get $flop_by_base $second_base]
        if {$scan_tree($second) eq $scan_tree($inst)} {
            set second_stage($inst) $second
            set paired($second) 1
            incr pairs
            continue
        }
    }
    lappend unpaired [$inst getName]
}
puts "scan_stitch: [array size first_stage] synchronizer first stages, $pairs with their second stage on the same tree"

# Chains
# A scan_in bit whose loads include a partition pin passes through that partition. Every other
# bit heads one of this level's own chains, which ends on the scan_out bit of the same index.
set chain_ports {}
set passing {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} { continue }
    set partition_pin ""
    if {[$bterm getNet] ne "NULL"} {
        foreach load [scan_loads [$bterm getNet]] {
            lassign $load term inversions
            if {[string match *dbITerm $term] && [scan_kind [$term getInst]] eq "block"} {
                set partition_pin $term
                set partition_inversions $inversions
            }
        }
    }
    if {$partition_pin eq ""} {
        lappend chain_ports $bit
    } else {
        lappend passing [list $bit $partition_pin $partition_inversions]
    }
}
set chain_ports [lsort -integer $chain_ports]
set passing [lsort -integer -index 0 $passing]
set chains [llength $chain_ports]
if {$chains == 0} { error "scan_stitch: no scan_in bit is free for this level's own chains" }
foreach bit $chain_ports {
    if {[$block findBTerm "scan_out\[$bit\]"] eq "NULL"} { error "scan_stitch: scan_in\[$bit\] has no scan_out\[$bit\]" }
}
if {$flop_count < $chains} { error "scan_stitch: $flop_count scan flops for $chains chains" }
puts "scan_stitch: $chains chains of this level's own, [llength $passing] through partitions"

proc scan_distance {a b} {
    expr {abs($::scan_x($a) - $::scan_x($b)) + abs($::scan_y($a) - $::scan_y($b))}
}

# Tree order
# Trees small enough for one chain come first, from the west, so the lane trees of a partition
# run in a row. Larger trees follow, lowest first.
set tree_order {}
dict for {root members} $trees {
    set x 0
    set y 0
    foreach inst $members {
        incr x $scan_x($inst)
        incr y $scan_y($inst)
    }
    set count [llength $members]
    set large [expr {$count > $flop_count / $chains}]
    lappend tree_order [list $large [expr {$large ? $y / $count : $x / $count}] $root]
}
set tree_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $tree_order]] {lindex $entry 2}]

# Sweep of a group of flops in columns, up one and down the next
# The columns are about as wide as the mean spacing of the flops times the square root of two.
proc scan_sweep {members east_first north_first} {
    set x_min [set x_max $::scan_x([lindex $members 0])]
    set y_min [set y_max $::scan_y([lindex $members 0])]
    foreach inst $members {
        set x_min [expr {min($x_min, $::scan_x($inst))}]
        set x_max [expr {max($x_max, $::scan_x($inst))}]
        set y_min [expr {min($y_min, $::scan_y($inst))}]
        set y_max [expr {max($y_max, $::scan_y($inst))}]
    }
    set area [expr {max(double($x_max - $x_min) * ($y_max - $y_min), 1.0)}]
    set width [expr {max(sqrt(2.0 * $area / [llength $members]), 0.5 * $::dbu)}]
    set keys {}
    foreach inst $members {
        set x [expr {$east_first ? $x_max - $::scan_x($inst) : $::scan_x($inst) - $x_min}]
        set column [expr {int($x / $width)}]
        set y [expr {$north_first ? -$::scan_y($inst) : $::scan_y($inst)}]
        if {$column % 2} { set y [expr {-$y}] }
        lappend keys [list $column $y $inst]
    }
    return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {lindex $key 2}]
}

proc scan_flavour {inst} {
    if {![regexp {(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
        error "scan_stitch: no cell flavour in [[$inst getMaster] getName]"
    }
    return $flavour
}

proc scan_new_cell {cell flop name} {
    set master [$::db findMaster $cell[scan_flavour $flop]]
    if {$master eq "NULL"} { error "scan_stitch: no cell $cell[scan_flavour $flop]" }
    if {[$::block findInst $name] ne "NULL"} { error "scan_stitch: $name exists already, so the chains were stitched before" }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [$flop getOrient]
    $inst setLocation {*}[$flop getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# Chain end: the scan_out bit loses its tie
# Walking back from the port through buffers to the tie cell, the buffer input next to the tie
# takes the chain. A port tied directly gets a net and a buffer of its own.
proc scan_drive_port {bit net flop} {
    set bterm [$::block findBTerm "scan_out\[$bit\]"]
    set sink $bterm
    set current [$bterm getNet]
    if {$current eq "NULL"} { error "scan_stitch: scan_out\[$bit\] is not tied off" }
    while 1 {
        lassign [scan_driver $current] kind term
        if {$kind ne "pin"} { error "scan_stitch: scan_out\[$bit\] is not tied off" }
        set inst [$term getInst]
        set kind [scan_kind $inst]
        if {$kind eq "tie"} { break }
        if {$kind ne "buffer"} { error "scan_stitch: scan_out\[$bit\] is driven by [$inst getName], not by a tie" }
        set sink [scan_pin $inst INPUT]
        set current [$sink getNet]
    }
    set tie $inst
    if {$sink eq $bterm} {
        $bterm disconnect
        if {[$current getName] eq [$bterm getName]} {
            $current rename "[$bterm getName]_tie"
        }
        set port_net [odb::dbNet_create $::block [$bterm getName]]
        if {$port_net eq "NULL"} { error "scan_stitch: a net named [$bterm getName] is in the way" }
        $bterm connect $port_net
        if {$::scan_out_gate} {
            lassign [$flop getLocation] x y
            set gate [scan_out_gate_new "scan_out_gate_$bit" $net $x $y]
            [$gate findITerm Y] connect $port_net
        } else {
            set buffer [scan_new_cell $::port_buffer_cell $flop "scan_out_buffer_$bit"]
            [scan_pin $buffer INPUT] connect $net
            [scan_pin $buffer OUTPUT] connect $port_net
        }
    } else {
        $sink disconnect
        if {$::scan_out_gate} {
            lassign [$flop getLocation] x y
            set gate [scan_out_gate_new "scan_out_gate_$bit" $net $x $y]
            set gated [odb::dbNet_create $::block "scan_out_gated_$bit"]
            [$gate findITerm Y] connect $gated
            $sink connect $gated
        } else {
            $sink connect $net
        }
    }
    if {[$current getBTermCount] == 0 && [$current getITermCount] == 1} {
        odb::dbNet_destroy $current
        odb::dbInst_destroy $tie
    }
}

if {!$check_only} {
    set sizes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend sizes [expr {$flop_count / $chains + ($chain < $flop_count % $chains)}]
    }

    # Flop order
    # The small trees are shared out whole, from the west, so that each chain takes about the
    # same number of their flops. Each chain then runs through its small trees and ends on a
    # horizontal stripe of the large trees, lowest stripe first, so that no chain ends on a lane
    # tree, whose scan_out the top can't time in shift. A chain's first group is swept from the
    # south-west corner, every later one from the corner nearest the flop before it. A first
    # stage takes its second stage along.
    set small_trees {}
    set large_flops {}
    foreach root $tree_order {
        set members [dict get $trees $root]
        if {[llength $members] > $flop_count / $chains} {
            set members [lsort -integer -index 0 [lmap inst $members {list $scan_y($inst) $inst}]]
            lappend large_flops {*}[lmap entry $members {lindex $entry 1}]
        } else {
            lappend small_trees $root
        }
    }
    if {![llength $large_flops]} { error "scan_stitch: no clock tree is large enough to end the chains on" }
    set small_total 0
    foreach root $small_trees {
        incr small_total [llength [dict get $trees $root]]
    }

    set groups [lrepeat $chains {}]
    set small_counts [lrepeat $chains 0]
    set chain 0
    foreach root $small_trees {
        if {[lindex $small_counts $chain] * $chains >= $small_total && $chain < $chains - 1} {
            incr chain
        }
        set members [dict get $trees $root]
        lset groups $chain [concat [lindex $groups $chain] [list $members]]
        lset small_counts $chain [expr {[lindex $small_counts $chain] + [llength $members]}]
    }
    set taken 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set share [expr {[lindex $sizes $chain] - [lindex $small_counts $chain]}]
        if {$share < 1} { error "scan_stitch: chain $chain has no room left for flops of a large tree" }
        if {$chain == $chains - 1} {
            set share [expr {[llength $large_flops] - $taken}]
        }
        set stripe [lrange $large_flops $taken [expr {$taken + $share - 1}]]
        lset groups $chain [concat [lindex $groups $chain] [list $stripe]]
        incr taken $share
    }

    set chain_orders {}
    foreach chain_groups $groups {
        set swept {}
        set previous ""
        foreach members $chain_groups {
            if {$previous eq ""} {
                set sweep [scan_sweep $members 0 0]
            } else {
                set sweep {}
                foreach corner {{0 0} {1 0} {0 1} {1 1}} {
                    set candidate [scan_sweep $members {*}$corner]
                    if {![llength $sweep]
                        || [scan_distance $previous [lindex $candidate 0]] < [scan_distance $previous [lindex $sweep 0]]} {
                        set sweep $candidate
                    }
                }
            }
            lappend swept {*}$sweep
            set previous [lindex $sweep end]
        }
        lappend chain_orders $swept
    }

    # Synchronizer pairs
    # A second stage goes right behind its first stage, in that stage's chain. A chain left
    # ending on a first stage without its second swaps its last two flops.
    set order {}
    set cuts {0}
    foreach swept $chain_orders {
        set chain_order {}
        foreach inst $swept {
            if {[info exists paired($inst)]} { continue }
            lappend chain_order $inst
            if {[info exists second_stage($inst)]} { lappend chain_order $second_stage($inst) }
        }
        if {[llength $chain_order] > 1 && [info exists first_stage([lindex $chain_order end])]} {
            set chain_order [concat [lrange $chain_order 0 end-2] [list [lindex $chain_order end] [lindex $chain_order end-1]]]
        }
        lappend order {*}$chain_order
        lappend cuts [llength $order]
    }
    if {[llength $order] != $flop_count} { error "scan_stitch: ordered [llength $order] of $flop_count flops" }

    # Stitching
    set lockups 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [lindex $chain_ports $chain]
        set bterm [$block findBTerm "scan_in\[$bit\]"]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$bit\]"]
            $bterm connect $net
        }
        set previous ""
        foreach inst [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]] {
            # A lockup latch holds the last bit of a tree through the high phase of its clock
            if {$previous ne "" && $scan_tree($previous) ne $scan_tree($inst)} {
                set latch [scan_new_cell $lockup_cell $previous "scan_lockup_${bit}_$lockups"]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block "scan_lockup_${bit}_${lockups}_q"]
                [$latch findITerm Q] connect $net
                incr lockups
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set net [$output getNet]
            set previous $inst
        }
        scan_drive_port $bit $net $previous
    }
}

# Check
# Each chain is walked from its scan_in port on the nets alone, through buffers and inverters.
# Every step reaches exactly one scan input or lockup latch, the last flop reaches the chain's
# scan_out, every scan flop is passed exactly once, a chain passes to another clock tree only
# through a lockup latch on the tree of the flop before it, and it ends on the largest tree.
proc scan_step {net} {
    set steps {}
    set ends {}
    foreach load [scan_loads $net] {
        lassign $load term inversions
        if {[string match *dbBTerm $term]} {
            lappend ends [list [$term getName] $inversions]
            continue
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {($pin eq "SI" && [scan_kind $inst] eq "scan_flop") || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            lappend steps [list $inst $inversions]
        }
    }
    return [list $steps $ends]
}

# Every chain ends on the largest tree
set end_tree ""
dict for {root members} $trees {
    if {$end_tree eq "" || [llength $members] > [llength [dict get $trees $end_tree]]} {
        set end_tree $root
    }
}
set end_label [dict get $tree_labels $end_tree]

set rows {}
set passed 0
set lockups 0
foreach bit $chain_ports {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set latches 0
    set inversions 0
    set first ""
    set last ""
    set chain_trees {}
    set wire 0
    set latched 0
    while 1 {
        if {$net eq "NULL"} { error "scan_stitch: chain $bit is open after [$last getName]" }
        lassign [scan_step $net] steps ends
        if {[llength $steps] > 1} { error "scan_stitch: chain $bit forks at net [$net getName]" }
        if {[llength $steps] == 0} {
            set end [lsearch -exact -inline -index 0 $ends "scan_out\[$bit\]"]
            if {$end eq ""} {
                error "scan_stitch: chain $bit is broken after [expr {$last eq "" ? "scan_in\[$bit\]" : [$last getName]}]"
            }
            incr inversions [lindex $end 1]
            break
        }
        lassign [lindex $steps 0] inst step_inversions
        incr inversions $step_inversions
        if {[scan_kind $inst] ne "scan_flop"} {
            if {$last eq "" || [lindex [scan_clock_tree [[$inst findITerm CLK] getNet]] 0] ne $scan_tree($last)} {
                error "scan_stitch: lockup latch [$inst getName] is not on the clock tree of the flop before it"
            }
            incr latches
            set latched 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[info exists visited($inst)]} { error "scan_stitch: chain $bit passes [$inst getName] twice" }
        if {$last ne "" && $scan_tree($last) ne $scan_tree($inst) && !$latched} {
            error "scan_stitch: chain $bit passes from [$last getName] to [$inst getName], on another clock tree, without a lockup latch"
        }
        set latched 0
        set visited($inst) $bit
        if {$first eq ""} { set first $inst }
        if {$last ne ""} { incr wire [scan_distance $last $inst] }
        set label [dict get $tree_labels $scan_tree($inst)]
        if {[lindex $chain_trees end] ne $label} { lappend chain_trees $label }
        set last $inst
        incr length
        incr inversions
        set net [[$inst findITerm QN] getNet]
    }
    if {$length == 0} { error "scan_stitch: chain $bit holds no flop" }
    if {[info exists first_stage($last)]} {
        error "scan_stitch: chain $bit ends on the synchronizer first stage [$last getName]"
    }
    if {$scan_tree($last) ne $end_tree} {
        error "scan_stitch: chain $bit ends on [$last getName] of $label, not on the $end_label tree"
    }
    incr passed $length
    incr lockups $latches
    lappend rows [list $bit $length $latches [expr {$inversions % 2}] [format %.0f [expr {double($wire) / $dbu}]] \
        [$first getName] [$last getName] [join $chain_trees ,]]
}
if {$passed != $flop_count} {
    set missing {}
    foreach inst $flops {
        if {![info exists visited($inst)]} { lappend missing [$inst getName] }
    }
    error "scan_stitch: scan flops in no chain ([llength $missing]): [lrange $missing 0 9]"
}

# Chains through partitions: a gate in front of each of their scan_out ports, placed at the port
if {!$check_only && $scan_out_gate} {
    foreach entry $passing {
        set bit [lindex $entry 0]
        set bterm [$block findBTerm "scan_out\[$bit\]"]
        set net [$bterm getNet]
        if {$net eq "NULL"} { error "scan_stitch: scan_out\[$bit\] has no net" }
        $bterm disconnect
        $net rename "scan_out_chain_$bit"
        set port_net [odb::dbNet_create $block "scan_out\[$bit\]"]
        $bterm connect $port_net
        set box [$bterm getBBox]
        set x [expr {min([$box xMin], [[$block getCoreArea] xMax] - 2 * $dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gate [scan_out_gate_new "scan_out_gate_$bit" $net $x $y]
        [$gate findITerm Y] connect $port_net
    }
}

# Chains through partitions: the partition's scan_out pin of the same bit must reach the port
set partition_rows {}
foreach entry $passing {
    lassign $entry bit pin inversions
    set partition [$pin getInst]
    regexp {\[([0-9]+)\]$} [[$pin getMTerm] getName] -> partition_bit
    set output [$partition findITerm "scan_out\[$partition_bit\]"]
    set end ""
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set end [lsearch -exact -inline -index 0 [lindex [scan_step [$output getNet]] 1] "scan_out\[$bit\]"]
    }
    if {$end eq ""} {
        error "scan_stitch: scan_out\[$bit\] is not driven by [$partition getName] pin scan_out\[$partition_bit\]"
    }
    lappend partition_rows [list $bit $partition_bit [expr {($inversions + [lindex $end 1]) % 2}] [$partition getName]]
}

# Report
# The chain and partition lines are read by the shift simulation. A chain's length counts its
# flops, and inverting is the parity of its inversions, one at every flop (QN only) and any on
# the way. A lockup latch adds no cycle, since it only holds a bit through the high phase of its
# clock.
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report "Scan chains of [$block getName]"
puts $report ""
puts $report "Clock trees"
foreach root $tree_order {
    puts $report [format "  %-16s %6d flops" [dict get $tree_labels $root] [llength [dict get $trees $root]]]
}
puts $report ""
puts $report "Synchronizer first stages: [array size first_stage], followed by their second stage: $pairs"
foreach name $unpaired {
    puts $report "  without its second stage: $name"
}
puts $report ""
puts $report "Chains (wire in um, flop to flop)"
foreach row $rows {
    lassign $row bit length latches inverting wire first last chain_trees
    puts $report "chain $bit length $length lockups $latches inverting $inverting wire $wire trees $chain_trees"
    puts $report "  first $first"
    puts $report "  last  $last"
}
foreach row $partition_rows {
    lassign $row bit partition_bit inverting partition
    puts $report "partition $bit bit $partition_bit inverting $inverting instance $partition"
}
set lengths [lmap row $rows {lindex $row 1}]
puts $report ""
puts $report "total flops $flop_count chains $chains lockups $lockups shortest [tcl::mathfunc::min {*}$lengths] longest [tcl::mathfunc::max {*}$lengths]"
close $report

# Supplies of the lockup latches, scan_out buffers and gates
global_connect

puts "scan_stitch: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
