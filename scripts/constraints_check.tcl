# Constraints of one level in one mode, on its netlist and the Liberty views of its blocks
#
# This stands in for the sign-off command's timing audits at the top, which take longer than a
# session there (signoff/pending, top_timing_audits). It checks what those audits are first meant
# to catch: a register that no clock reaches, an endpoint with no check, a register with more
# than one clock, a generated clock that no master reaches, and a combinational loop. An endpoint
# that check_setup calls unconstrained counts as bounded when a path delay reaches it. It does
# not look at port budgets, exceptions or clock pairs.

proc fail_run {message} {
    puts "constraints_check: ERROR $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_run "$name is not set" }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} { fail_run "cannot read $path" }
    return $path
}

foreach liberty [setting LIBERTY] { read_liberty [need_file $liberty] }
foreach netlist [setting NETLISTS] { read_verilog [need_file $netlist] }
link_design [setting TOP]
read_sdc [need_file [setting SDC]]
set mode [setting MODE]
set report [setting REPORT]

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set file [open $report]
set text [read $file]
close $file
set findings {}
set bounded 0
set section ""
foreach line [split $text "\n"] {
    if {[string match "Warning: *" $line]} {
        set section [expr {[string match "*unconstrained endpoint*" $line] ? "unconstrained" : "other"}]
        if {$section eq "other"} { lappend findings $line }
        continue
    }
    if {$section ne "unconstrained" || ![regexp {^\s+(\S+)$} $line -> name]} { continue }
    # check_setup lists an endpoint whose only bound is a path delay from an unclocked input
    # as unconstrained; with a bounded path to it, it is not
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} { fail_run "no pin or port $name from the unconstrained list" }
    if {[llength [find_timing_paths -to $object -path_delay max]]} {
        incr bounded
    } else {
        lappend findings "unconstrained endpoint $name"
    }
}
set registers [llength [all_registers]]
set ends [llength [all_registers -data_pins]]
set clocks [llength [all_clocks]]

puts "constraints_check: mode $mode, $clocks clocks, $registers registers, $ends register data pins, $bounded endpoints bounded by a path delay alone"
foreach finding $findings { puts "FAIL $finding" }
if {[llength $findings]} {
    puts "constraints_check: FAIL mode $mode, [llength $findings] findings (report $report)"
    exit 1
}
puts "constraints_check: PASS mode $mode"
