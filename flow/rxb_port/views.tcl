# Abstract and timing view of the placed partition for one corner
# Each corner is written in a session of its own: with several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The SDC copy has no set_driving_cell, which would add the port driver into every arc
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rxb_port_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
