# rxb_top fill cells, after the routed ECO

source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(RESULTS_DIR)/5_3_eco.odb
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_stage 5_4_fill
