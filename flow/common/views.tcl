# Hand-off views of a routed level, one corner or one mode a session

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
# the SPEF, so it is read back before anything is timed. A mode session reads the slow SPEF.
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
