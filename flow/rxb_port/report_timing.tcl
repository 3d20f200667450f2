# Slow-corner timing of a placed stage, by clock, with the worst paths

foreach liberty [glob $::env(LIBERTY_DIR)/*.lib] { read_liberty $liberty }
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports

foreach clock {core_clk lane_rx0 lane_rx1 lane_rx2 lane_rx3 lane_rx4 lane_rx5 lane_rx6 lane_rx7} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1000000]
    set worst [get_property [lindex $paths 0] slack]
    set total 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts [format "timing: %-9s paths %6d  WNS %8.1f ps  TNS %10.1f ps" $clock [llength $paths] $worst $total]
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 40 -format end > $reports/setup_core_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
