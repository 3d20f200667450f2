# Clock insertion and skew from each clock's root pin to its registers, one corner

proc fail_run {message} {
    puts "clock_tree: ERROR $message"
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

# Parasitics
# A partition given in PARTITION is linked from its own netlist and takes its own SPEF under
# every instance.
set spef [setting SPEF]
if {$spef ne "none"} { read_spef [need_file $spef] }
set partition_names {}
if {[info exists ::env(PARTITION)] && $::env(PARTITION) ne ""} {
    set partitions [get_cells -quiet -filter "ref_name == $::env(PARTITION)" *]
    if {![llength $partitions]} { fail_run "$top holds no instance of $::env(PARTITION)" }
    set partition_names [lmap instance $partitions { get_full_name $instance }]
    set partition_spef [setting PARTITION_SPEF]
    if {$partition_spef ne "none"} {
        need_file $partition_spef
        foreach name $partition_names { read_spef -path $name $partition_spef }
    }
}

# Constraints
# Clocks are always propagated here, as ideal clocks have no tree to measure. The port budgets
# do not move a clock arrival, so the constraints are read as before the tree, which spares the
# search for the mean register arrival of every clock.
set clocks [setting CLOCKS propagated]
if {$clocks ne "propagated"} { fail_run "CLOCKS is $clocks, and a clock tree can only be measured propagated" }
read_sdc [need_file [setting SDC]]
set_propagated_clock [all_clocks]

# Arrivals
# report_arrival prints one line per clock edge, such as '(core_clk ^) r 101.2:118.7 f ---:---'.
# The late rise of the clock's rising edge is taken, as every register of these trees is
# triggered by the rising edge at its pin.
proc late_rise {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "([get_name $clock] ^) r "
    foreach row [split $text \n] {
        set at [string first $head $row]
        if {$at < 0} { continue }
        if {[scan [string range $row [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return $late
        }
    }
    return ""
}

proc owner {pin_name} {
    foreach name $::partition_names {
        if {[string first "$name/" $pin_name] == 0} { return $name }
    }
    return $::top
}

set skip_cells [setting SKIP_CELLS none]
set corner [setting CORNER]
set trees [setting TREES]
set report_file [setting REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}

proc line {text} {
    puts $::report $text
    puts $text
}

line "Clock trees of $top, corner $corner"
line "Written by scripts/clock_tree_report.tcl"
line ""
line "Netlists: [setting NETLISTS]"
line "Parasitics: $spef[expr {[llength $partition_names] ? ", and $partition_spef under each instance" : ""}]"
line "Constraints: [setting SDC]"
line "Liberty: [join [lmap liberty [setting LIBERTY] { file tail $liberty }] {, }]"
line "Latency: late arrival of the rising edge at each register clock pin, less the late arrival at the root pin"
if {$skip_cells ne "none"} { line "Not counted as sinks: $skip_cells" }

# Trees
foreach {pattern insertion_limit skew_limit} $trees {
    set matched [get_clocks -quiet $pattern]
    if {![llength $matched]} {
        lappend failures "no clock matches $pattern"
        continue
    }
    # A clock on several ports, such as one lane clock for each port, is one tree a port: each port
    # gets a clock of its own here, with the same waveform
    set single {}
    foreach clock $matched {
        set sources [get_property $clock sources]
        if {[llength $sources] == 1} {
            lappend single $clock
            continue
        }
        set index 0
        foreach source $sources {
            set part "[get_name $clock]@$index"
            create_clock -name $part -period [get_property $clock period] -waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] -add $source
            set_propagated_clock [get_clocks $part]
            lappend single [get_clocks $part]
            incr index
        }
    }
    foreach clock $single {
        set name [get_name $clock]
        set sources [get_property $clock sources]
        if {[llength $sources] != 1} { fail_run "$name has [llength $sources] source pins" }
        set root [lindex $sources 0]
        set root_arrival [late_rise $root $clock]
        if {$root_arrival eq ""} { fail_run "no arrival of $name at its root [get_full_name $root]" }

        set groups {}
        set unread {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {$skip_cells ne "none" && [string match $skip_cells [get_property $cell ref_name]]} { continue }
            set pin_name [get_full_name $pin]
            set arrival [late_rise $pin $clock]
            if {$arrival eq ""} {
                lappend unread $pin_name
                continue
            }
            dict lappend groups [owner $pin_name] [expr {$arrival - $root_arrival}]
        }
        if {[llength $unread]} {
            fail_run "$name reaches [llength $unread] register clock pins on no rising edge, first [lindex $unread 0]"
        }
        if {![dict size $groups]} {
            lappend failures "$name reaches no register"
            continue
        }

        line ""
        line "Tree $name from [get_full_name $root]"
        line [format "%-20s %8s %10s %10s %10s %10s" registers count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
        set all {}
        dict for {group latencies} $groups {
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            line [format "%-20s %8d %10.1f %10.1f %10.1f %10.1f" $group [llength $latencies] $low $mean $high [expr {$high - $low}]]
            lappend all {*}$latencies
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set skew [expr {$high - $low}]
        if {[dict size $groups] > 1} {
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            line [format "%-20s %8d %10.1f %10.1f %10.1f %10.1f" all [llength $all] $low $mean $high $skew]
        }
        set insertion_verdict [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}]
        set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        line [format "%s %s insertion %.1f ps, limit %s ps" $insertion_verdict $name $high $insertion_limit]
        line [format "%s %s skew %.1f ps, limit %s ps" $skew_verdict $name $skew $skew_limit]
        if {$insertion_verdict eq "FAIL"} { lappend failures "$name insertion" }
        if {$skew_verdict eq "FAIL"} { lappend failures "$name skew" }
    }
}

# Verdict
line ""
foreach failure $failures { line "FAIL $failure" }
line "clock_tree: [expr {[llength $failures] ? "FAIL" : "PASS"}] corner $corner, [llength $failures] of the limits missed"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
