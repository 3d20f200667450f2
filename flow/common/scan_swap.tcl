# Scan flops: every DFFHQN becomes the SDFH of the same size and flavour

# The layout tool cannot swap masters whose pins differ, so each flop is rebuilt under its own
# name. SDFH stores !D like DFFHQN while SE is low, so D, CLK and QN keep their nets. SI takes the
# flop's own QN until the chains are stitched after global placement, which leaves no input open
# and changes nothing in functional mode. The reset synchronizer flops (DFFASRHQN) have no scan
# twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
    incr swapped
}
puts "scan_swap: $swapped flops now SDFH"

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
        && ![string match DFFASRHQN* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
}

# Constraints again
# The rebuilt flops took the exceptions that named them along when they went, so the level's
# constraints are read once more and bind to the new instances.
read_sdc $::env(SCAN_SDC_FILE)
