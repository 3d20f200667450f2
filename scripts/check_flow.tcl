# CI flow check on a placed partition: constraints, macros, supplies, and the netlist for equivalence

foreach liberty $::env(LIBERTY) { read_liberty $liberty }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set out $::env(OUT)
set block [ord::get_db_block]
set failures {}

# Unconstrained endpoints, unclocked registers, loops
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.rpt
set report [open $out/check_setup.rpt]
set findings [regexp -all -inline -line {^Warning: .*$} [read $report]]
close $report
foreach finding $findings { lappend failures "constraints: $finding" }
report_checks -unconstrained -group_path_count 10 -format end > $out/unconstrained.rpt

# Macros
# Each must be placed and fixed inside the core, in a legal orientation, on the manufacturing
# grid and clear of every other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 R180 MX MY}} { lappend failures "macro $name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} { continue }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}
puts "check_flow: [llength $macros] macros"

# Supplies
# Every supply pin of every cell is on a net of its own kind, and each supply net is one
# connected grid. Cells sit off the rows until detailed placement, so the grid is checked as at
# the floorplan, on its own shapes.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 10} { puts "check_flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
        }
    }
}
if {$open_pins} { lappend failures "supplies: $open_pins supply pins are not connected" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    if {[catch {check_power_grid -floorplanning -net [$net getName] -error_file $out/grid_[$net getName].rpt} message]} {
        lappend failures "supplies: [$net getName] fails the grid check ($message)"
    }
}

# Netlist for the equivalence check, without taps
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "check_flow: FAIL"
} else {
    puts "check_flow: PASS"
}
