# Clock root mux: placed under the core_clk pin, with nothing between the pin and it

# Left to the placer, the mux that selects core_clk or scan_clk sat at the die's centre, 122 um
# below the pin, and the tree builder drove that wire through three buffers of its own. Every
# register of both levels then started about 186 ps after the pin at the slow corner. The mux
# and the cells that drive only its select inputs are moved into the top row under the pin and
# held there before the tree is built.
proc clock_root_mux {} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
        error "clock_root: core_clk drives [llength $loads] cells, not the root mux alone"
    }
    return [lindex $loads 0]
}

proc clock_root_place {} {
    set block [ord::get_db_block]
    set mux [clock_root_mux]
    set pin_x [[[$block findBTerm core_clk] getBBox] xMin]

    # Top row of the core
    set top_row NULL
    foreach row [$block getRows] {
        if {$top_row eq "NULL" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
            set top_row $row
        }
    }
    lassign [$top_row getOrigin] row_x row_y
    set site_width [[$top_row getSite] getWidth]

    # The mux first, then each single-load driver of its other inputs beside it
    set cells [list $mux]
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getName] eq "core_clk"} {
            continue
        }
        set loads 0
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            } elseif {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$loads == 1 && $driver ne "NULL" && [lsearch $cells $driver] < 0} {
            lappend cells $driver
        }
    }
    set x [expr {$row_x + (($pin_x - $row_x) / $site_width) * $site_width}]
    foreach cell $cells {
        $cell setOrient [$top_row getOrient]
        $cell setLocation $x $row_y
        $cell setPlacementStatus FIRM
        set x [expr {$x + [[$cell getMaster] getWidth] + $site_width}]
    }
    puts "clock_root: [$mux getName] and [expr {[llength $cells] - 1}] select drivers held in the top row at x = [expr {$pin_x / double([$block getDbUnitsPerMicron])}] um"
}

# The tree builder still puts three buffers between the pin and the mux, whose inputs are its
# sinks. They are taken out and one buffer is put back beside the mux, since sign-off wants a
# buffer behind every digital port.
proc clock_root_unbuffer {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm core_clk] getNet]
    set removed 0
    while {1} {
        set buffers {}
        foreach iterm [$port_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
                lappend buffers $inst
            }
        }
        if {[llength $buffers] == 0} {
            break
        }
        foreach buffer $buffers {
            set out_net [[$buffer findITerm Y] getNet]
            set sinks {}
            foreach iterm [$out_net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks $iterm
                }
            }
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $port_net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out_net
            incr removed
        }
    }
    # One buffer at the pin, which every digital port needs, beside the mux in the top row. Both
    # come after the tree, so they move every register alike, and the mux goes to LVT to pay
    # for the buffer. Swapped before the tree, the mux gave the builder another tree, with the
    # scheduler loop's skew back and -143 ps at global route (top route 30).
    set mux [clock_root_mux]
    $mux swapMaster [[ord::get_db] findMaster OA222x2_ASAP7_75t_L]
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master clock_root_port_buffer]
    lassign [$mux getLocation] mux_x mux_y
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    $buffer setOrient [$mux getOrient]
    $buffer setLocation [expr {$mux_x - [$master getWidth] - $site_width}] $mux_y
    $buffer setPlacementStatus FIRM
    set net [odb::dbNet_create $block clock_root_port]
    $net setSigType CLOCK
    set inputs {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    foreach iterm $inputs {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    $mux setDoNotTouch 1
    global_connect
    puts "clock_root: $removed buffers taken out between core_clk and [$mux getName], one BUFx24 left at the pin"
}

# Mean register arrival of the top's own flops, and their range for the log
proc clock_register_mean {} {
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

proc report_clock_latency_range {} {
    set earliest 1e9
    set latest 0.0
    foreach pin [get_pins -hierarchical */CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![string match *icg* [get_full_name $pin]]} {
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
    }
    puts [format "clock_root: registers from %.1f to %.1f ps, mean %.1f ps" $earliest $latest [clock_register_mean]]
}

# Scheduler registers a buffer earlier
# The scheduler loop runs both ways between the scheduler's registers and every queue's, and
# the scheduler's side is by far the wider: at global route of top route 26, 2,610 ends from the
# scheduler to the queues missed setup by up to 161 ps, and 55 ends from the queues to the
# scheduler by up to 107 ps. The scheduler's leaves hang on chains of single-load buffers, so
# each leaf is moved up its chain past the given number of buffers, about 27 ps each at the slow
# corner, and the buffers passed over are taken out.
proc clock_registers_advance {pattern buffers} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match clkbuf_leaf_* [[$other getInst] getName]]} {
                dict set leaves [[$other getInst] getName] [$other getInst]
            }
        }
    }
    set removed 0
    set short 0
    dict for {name leaf} $leaves {
        for {set index 0} {$index < $buffers} {incr index} {
            set input [[$leaf findITerm A] getNet]
            set parent NULL
            set loads 0
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set parent [$iterm getInst]
                } elseif {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$parent eq "NULL" || $loads != 1 || ![string match clkbuf_* [$parent getName]]
                || [string match clkbuf_0_* [$parent getName]]} {
                incr short
                break
            }
            set feed [[$parent findITerm A] getNet]
            [$leaf findITerm A] disconnect
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $input
            [$leaf findITerm A] connect $feed
            incr removed
        }
    }
    puts "clock_root: [dict size $leaves] leaves of $pattern moved up past $removed buffers, $short short of $buffers"
}
