# Hand-off views of a routed level, one corner or one mode a session

# Merged model of one corner
# The functional model is kept whole, and the shift model adds the groups that it relates to the
# scan_clk pin, with their table templates renamed. The shift model's constraints hold core_clk
# low, so those groups cover the lane trees behind the scan_clk pin alone.
if {[info exists ::env(VIEW_SHIFT_LIB)]} {
    proc read_lines {path} {
        set file [open $path]
        set lines [split [read -nonewline $file] \n]
        close $file
        return $lines
    }
    proc braces {line} {
        expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}
    }
    proc rename_template {line} {
        if {[regexp {^(\s*\w+)\((\w+)\)(\s*\{.*)$} $line -> head name tail] && $name ne "scalar"} {
            return "$head\(scan_$name)$tail"
        }
        return $line
    }

    # Templates and scan_clk groups of the shift model
    set templates {}
    set added {}
    set depth 0
    set pin ""
    set kind ""
    foreach line [read_lines $::env(VIEW_SHIFT_LIB)] {
        if {$kind eq ""} {
            if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
                set pin $name
            } elseif {[regexp {^\s*(lu_table_template|timing)\(} $line -> kind]} {
                set start $depth
                set text {}
            }
        }
        incr depth [braces $line]
        if {$kind eq ""} continue
        lappend text [rename_template $line]
        if {$depth > $start} continue
        set text [join $text \n]
        if {$kind eq "lu_table_template"} {
            lappend templates $text
        } elseif {$pin eq "scan_clk" || [string match {*related_pin : "scan_clk";*} $text]} {
            dict lappend added $pin $text
        }
        set kind ""
    }
    if {![dict exists $added scan_clk] || [dict size $added] < 2} {
        error "views: $::env(VIEW_SHIFT_LIB) has no arcs on the scan_clk pin"
    }

    # Functional model with the templates after its own and the groups at the end of their pins
    set merged {}
    set depth 0
    set pins {}
    set place_templates 0
    foreach line [read_lines $::env(VIEW_FUNC_LIB)] {
        if {$depth == 1 && [regexp {^\s*lu_table_template\(} $line]} {
            set place_templates 1
        } elseif {$depth == 1 && $place_templates} {
            lappend merged {*}$templates
            set templates {}
            set place_templates 0
        }
        set opening [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]
        if {$opening} {
            lappend pins [list $name $depth]
        }
        incr depth [braces $line]
        if {[llength $pins] && $depth == [lindex $pins end 1]} {
            set name [lindex $pins end 0]
            if {[dict exists $added $name]} {
                lappend merged {*}[dict get $added $name]
                dict unset added $name
            }
            set pins [lrange $pins 0 end-1]
        }
        lappend merged $line
        if {$opening && $name eq "scan_clk"} {
            lappend merged {      clock : true;}
        }
    }
    if {[llength $templates] || [dict size $added]} {
        error "views: $::env(VIEW_FUNC_LIB) has no templates or lacks the pins [dict keys $added]"
    }
    set file [open $::env(VIEW_LIB) w]
    puts $file [join $merged \n]
    close $file
    exit
}

if {[info exists ::env(VIEW_LEFS)]} {
    foreach lef $::env(VIEW_LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(SET_RC_TCL)

# Parasitics
# A corner session extracts and writes its SPEF. The extraction reaches the timer only through
# the SPEF, so it is read back before anything is timed. Every other session reads the SPEF it
# is given.
if {[info exists ::env(VIEW_CORNER)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_SPEF)
}
read_spef $::env(VIEW_SPEF)

# Constraints of one mode, written as the tool reads them
# The port budgets count from the mean clock arrival at the registers behind the built tree, as
# sign-off reads them, so the written file names the reference register of each budget.
if {[info exists ::env(VIEW_MODE)]} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 2 $::env(VIEW_OUT_SDC)
    exit
}

# Timing model of one corner
# The constraints have no set_driving_cell, which would add the port driver into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

# Abstract and netlist, once
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_NETLIST)]} {
    write_verilog $::env(VIEW_NETLIST)
}
