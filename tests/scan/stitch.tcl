# Stitch or check a placed database outside the layout flow, and write its netlist
read_db $::env(SCAN_DATABASE)
source [file join [file dirname [info script]] .. .. flow common scan_stitch.tcl]
if {[info exists ::env(SCAN_STITCHED_DATABASE)]} {
    write_db $::env(SCAN_STITCHED_DATABASE)
}
write_verilog $::env(SCAN_NETLIST)
