# Technology, cell and macro views

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

proc read_stage {database} {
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
