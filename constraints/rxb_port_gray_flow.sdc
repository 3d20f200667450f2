# rxb_port, layout only: tighter bound on the Gray pointer bits (ps)
#
# Appended to the functional constraints from the floorplan through the tree step's repair.
# The sign-off bound leaves placement free to spread a bus's bits over much of it, so each bit
# gets a bound well inside it here, which keeps every bus short and its bits alike. Sign-off, the
# routed ECO and the views read the functional constraints alone.

set write_pointers [get_cells -hierarchical *.u_eb.wr_ptr_gray*]
set write_pointer_sync [get_cells -hierarchical *.u_eb.u_wr_ptr_sync.stage_first*]
set_max_delay 160 -ignore_clock_latency -from $write_pointers -to $write_pointer_sync

set read_pointers [get_cells -hierarchical *.u_eb.rd_ptr_gray*]
set read_pointer_sync [get_cells -hierarchical *.u_eb.u_rd_ptr_sync.stage_first*]
set_max_delay 160 -ignore_clock_latency -from $read_pointers -to $read_pointer_sync
