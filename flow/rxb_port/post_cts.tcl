# After the clock trees: lane input branches, port budgets against the built tree, then setup
# repair. Hold follows in each mode at the fast corner (hold.tcl).

# Lane input registers on a branch of their own
# rx_* may change 120 ps before the mean clock arrival at the lane's registers, so each ps of clock
# delay at an input register beyond the mean costs hold delay on its input. The tree builder puts
# these registers under as many levels as the rest of the lane. A branch right behind the lane
# root mux, one level shorter, now clocks all of a lane's input registers about 15 ps ahead of
# the lane mean at the fast corner, well inside the 5% port skew that sign-off allows.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc register_loads {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend registers $inst
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend registers {*}[register_loads [$output getNet]]
                }
            }
        }
    }
    return $registers
}

set branch_master [$db findMaster $::env(LANE_INPUT_CLOCK_BUFFER)]
if {$branch_master eq "NULL"} { error "post_cts: no cell $::env(LANE_INPUT_CLOCK_BUFFER)" }
for {set lane 0} {$lane < 8} {incr lane} {
    set ports [list "rx_valid\[$lane\]" "rx_start\[$lane\]" "rx_sync\[[expr {2 * $lane}]\]" \
        "rx_sync\[[expr {2 * $lane + 1}]\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend ports "rx_data\[[expr {32 * $lane + $bit}]\]"
    }
    set registers {}
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "post_cts: no net on $name" }
        foreach inst [register_loads [$bterm getNet]] {
            if {$inst ni $registers} { lappend registers $inst }
        }
    }
    if {![llength $registers]} { error "post_cts: lane $lane has no input registers" }

    # Root of the lane tree: the first net above the registers that no buffer or inverter
    # drives, reached through an even number of inverters. The depth counts the tree's levels,
    # a pair of inverters as one.
    set root ""
    set depths {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        set levels 0
        set inversions 0
        while {[set driver [net_driver $net]] ne "NULL"
               && [regexp {^(BUF|INV|CKINV)} [set cell [[[$driver getInst] getMaster] getName]]]} {
            if {[string match BUF* $cell]} {
                incr levels 2
            } else {
                incr inversions
                incr levels
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        }
        if {$inversions % 2} { error "post_cts: [$inst getName] sees its lane root inverted" }
        if {$root eq ""} {
            set root $net
        } elseif {$root ne $net} {
            error "post_cts: lane $lane input registers hang on two roots, [$root getName] and [$net getName]"
        }
        lappend depths $levels
    }
    set depth [expr {([lindex [lsort -integer $depths] [expr {[llength $depths] / 2}]] + 1) / 2}]

    # The branch is one level shorter than the tree above most of the input registers. A lane
    # whose tree has three levels takes two buffers, since one alone put its input registers
    # 51 ps ahead of the lane mean at the slow corner, past the 50 ps of port skew.
    set x 0
    set y 0
    foreach inst $registers {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    set net $root
    set buffers [expr {max($depth - 1, 1)}]
    for {set level 0} {$level < $buffers} {incr level} {
        set name lane_input_clock_buffer_${lane}_$level
        set buffer [odb::dbInst_create $block $branch_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block lane_input_clock_${lane}_$level]
        $branch setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
            if {[$iterm isOutputSignal]} { $iterm connect $branch }
        }
        set_dont_touch [get_cells $name]
        set net $branch
    }
    foreach inst $registers {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $net
    }
    puts "post_cts: lane $lane, [llength $registers] input registers on [$root getName] through $buffers buffers, median depth $depth"
}
global_connect

# The port delays count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the constraints are read again before repair, after the wires of the new
# branches are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC_FILE)
set_propagated_clock [all_clocks]

# Scan input buffers
# The port buffers leave out inputs held by case analysis, so each scan input meets its first
# flop straight, and only the ones that hold repair pads get a cell at the port (route 13 left
# scan_in[2] bare, sign-off port_buffers). A buffer at each pin gives hold repair the net behind it.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
        -buffer_name scan_in_buffer
}

# Hold repair turned one of them into a delay cell, whose 374 ps of slew broke the limit of 320
# at the slow corner (route 14), so they are held as they are
foreach inst [$block getInsts] {
    if {[string match scan_in_buffer* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port buffers stay on their ports. Left free, setup repair here rebuffered core_rst_n and wired
# the port straight to the reset bypass gate (partition route 9, sign-off port_buffers). Only nets
# that reach buffers alone are held: a scan input wired straight to its first flop must stay
# free for hold repair (route 10 held scan_in[3] and missed shift hold by 48 ps).
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [string match *clk* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set buffers_only 1
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffers_only 0
        }
    }
    if {$buffers_only && [llength [$net getITerms]] > 0} {
        $net setDoNotTouch 1
    }
}

report_clock_skew
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
