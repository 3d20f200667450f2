# Synthesis of one level (rxb_port or rxb_top) with gatesyn, driven by tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The first file sets the units (ps, fF). Only the flavours in SYNTH_LIBS are read, so the Vt mix
# is decided by the file list and not by a later swap.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Sources from the level's file list
set sources {}
set includes {}
set list_file [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} { continue }
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        lappend includes {*}[split [string trimright $folder +] +]
    } else {
        lappend sources $line
    }
}
close $list_file

set rtl_options [list -top $top]
foreach folder $includes { lappend rtl_options -include $folder }
foreach setting $::env(SYNTH_PARAMETERS) { lappend rtl_options -parameter $setting }
read_rtl {*}$rtl_options {*}$sources

# Registers stay as written
# Constant and equal registers are kept too, because the sign-off RTL check pairs registers by
# name and cannot follow a register that synthesis merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Clock gates of the RTL
# The wrapper instances are dont_touch, so a gate whose enable is constant (the lane roots) still
# stays in the netlist.
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_checks -unconstrained -path_count 5 > $out/unconstrained.rpt
write_netlist $out/$top.v
