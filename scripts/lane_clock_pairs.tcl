# Launching and capturing clock of every lane-clocked path at the top, and the ends it reaches
#
# Written to show once, with one lane clock per port and lane, that no path at the top joins two
# ports' lane clocks, which is what lets the top define one lane clock per lane index.

proc fail_run {message} {
    puts "lane_clock_pairs: ERROR $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
    return $::env($name)
}

# An unclocked end or start reads as none
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return none }
    return [get_name $clock]
}

foreach liberty [setting LIBERTY] {
    if {![file readable $liberty]} { fail_run "cannot read $liberty" }
    read_liberty $liberty
}
foreach netlist [setting NETLISTS] {
    if {![file readable $netlist]} { fail_run "cannot read $netlist" }
    read_verilog $netlist
}
link_design [setting TOP]
read_sdc [setting SDC]

set lane_clocks [get_clocks -quiet lane_rx*]
if {![llength $lane_clocks]} { fail_run "no lane clocks in [setting SDC]" }
puts "lane_clock_pairs: [llength $lane_clocks] lane clocks, [llength [all_clocks]] clocks in all"

# Every path launched or captured by a lane clock, once per endpoint and check
set pairs [dict create]
set ends [dict create]
set count 0
set seen [dict create]
foreach direction {from to} {
    foreach path [find_timing_paths -$direction $lane_clocks -path_delay min_max \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set launch [clock_name [$path source_clk]]
        set capture [clock_name [$path target_clk]]
        set end [get_full_name [[$path vertex] pin]]
        set key "$launch $capture $end [$path min_max]"
        if {[dict exists $seen $key]} continue
        dict set seen $key 1
        dict incr pairs "$launch -> $capture"
        regsub {\[[0-9]+\]$} $end {[*]} group
        dict set ends "$launch -> $capture" $group 1
        incr count
    }
}
puts "lane_clock_pairs: $count paths"

# A pair of two different lane clocks is a path that joins two lane domains
set crossing 0
foreach pair [lsort -dictionary [dict keys $pairs]] {
    lassign [split [string map {" -> " " "} $pair]] launch capture
    set kind same
    if {$launch ne $capture} {
        set kind other
        if {[string match lane_rx* $launch] && [string match lane_rx* $capture]} {
            set kind CROSSING
            incr crossing
        }
    }
    puts [format "%-26s %6d paths  %-8s ends: %s" $pair [dict get $pairs $pair] $kind \
              [join [lsort [dict keys [dict get $ends $pair]]] " "]]
}

if {$crossing} {
    puts "lane_clock_pairs: FAIL $crossing pairs of different lane clocks"
    exit 1
}
puts "lane_clock_pairs: PASS no path joins two lane clocks"
