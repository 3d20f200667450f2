# Flat timing of a top level with its hardened partitions linked in, one mode and one corner

proc fail_run {message} {
    puts "flat_timing: ERROR $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail_run "$name is not set" }
    return $default
}

proc need_file {path} {
    if {![file readable $path]} { fail_run "cannot read $path" }
    return $path
}

# Design
foreach liberty [setting LIBERTY] { read_liberty [need_file $liberty] }
foreach netlist [setting NETLISTS] { read_verilog [need_file $netlist] }
set top [setting TOP]
link_design $top

set partition [setting PARTITION]
set partitions [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $partitions]} { fail_run "$top holds no instance of $partition" }
set partition_names [lmap instance $partitions { get_full_name $instance }]

# Parasitics
# The word none times the wires as ideal, which is only for netlists without a layout.
set spef [setting SPEF]
set partition_spef [setting PARTITION_SPEF]
if {$spef ne "none"} { read_spef [need_file $spef] }
if {$partition_spef ne "none"} {
    need_file $partition_spef
    foreach name $partition_names { read_spef -path $name $partition_spef }
}

# Constraints
# With propagated clocks the port budgets are read as sign-off reads them after the tree, from
# the mean clock arrival at the registers.
set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} { fail_run "CLOCKS is $clocks, not propagated or ideal" }
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc [need_file [setting SDC]]
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# Crossings inside the partitions
# The top's constraints see each partition as its timing model, where no crossing is left. Flat,
# the lane clocks and core_clk meet again, so the partition's own bounds are given here once more
# for every instance. They must follow the partition's functional constraints.
if {[llength [get_clocks -quiet core_clk]] && [llength [get_clocks -quiet lane_rx*]]} {
    proc crossing_cells {pattern} {
        set cells [get_cells -quiet -hierarchical $pattern]
        if {![llength $cells]} { fail_run "no cell matches $pattern" }
        return $cells
    }

    set write_pointers [crossing_cells *.u_eb.wr_ptr_gray*]
    set write_pointer_sync [crossing_cells *.u_eb.u_wr_ptr_sync.stage_first*]
    set_max_delay 400 -ignore_clock_latency -from $write_pointers -to $write_pointer_sync
    set_false_path -hold -from $write_pointers -to $write_pointer_sync

    set read_pointers [crossing_cells *.u_eb.rd_ptr_gray*]
    set read_pointer_sync [crossing_cells *.u_eb.u_rd_ptr_sync.stage_first*]
    set_max_delay 400 -ignore_clock_latency -from $read_pointers -to $read_pointer_sync
    set_false_path -hold -from $read_pointers -to $read_pointer_sync

    set buffer_entries [crossing_cells *.u_eb.entry*]
    set_max_delay 700 -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk]
    set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]

    set lane_released [crossing_cells *u_lane_reset_sync.stage_second*]
    set lane_released_sync [crossing_cells u_lane_released_sync.stage_first*]
    set_max_delay 700 -ignore_clock_latency -from $lane_released -to $lane_released_sync
    set_false_path -hold -from $lane_released -to $lane_released_sync

    set lockup_latches [get_cells -quiet -hierarchical *scan_lockup_*]
    if {[llength $lockup_latches]} {
        set_max_delay 700 -ignore_clock_latency -from $lockup_latches
        set_false_path -hold -from $lockup_latches
    }

    # The partition bounds its asynchronous inputs from its own ports, and the top bounds the reset
    # synchronizer's output to those ports, each at 700 ps. Flat the ports are inner pins, and a
    # path through one is held to the two levels' bounds added, 1400 ps, so that each level keeps
    # the budget its own constraints give it.
    set async_pins [get_pins -of_objects $partitions -filter "name == core_rst_n || name == lane_rst_n || name == pm_l1"]
    if {![llength $async_pins]} { fail_run "the partitions have no asynchronous input pins" }
    set reset_pins [get_pins -of_objects $partitions -filter "name == core_rst_n"]
    set_max_delay 700 -ignore_clock_latency -through $async_pins
    set_max_delay 1400 -ignore_clock_latency -from [get_clocks core_clk] -through $reset_pins
    set_false_path -hold -through $async_pins
}

# Crossings inside the partitions in shift
# The partitions' shift constraints drop the hold check of the paths that cross between the lane
# trees and the core tree, whose D pins the scan muxes ignore in shift.
if {[setting MODE] eq "shift"} {
    foreach {from to} {*.u_eb.wr_ptr_gray* *.u_eb.u_wr_ptr_sync.stage_first*
                       *.u_eb.rd_ptr_gray* *.u_eb.u_rd_ptr_sync.stage_first*
                       *u_lane_reset_sync.stage_second* *u_lane_released_sync.stage_first*} {
        set from_cells [get_cells -quiet -hierarchical $from]
        set to_cells [get_cells -quiet -hierarchical $to]
        if {![llength $from_cells] || ![llength $to_cells]} { fail_run "no cell matches $from or $to" }
        set_false_path -hold -from $from_cells -to $to_cells
    }
    set entries [get_cells -quiet -hierarchical *.u_eb.entry*]
    set readers [get_cells -quiet -hierarchical *u_deskew.g_lane*.fifo*]
    if {![llength $entries] || ![llength $readers]} { fail_run "no elastic buffer entries or deskew FIFOs" }
    set_false_path -hold -from $entries -to $readers
}

# Summary of the checks
set mode [setting MODE]
set corner [setting CORNER]
set judged [setting CHECKS]
set slack_limit [setting SLACK_LIMIT 0]
set path_count [setting PATH_COUNT 10]
set report_file [setting REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}

# Every driver with a load must carry parasitics, or the run is not timing the layout. A driver
# whose net has no load (an adder's unused carry output) has no wire to extract.
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
if {$spef ne "none"} {
    foreach text [split [string trim $unannotated] \n] {
        set name [string trim $text]
        if {$name eq "" || [string match "Found *" $name]} { continue }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { fail_run "no pin or port $name from the annotation report" }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                               || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            lappend missing $name
        } else {
            incr unloaded
        }
    }
    if {[llength $missing]} {
        lappend failures "annotation: [llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0]"
    }
}

proc line {text} {
    puts $::report $text
    puts $text
}

proc owner {pin_name} {
    foreach name $::partition_names {
        if {[string first "$name/" $pin_name] == 0} { return $name }
    }
    return top
}

proc crossing {path} {
    set from [owner [get_full_name [get_property $path startpoint]]]
    set to [owner [get_full_name [get_property $path endpoint]]]
    if {$from eq $to} {
        foreach point [get_property $path points] {
            set other [owner [get_full_name [get_property $point pin]]]
            if {$other ne $from} { return "$from, through $other" }
        }
        return [expr {$from eq "top" ? "top" : "inside $from"}]
    }
    if {$from eq "top"} { return "into $to" }
    if {$to eq "top"} { return "out of $from" }
    return "$from to $to"
}

line "Flat timing of $top with [llength $partitions] instances of $partition, mode $mode, corner $corner"
line "Written by scripts/flat_timing.tcl"
line ""
line "Netlists: [setting NETLISTS]"
line "Parasitics: $spef, and $partition_spef under each instance"
line "Constraints: [setting SDC]"
line "Liberty: [join [lmap liberty [setting LIBERTY] { file tail $liberty }] {, }]"
line "Clocks: $clocks"
with_output_to_variable annotation { report_parasitic_annotation }
foreach text [split [string trim $annotation] \n] { line "Annotation: [string trim $text]" }
if {$spef ne "none"} {
    line "Annotation: [llength $missing] drivers with a load and $unloaded without one lack parasitics"
}
line ""

set boundary [get_pins -of_objects $partitions]
set sides {setup max hold min}
line [format "%-6s %12s %14s  %s" check "WNS (ps)" "TNS (ps)" judged]
foreach {check side} $sides {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set is_judged [expr {$check in $judged}]
    if {$worst > 1e20} {
        line [format "%-6s %12s %14s  %s" $check "no path" - [expr {$is_judged ? "yes" : "no"}]]
        if {$is_judged} { lappend failures "$check: no path is timed" }
        continue
    }
    line [format "%-6s %12.1f %14.1f  %s" $check $worst $total [expr {$is_judged ? "yes" : "no"}]]
    if {$is_judged && $worst < $slack_limit} {
        lappend failures [format "%s: worst slack %.1f ps is below %s ps" $check $worst $slack_limit]
    }
}

proc path_table {paths count} {
    line [format "%10s  %-28s  %s" "slack (ps)" where "startpoint -> endpoint"]
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        lassign $entry slack path
        line [format "%10.1f  %-28s  %s -> %s" $slack [crossing $path] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Worst paths, and those across a partition boundary
foreach {check side} $sides {
    if {$check ni $judged} { continue }
    line ""
    line "Worst $check paths"
    path_table [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1] 5

    line ""
    line "Worst $check paths across a partition boundary"
    set paths [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1]
    if {![llength $paths]} {
        line "none"
        lappend failures "$check: no path crosses a partition boundary"
        continue
    }
    path_table $paths $path_count
    report_checks -through $boundary -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew cap fanout} -digits 1 > [file rootname $report_file]_$check.paths
    line "Full paths: [file rootname $report_file]_$check.paths"
}

# Outputs from the clock pin
# The integration budgets count from the clock pin, with the insertion inside them, while the
# constraints count from the mean register arrival. The setup slack of the outputs is therefore
# shown once more, less its clock's mean insertion. The constraints refer to the register nearest
# the mean, so the figure can be off by that register's distance from the mean. The mean is taken
# here, as the midpoint of early and late arrival over the edge-triggered registers, because the
# constraint helper's own takes minutes on the flat netlist.
set skip_cells [setting SKIP_CELLS none]

proc mean_insertion {clock} {
    set head "([get_name $clock] ^) r "
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$::skip_cells ne "none" && [string match $::skip_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} { fail_run "no register of [get_name $clock] has a rising arrival" }
    return [expr {$total / $count}]
}

if {"setup" in $judged} {
    line ""
    line "Outputs against the clock pin, setup"
    line [format "%-10s %14s %14s %14s" clock "as read (ps)" "insertion (ps)" "from pin (ps)"]
    set worst {}
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} { continue }
        set name [get_name $clock]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    }
    if {![dict size $worst]} { line "no output is timed" }
    dict for {name slack} $worst {
        set insertion [expr {$clocks eq "propagated" ? [mean_insertion [get_clocks $name]] : 0.0}]
        set from_pin [expr {$slack - $insertion}]
        line [format "%-10s %14.1f %14.1f %14.1f" $name $slack $insertion $from_pin]
        if {$from_pin < $slack_limit} {
            lappend failures [format "setup: outputs of %s have %.1f ps from the clock pin" $name $from_pin]
        }
    }
}

# Paths that rest on the SRAM view
# The view is characterized at the typical corner only, so these figures are estimates. The read
# path's slack is turned into the slowest access that the layout tolerates at this corner.
if {$skip_cells ne "none"} {
    set srams [get_cells -quiet -hierarchical -filter "ref_name == $skip_cells" *]
    if {![llength $srams]} { fail_run "no instance of $skip_cells" }
    line ""
    line "Paths through the SRAM view (typical only, so estimates)"
    if {"setup" in $judged} {
        set path [lindex [find_timing_paths -from $srams -path_delay max -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} { fail_run "no setup path starts at an SRAM" }
        # Access: from the SRAM's read clock pin to the read data pin that starts the path
        set data_point [lindex [get_property $path points] 0]
        set data_pin [get_property $data_point pin]
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $data_pin] -filter "lib_pin_name == rclk"]
        set clock_arrival [expr {[llength $clock_pin] ? [get_property $clock_pin arrival_max_rise] : ""}]
        if {$clock_arrival eq ""} { fail_run "no arrival at the read clock of [get_full_name $data_pin]" }
        set access [expr {[get_property $data_point arrival] - $clock_arrival}]
        set slack [get_property $path slack]
        line [format "read data, setup: worst slack %.1f ps at %s" $slack [get_full_name [get_property $path endpoint]]]
        line [format "read access as timed %.1f ps, slowest access tolerated %.1f ps" $access [expr {$access + $slack}]]
    }
    if {"hold" in $judged} {
        set path [lindex [find_timing_paths -to $srams -path_delay min -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} { fail_run "no hold path ends at an SRAM" }
        line [format "inputs, hold: worst slack %.1f ps at %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Verdict
line ""
foreach failure $failures { line "FAIL $failure" }
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
line "flat_timing: $verdict mode $mode corner $corner, judged [join $judged {, }], limit $slack_limit ps"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
