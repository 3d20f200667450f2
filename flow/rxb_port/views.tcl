# Abstract and timing view of the partition for one corner and mode
# Each corner is written in a session of its own: with several corners loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The SDC copy has no set_driving_cell, which would add the port driver into every arc
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Behind a built tree the clocks are propagated, so the view carries the tree's latency as
# its clock tree path. A routed partition is extracted, a placed one estimated.
switch $::env(VIEW_STAGE) {
  place {
    estimate_parasitics -placement
  }
  cts {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  route {
    set_propagated_clock [all_clocks]
    if {[info exists ::env(VIEW_SPEF)]} {
      read_spef $::env(VIEW_SPEF)
    } else {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      # The extraction reaches the timer only through a SPEF. Without this the models of routes
      # 7 to 11 carried no wires, and q_valid left the slow model about 60 ps early.
      set spef [file rootname $::env(VIEW_LIB)].spef
      write_spef $spef
      read_spef $spef
    }
  }
}

write_timing_model -library_name rxb_port_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
