# Standard-cell power of one level under one simulated activity window

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "idle_power: $name is not set"
    }
    return $::env($name)
}

set level [require_env POWER_LEVEL]
set netlist [require_env POWER_NETLIST]
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : ""}]
set result_file [require_env POWER_RESULT]

# Views and netlist
# A DEF gets placement estimates, a Verilog netlist its SPEF.
foreach lef [require_env POWER_LEFS] {
    read_lef $lef
}
foreach lib [require_env POWER_LIBS] {
    read_liberty $lib
}
if {[string match *.def $netlist]} {
    read_def $netlist
} else {
    read_verilog $netlist
    link_design $level
}
read_sdc [require_env POWER_SDC]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set_propagated_clock [all_clocks]
    set parasitics "spef [file tail $::env(POWER_SPEF)]"
} else {
    source [require_env POWER_RC]
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Activity table
# One line a net bit of the simulation: name below the design top, toggles and time high (ps).
set activity [dict create]
set table [open [require_env POWER_ACTIVITY]]
gets $table header
if {![regexp {^window_ps (\d+)$} $header -> window_ps] || $window_ps <= 0} {
    error "idle_power: [file tail $::env(POWER_ACTIVITY)] has no window length"
}
while {[gets $table line] >= 0} {
    lassign $line name toggles high
    dict set activity $name [list $toggles $high]
}
close $table

# Toggles per window into the density of the command units
set seconds_per_unit [sta::time_ui_sta 1.0]
set window_units [expr {$window_ps * 1e-12 / $seconds_per_unit}]

proc lookup {name} {
    global activity scope
    set key $scope$name
    if {[dict exists $activity $key]} {
        return [dict get $activity $key]
    }
    return {}
}

proc annotate {pin entry invert} {
    global window_ps window_units
    lassign $entry toggles high
    set duty [expr {double($high) / $window_ps}]
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density [expr {$toggles / $window_units}] -duty $duty
}

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# Clocks whose source never toggles in the window are stopped, not ideal
set stopped_clocks {}
foreach clock [all_clocks] {
    set stopped 1
    foreach source [get_property $clock sources] {
        set entry [lookup [plain_name $source]]
        if {$entry eq {} || [lindex $entry 0] > 0} {
            set stopped 0
        }
    }
    if {$stopped} {
        lappend stopped_clocks [get_name $clock]
    }
}
foreach clock $stopped_clocks {
    delete_clock [get_clocks $clock]
}

# Input ports
# A running clock keeps its ideal waveform, which the window was checked against.
set clock_ports [list]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [plain_name $source]
    }
}
set inputs_total 0
set inputs_found 0
foreach port [all_inputs] {
    incr inputs_total
    set entry [lookup [plain_name $port]]
    if {$entry eq {}} {
        continue
    }
    incr inputs_found
    if {[plain_name $port] ni $clock_ports} {
        lassign $entry toggles high
        set_power_activity -input_ports $port -density [expr {$toggles / $window_units}] \
            -duty [expr {double($high) / $window_ps}]
    }
}

# Tie cells
# Their outputs have no inputs to derive activity from, so the search would give them the
# default input activity.
foreach cell [get_cells -quiet -filter "ref_name=~TIE*"] {
    set duty [string match TIEHI* [get_property $cell ref_name]]
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}

# Blocks: partitions and SRAMs at the top
set blocks {}
set block_names [dict create]
foreach cell [get_cells -quiet *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend blocks $cell
        dict set block_names [plain_name $cell] 1
    }
}

# Flops by their RTL register name
# The simulation numbers the bits of a vector from 0 whatever its declared range, and the
# netlist keeps the declared index. A vector whose netlist bits run past the simulated width is
# taken to start at its lowest netlist bit, which holds only when all of its bits are there.
set flops_total 0
set flops_found 0
set flops_missing {}
set offset_vectors 0
set vectors [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    if {[dict exists $block_names [plain_name $cell]]} {
        continue
    }
    incr flops_total
    set register [regsub {\$_[A-Z0-9_]+_$} [plain_name $cell] {}]
    if {[regexp {^(.*)\[(\d+)\]$} $register -> base index]} {
        dict lappend vectors $base [list $index $cell]
    } else {
        dict lappend vectors $register [list {} $cell]
    }
}

proc annotate_flop {cell entry} {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name ni {Q QN}} {
            error "idle_power: [plain_name $cell] has an output $pin_name"
        }
        annotate $pin $entry [expr {$pin_name eq "QN"}]
    }
}

dict for {base bits} $vectors {
    if {[lindex $bits 0 0] eq {}} {
        set entry [lookup $base]
        foreach bit $bits {
            if {$entry eq {}} {
                lappend flops_missing [plain_name [lindex $bit 1]]
            } else {
                annotate_flop [lindex $bit 1] $entry
                incr flops_found
            }
        }
        continue
    }
    set width 0
    while {[lookup "$base\[$width\]"] ne {}} {
        incr width
    }
    set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
    set offset 0
    if {[lindex $indices end] >= $width} {
        set low [lindex $indices 0]
        if {[llength $indices] == $width && [lindex $indices end] - $low == $width - 1} {
            set offset $low
            incr offset_vectors
        } else {
            set offset {}
        }
    }
    foreach bit $bits {
        lassign $bit index cell
        set entry [expr {$offset eq {} ? {} : [lookup "$base\[[expr {$index - $offset}]\]"]}]
        if {$entry eq {}} {
            lappend flops_missing [plain_name $cell]
        } else {
            annotate_flop $cell $entry
            incr flops_found
        }
    }
}
set latches 0
foreach cell [all_registers -level_sensitive -cells] {
    if {![dict exists $block_names [plain_name $cell]]} {
        incr latches
    }
}

# Clock gates by the instance name of the gate that the RTL places
set gates_total 0
set gates_found 0
set gates_missing {}
foreach cell [get_cells -quiet -filter "ref_name=~ICG*"] {
    incr gates_total
    set entry [lookup "[plain_name $cell].GCLK"]
    if {$entry eq {}} {
        lappend gates_missing [plain_name $cell]
        continue
    }
    incr gates_found
    annotate [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"] $entry 0
}

# Block outputs (partitions and SRAMs at the top)
# The activity search does not cross a block's clock-to-output arcs, so a block whose arcs are
# left in place would never pass its outputs on. Its arcs are disabled here, which makes every
# block output a start point of the search.
set block_pins_total 0
set block_pins_found 0
set block_pins_missing {}
foreach cell $blocks {
    set_disable_timing $cell
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        incr block_pins_total
        set entry [lookup "[plain_name $cell].[get_property $pin lib_pin_name]"]
        if {$entry eq {}} {
            lappend block_pins_missing [plain_name $pin]
            continue
        }
        incr block_pins_found
        annotate $pin $entry 0
    }
}

# Power, less the blocks
# The SRAMs' own power is kept apart. Their view is typical only and holds one clock energy per
# pin and a fixed leakage, so it is an estimate.
set design [sta::design_power [sta::cmd_scene]]
lassign [lrange $design 0 2] internal switching leakage
set srams 0
lassign {0.0 0.0 0.0} sram_internal sram_switching sram_leakage
foreach cell $blocks {
    lassign [sta::instance_power $cell [sta::cmd_scene]] block_internal block_switching block_leakage
    set internal [expr {$internal - $block_internal}]
    set switching [expr {$switching - $block_switching}]
    set leakage [expr {$leakage - $block_leakage}]
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
        incr srams
        set sram_internal [expr {$sram_internal + $block_internal}]
        set sram_switching [expr {$sram_switching + $block_switching}]
        set sram_leakage [expr {$sram_leakage + $block_leakage}]
    }
}

# Pins that the search reached
set origins [dict create]
foreach cell [get_cells -quiet *] {
    if {[dict exists $block_names [plain_name $cell]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}

set out [open $result_file w]
puts $out "level $level"
puts $out "scope $scope"
puts $out "parasitics $parasitics"
puts $out "window_ps $window_ps"
puts $out "internal_w $internal"
puts $out "switching_w $switching"
puts $out "leakage_w $leakage"
puts $out "stopped_clocks [join $stopped_clocks { }]"
puts $out "inputs $inputs_found $inputs_total"
puts $out "flops $flops_found $flops_total"
puts $out "renumbered_vectors $offset_vectors"
puts $out "latches $latches"
puts $out "gates $gates_found $gates_total"
puts $out "block_outputs $block_pins_found $block_pins_total"
puts $out "blocks [llength $blocks]"
puts $out "srams $srams"
puts $out "sram_internal_w $sram_internal"
puts $out "sram_switching_w $sram_switching"
puts $out "sram_leakage_w $sram_leakage"
puts $out "output_origins [join [dict keys $origins] { }]"
puts $out "output_counts [join [dict values $origins] { }]"
puts $out "flops_missing [join [lrange $flops_missing 0 19] { }]"
puts $out "gates_missing [join [lrange $gates_missing 0 19] { }]"
puts $out "block_outputs_missing [join [lrange $block_pins_missing 0 19] { }]"
close $out
puts "idle_power: $level $scope internal $internal switching $switching leakage $leakage"
