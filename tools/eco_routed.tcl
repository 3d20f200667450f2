# Timing ECO on a routed database, one mode a session, with the router's own routed repair

# ECO_CORNERS=fast loads the fast corner alone, for a mode whose hold binds there and whose port
# budgets must count from the same register as in sign-off's session of that corner.
set corners {slow fast}
if {[info exists ::env(ECO_CORNERS)] && $::env(ECO_CORNERS) ne ""} {
    set corners $::env(ECO_CORNERS)
}
proc eco_read_liberty {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::env([string toupper $corner]_LIBERTY) {
            read_liberty -corner $corner $lib
        }
    }
}

# ECO_LEFS adds cell libraries to the database, so that repair can take their cells. The Liberty
# is then read after them: read before, it left the added cells unlinked, and repair found no
# swap to them.
if {[info exists ::env(ECO_LEFS)] && $::env(ECO_LEFS) ne ""} {
    read_db $::env(DATABASE)
    foreach lef $::env(ECO_LEFS) {
        if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
            read_lef -library $lef
        }
    }
    eco_read_liberty
} else {
    eco_read_liberty
    read_db $::env(DATABASE)
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The layout tool's extraction reaches the timer only through a SPEF, which each corner reads.
# The constraints come after it: their port budgets count from the register of mean clock
# arrival, chosen when they are read, and chosen without parasitics that register read 22 ps
# away from sign-off's on a partition's scan input.
proc eco_parasitics {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OUTPUT).eco.spef
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}
define_process_corner -ext_model_index 0 X
eco_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco before, $::env(ECO_SDC):"
report_worst_slack -max
report_worst_slack -min

# ECO_REPORT_ONLY reads the database in another mode and repairs nothing, so that the flow can
# see what one mode's repair cost the other
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
    exit 0
}

# Repair on extracted wires, route the changes and extract again; bad rounds are undone.
# ECO_ARGS and ECO_OPT_CONFIG come from tools.mk for each level.
if {[info exists ::env(ECO_OPT_CONFIG)] && $::env(ECO_OPT_CONFIG) ne ""} {
    set_opt_config {*}$::env(ECO_OPT_CONFIG)
}
set eco_args {}
if {[info exists ::env(ECO_ARGS)]} {
    set eco_args $::env(ECO_ARGS)
}

# ECO_LIMIT_ROOTS makes a session that repairs slew and load limits on the buffer trees of these
# ports alone. Ports held by case analysis drive constant nets, on which the timer of this tool
# reads no slew, while sign-off reads the slew that the tree gives: the case analysis is lifted
# on them, every net outside their trees is held for the session (dont_touch), and setup and hold
# are not repaired.
set held_nets {}
if {[info exists ::env(ECO_LIMIT_ROOTS)] && $::env(ECO_LIMIT_ROOTS) ne ""} {
    set block [ord::get_db_block]
    set todo {}
    foreach port [get_ports $::env(ECO_LIMIT_ROOTS)] {
        catch {unset_case_analysis $port}
        lappend todo [[$block findBTerm [get_full_name $port]] getNet]
    }
    set tree [dict create]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $tree [$net getName]]} {
            continue
        }
        dict set tree [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $tree [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "eco limits: [dict size $tree] nets in the trees of $::env(ECO_LIMIT_ROOTS), [llength $held_nets] nets held"
    set eco_args [concat $eco_args -skip_hold -repair_args [list [list -setup_margin -100000]]]
}

# ECO_ROUNDS: rounds of repair and routing, 3 unless the level gives more
set eco_rounds 3
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
    set eco_rounds $::env(ECO_ROUNDS)
}
repair_routed_timing -rounds $eco_rounds -hold_margin $::env(ECO_HOLD_MARGIN) {*}$eco_args \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
foreach net $held_nets {
    $net setDoNotTouch 0
}

# ECO_SWAP_ARGS: then setup repair by threshold swaps alone, on parasitics extracted afresh (the
# routed repair leaves its working ones in the session, on which the swaps were taken back). A
# swap keeps the cell's footprint and pins, so nothing is routed again.
if {[info exists ::env(ECO_SWAP_ARGS)] && $::env(ECO_SWAP_ARGS) ne ""} {
    eco_parasitics
    repair_timing -setup -sequence vt_swap {*}$::env(ECO_SWAP_ARGS)
}

# A swap repair that is taken back can keep a hold buffer that it added and leave that
# buffer's nets without wires (GRT-1347 on top route 24), and extraction then stops on the open
# net. The router wires such nets and keeps every sound wire where it is.
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open_nets
    }
}
if {$open_nets > 0} {
    if {![info exists ::env(ECO_ROUTING_LAYERS)]} {
        error "eco: $open_nets nets without wires, and no ECO_ROUTING_LAYERS to route them on"
    }
    puts "eco: $open_nets nets without wires, routed again"
    lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

eco_parasitics
puts "eco after, $::env(ECO_SDC):"
report_worst_slack -max
report_worst_slack -min
write_db $::env(OUTPUT)
