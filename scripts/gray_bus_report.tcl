# Gray pointer buses of the elastic buffers: path per bit and spread per bus, one corner

proc fail_run {message} {
    puts "gray_bus: ERROR $message"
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

set spef [setting SPEF]
if {$spef ne "none"} { read_spef [need_file $spef] }

# Constraints
# The port budgets do not move an arrival between registers, so the constraints are read as
# before the tree even when the clocks are propagated.
set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} { fail_run "CLOCKS is $clocks, not propagated or ideal" }
read_sdc [need_file [setting SDC]]
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# Buses
# A launching register is named LANE.u_eb.wr_ptr_gray[BIT] or LANE.u_eb.rd_ptr_gray[BIT], and the
# first synchronizer stage of the same bit LANE.u_eb.u_wr_ptr_sync.stage_first[BIT] or
# LANE.u_eb.u_rd_ptr_sync.stage_first[BIT]. Synthesis appends a suffix to each, which is ignored.
set directions {
    write
        {*.u_eb.wr_ptr_gray*} {^(.*)\.u_eb\.wr_ptr_gray\[([0-9]+)\]}
        {*.u_eb.u_wr_ptr_sync.stage_first*} {^(.*)\.u_eb\.u_wr_ptr_sync\.stage_first\[([0-9]+)\]}
    read
        {*.u_eb.rd_ptr_gray*} {^(.*)\.u_eb\.rd_ptr_gray\[([0-9]+)\]}
        {*.u_eb.u_rd_ptr_sync.stage_first*} {^(.*)\.u_eb\.u_rd_ptr_sync\.stage_first\[([0-9]+)\]}
}

proc bits_of {pattern expression} {
    set found {}
    foreach cell [get_cells -quiet -hierarchical $pattern] {
        set name [string map {\\ {}} [get_full_name $cell]]
        if {![regexp $expression $name -> lane bit]} { fail_run "cannot read the lane and bit of $name" }
        if {[dict exists $found $lane $bit]} { fail_run "two cells stand for $lane bit $bit: $name" }
        dict set found $lane $bit $cell
    }
    return $found
}

set buses {}
foreach {direction launch_pattern launch_expression capture_pattern capture_expression} $directions {
    set launches [bits_of $launch_pattern $launch_expression]
    set captures [bits_of $capture_pattern $capture_expression]
    if {![dict size $launches]} { fail_run "no cell matches $launch_pattern" }
    if {[lsort [dict keys $launches]] ne [lsort [dict keys $captures]]} {
        fail_run "the lanes of $launch_pattern and $capture_pattern differ"
    }
    dict for {lane bits} $launches {
        if {[lsort -integer [dict keys $bits]] ne [lsort -integer [dict keys [dict get $captures $lane]]]} {
            fail_run "$lane $direction pointer: the bits of the pointer and its synchronizer differ"
        }
        if {[dict size $bits] < 2} { fail_run "$lane $direction pointer has a single bit" }
        dict for {bit cell} $bits {
            dict set buses "$lane $direction" $bit [list $cell [dict get $captures $lane $bit]]
        }
    }
}

# Arrivals
# report_arrival prints one line per clock edge, such as '(lane_rx0 ^) r 101.2:118.7 f 99.0:117.1'.
# Every pointer register is launched by the rising edge of its clock. The late arrival is taken,
# of whichever data edge comes later. Each first stage must be reached from its own pointer
# register alone, so that its arrival is that path's.
proc late_arrival {pin clock {edges {r f}}} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) "
    set late ""
    foreach row [split $text \n] {
        set at [string first $head $row]
        if {$at < 0} { continue }
        foreach {edge value} [regexp -all -inline {\S+} [string range $row [expr {$at + [string length $head]}] end]] {
            if {$edge ni $edges || ![regexp {^[-0-9.e]+:([-0-9.e]+)$} $value -> time]} { continue }
            if {$late eq "" || $time > $late} { set late $time }
        }
    }
    return $late
}

proc pin_of {cell name} {
    set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
    if {![llength $pin]} { fail_run "[get_full_name $cell] has no pin $name" }
    return $pin
}

proc clock_pin_of {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { lappend found $pin }
    }
    if {[llength $found] != 1} { fail_run "[get_full_name $cell] has [llength $found] register clock pins" }
    return [lindex $found 0]
}

proc clock_of {pin} {
    set names [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {[llength $names] != 1} {
        fail_run "[get_full_name $pin] is clocked by [llength $names] clocks ([join $names {, }])"
    }
    return [lindex $names 0]
}

# Judged figure
# The partition constraints bound each pointer crossing at 400 ps without clock latency, so by
# default the path is taken from the launching clock pin to the D pin. With LATENCY=include it is
# taken from the launching clock edge to the D pin, less the capture clock's latency at the first
# stage, which is what the first stage sees.
set latency [setting LATENCY exclude]
if {$latency ni {exclude include}} { fail_run "LATENCY is $latency, not exclude or include" }
set max_delay [setting MAX_DELAY 400]
set max_spread [setting MAX_SPREAD 80]
set corner [setting CORNER]
set report_file [setting REPORT]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}

proc line {text} {
    puts $::report $text
    puts $text
}

line "Gray pointer buses of $top, corner $corner"
line "Written by scripts/gray_bus_report.tcl"
line ""
line "Netlist: [setting NETLISTS]"
line "Parasitics: $spef"
line "Constraints: [setting SDC]"
line "Liberty: [join [lmap liberty [setting LIBERTY] { file tail $liberty }] {, }]"
line "Clocks: $clocks"
line "Judged: [expr {$latency eq "exclude" ? "launching clock pin to D pin, clock latency excluded" : "launch latency plus data path less capture latency"}]"
line "Limits: path at most $max_delay ps, spread at most $max_spread ps"
line ""
line [format "%-26s %3s  %-9s %-9s %9s %9s %9s %9s" bus bit launch capture "launch" "data" "capture" "adjusted"]
line [format "%-26s %3s  %-9s %-9s %9s %9s %9s %9s" "" "" clock clock "lat (ps)" "(ps)" "lat (ps)" "(ps)"]

set verdicts {}
foreach bus [lsort -dictionary [dict keys $buses]] {
    set judged {}
    set other {}
    foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
        lassign [dict get $buses $bus $bit] launch capture
        set launch_clock_pin [clock_pin_of $launch]
        set capture_clock_pin [clock_pin_of $capture]
        set d_pin [pin_of $capture D]
        set launch_clock [clock_of $launch_clock_pin]
        set capture_clock [clock_of $capture_clock_pin]
        set starts [lmap pin [get_fanin -to $d_pin -startpoints_only -flat] { get_full_name $pin }]
        if {$starts ne [list [get_full_name $launch_clock_pin]]} {
            fail_run "$bus bit $bit: [get_full_name $d_pin] is reached from [join $starts {, }]"
        }
        set launch_latency [late_arrival $launch_clock_pin $launch_clock r]
        set capture_latency [late_arrival $capture_clock_pin $capture_clock r]
        set d_arrival [late_arrival $d_pin $launch_clock]
        if {$launch_latency eq "" || $capture_latency eq "" || $d_arrival eq ""} {
            fail_run "$bus bit $bit: an arrival of $launch_clock or $capture_clock is missing"
        }
        set data [expr {$d_arrival - $launch_latency}]
        set adjusted [expr {$d_arrival - $capture_latency}]
        lappend judged [expr {$latency eq "exclude" ? $data : $adjusted}]
        lappend other [expr {$latency eq "exclude" ? $adjusted : $data}]
        line [format "%-26s %3d  %-9s %-9s %9.1f %9.1f %9.1f %9.1f" $bus $bit $launch_clock $capture_clock \
            $launch_latency $data $capture_latency $adjusted]
    }
    set longest [tcl::mathfunc::max {*}$judged]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$judged]}]
    set other_longest [tcl::mathfunc::max {*}$other]
    set other_spread [expr {$other_longest - [tcl::mathfunc::min {*}$other]}]
    set ok [expr {$longest <= $max_delay && $spread <= $max_spread}]
    lappend verdicts [format "%s %s pointer: longest %.1f ps, spread %.1f ps (%s latency %.1f and %.1f ps)" \
        [expr {$ok ? "PASS" : "FAIL"}] $bus $longest $spread \
        [expr {$latency eq "exclude" ? "with" : "without"}] $other_longest $other_spread]
    if {!$ok} { lappend failures $bus }
}

# Verdict
line ""
foreach verdict $verdicts { line $verdict }
line ""
line "gray_bus: [expr {[llength $failures] ? "FAIL" : "PASS"}] corner $corner, [llength $failures] of [dict size $buses] buses over a limit"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
