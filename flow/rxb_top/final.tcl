# rxb_top final timing on extracted parasitics, netlist and DEF for the GDS merge

source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(RESULTS_DIR)/5_4_fill.odb
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef
report_stage final

write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/final_pg.v
