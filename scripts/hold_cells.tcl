# Hold cells of a layout and the endpoints they pad, in one mode at one corner

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(DATABASE)

# Parasitics first, since the register of mean arrival that the port budgets count from is chosen
# as the constraints are read: a SPEF, wires estimated from the placement (before routing), or
# extraction
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(SET_RC_TCL)] && $::env(SET_RC_TCL) ne ""} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
} else {
    # The layout tool's extraction reaches the timer only through a SPEF
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OUT).spef
    write_spef $spef
    read_spef $spef
    file delete $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set pattern hold*
if {[info exists ::env(HOLD_CELL_PATTERN)]} {
    set pattern $::env(HOLD_CELL_PATTERN)
}

# Cell kinds
# Registers and latches end a path, so do macros and partitions. A buffer or inverter passes it
# on, and so does any other gate, whose cone is followed a few levels at most.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
proc cell_kind {cell} {
    if {[dict exists $::registers [get_full_name $cell]]} { return register }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} { return macro }
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq ""} { return macro }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer }
    return logic
}

proc output_pins {cell} {
    get_pins -quiet -of_objects $cell -filter "direction == output"
}

# Endpoints of a hold cell: {pin_or_port cell_master}
set depth_limit 6
set endpoint_limit 64
proc endpoints {cell} {
    set found {}
    set front [list $cell]
    set seen [dict create [get_full_name $cell] 1]
    set logic_levels 0
    while {[llength $front] && [llength $found] < $::endpoint_limit && $logic_levels <= $::depth_limit} {
        set next {}
        set passed_logic 0
        foreach driver $front {
            foreach output [output_pins $driver] {
                set net [get_nets -quiet -of_objects $output]
                if {$net eq ""} { continue }
                foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
                    lappend found [list $port port]
                }
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set load [get_cells -of_objects $pin]
                    set name [get_full_name $load]
                    switch [cell_kind $load] {
                        register - macro {
                            lappend found [list $pin [get_property $load ref_name]]
                        }
                        buffer - logic {
                            if {[dict exists $seen $name]} { continue }
                            dict set seen $name 1
                            if {[cell_kind $load] eq "logic"} { set passed_logic 1 }
                            lappend next $load
                        }
                    }
                }
            }
        }
        incr logic_levels $passed_logic
        set front $next
    }
    return $found
}

# Start of the padded path: the port or register pin behind buffers and inverters
proc start_point {cell} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1} { return "" }
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} { return "" }
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {$port ne ""} { return [get_full_name $port] }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        if {[cell_kind $cell] ne "buffer"} { return [get_full_name $driver] }
    }
    return ""
}

proc min_slack {object} {
    set slack [get_property $object slack_min]
    if {$slack eq "" || abs($slack) > 1e6} { return INF }
    return [format %.1f $slack]
}

# One row for each hold cell and endpoint
set out [open $::env(OUT) w]
puts $out [join {mode corner cell master start endpoint endpoint_master slack_ps} \t]
set cells 0
foreach cell [get_cells $pattern] {
    set master [get_property $cell ref_name]
    set start [start_point $cell]
    set ends [endpoints $cell]
    if {![llength $ends]} {
        puts $out [join [list $::env(MODE) $::env(CORNER) [get_full_name $cell] $master $start - - INF] \t]
    }
    foreach end $ends {
        lassign $end endpoint endpoint_master
        puts $out [join [list $::env(MODE) $::env(CORNER) [get_full_name $cell] $master $start [get_full_name $endpoint] \
            $endpoint_master [min_slack $endpoint]] \t]
    }
    incr cells
}
close $out
puts "hold_cells: $cells cells in $::env(MODE) mode at $::env(CORNER), written to $::env(OUT)"

# Cells of the level, without fillers, decaps, taps and end caps
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK CORE_TIEHIGH CORE_TIELOW} && ![string match DECAP* [$master getName]]} {
        incr placed
    }
}
set count [open $::env(OUT).cells w]
puts $count $placed
close $count
