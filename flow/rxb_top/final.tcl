# rxb_top final timing on extracted parasitics, netlist and DEF for the GDS merge

source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(RESULTS_DIR)/5_5_swap.odb
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final.spef

# The extraction above serves one corner only: the final report of top route 4 read -84.6 ps
# of setup where the same layout with its SPEF read into each corner reads -364.8 ps, as
# sign-off does. So the SPEF is read back into both corners before the report.
read_spef -corner slow $::env(RESULTS_DIR)/final.spef
read_spef -corner fast $::env(RESULTS_DIR)/final.spef
report_stage final

write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/final_pg.v
