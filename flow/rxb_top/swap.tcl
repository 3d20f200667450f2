# rxb_top threshold swaps on the filled database, named instance by instance
#
# Each entry of TOP_SWAPS is INSTANCE:MASTER. A swap between flavours of one cell keeps its
# footprint and pins, so the routing stays as it is and only the extraction and the GDS are
# redone. The stage fails on a name that matches no instance or a master of another footprint.

source $::env(FLOW_DIR)/corners.tcl
read_stage $::env(RESULTS_DIR)/5_4_fill.odb

set block [ord::get_db_block]
set db [ord::get_db]
foreach entry $::env(TOP_SWAPS) {
    lassign [split $entry :] name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "swap: no instance $name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "swap: no master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "swap: $master_name does not share the footprint of [$old getName]"
    }
    puts "swap: $name [$old getName] -> $master_name"
    $inst swapMaster $master
}
check_placement
write_stage 5_5_swap
