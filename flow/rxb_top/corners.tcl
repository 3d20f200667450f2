# Technology, cell and macro views at the slow and fast corners, for the stages after placement

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Setup is judged at the slow corner and hold at the fast one. The SRAM has a typical view only,
# which serves at both, with the derates of the constraints.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Behind a built tree the port budgets count from the mean clock arrival at the registers, which
# the constraints find only with ::clock_tree_built set. Without it they count from the ideal
# edge, 586 ps ahead of the registers, and repair chased phantom misses of 400 ps on the ports.
proc read_stage {database {tree_built 1}} {
    set ::clock_tree_built $tree_built
    read_db $database
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
    # The repair settings of the tool layer, if it gives any
    if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
        source $::env(REPAIR_SETTINGS_TCL)
    }
}

proc write_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
}

proc report_stage {name} {
    set reports $::env(RESULTS_DIR)/reports
    file mkdir $reports
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -corner slow -group_path_count 40 -sort_by_slack -format summary \
        > $reports/${name}_worst_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 40 -sort_by_slack -format summary \
        > $reports/${name}_worst_hold.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/${name}_setup_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
}
