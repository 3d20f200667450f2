# Bad inputs for the chain check: one fault (SCAN_FAULT) put into a stitched database, then the
# check alone, which must fail
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# Flops of a chain, along the scan inputs from its scan_in port
proc chain_flops {bit} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            switch -- [[$iterm getMTerm] getName] {
                SI { set next $inst; set output QN }
                D { if {[string match scan_lockup_* [$inst getName]]} { set next $inst; set output Q } }
            }
        }
        if {$next eq ""} { return $flops }
        if {$output eq "QN"} { lappend flops $next }
        set net [[$next findITerm $output] getNet]
    }
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

switch $::env(SCAN_FAULT) {
    swap {
        set first [lindex [chain_flops 2] 10]
        set second [lindex [chain_flops 3] 10]
        set first_net [[$first findITerm SI] getNet]
        move_pin [$first findITerm SI] [[$second findITerm SI] getNet]
        move_pin [$second findITerm SI] $first_net
        puts "fault: swapped SI of [$first getName] and [$second getName]"
    }
    leave_out {
        lassign [lrange [chain_flops 0] 19 21] before left after
        move_pin [$after findITerm SI] [[$before findITerm QN] getNet]
        move_pin [$left findITerm SI] [[$left findITerm QN] getNet]
        puts "fault: [$left getName] left out of chain 0"
    }
    first_stage_end {
        set done 0
        for {set bit 0} {$bit < 4 && !$done} {incr bit} {
            set flops [chain_flops $bit]
            for {set index 0} {$index < [llength $flops] - 1} {incr index} {
                set first [lindex $flops $index]
                if {![regexp {sync[^.]*\.stage_first} [$first getName]]} { continue }
                set second [lindex $flops [expr {$index + 1}]]
                move_pin [$second findITerm SI] [[$second findITerm QN] getNet]
                foreach iterm [[[$block findBTerm "scan_out\[$bit\]"] getNet] getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT"} {
                        foreach input [[$iterm getInst] getITerms] {
                            if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                                move_pin $input [[$first findITerm QN] getNet]
                            }
                        }
                    }
                }
                puts "fault: chain $bit cut after [$first getName]"
                set done 1
                break
            }
        }
        if {!$done} { error "fault: no synchronizer first stage found" }
    }
    no_lockup {
        set latch [$block findInst scan_lockup_0_0]
        foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { move_pin $iterm [[$latch findITerm D] getNet] }
        }
        puts "fault: [$latch getName] bypassed"
        odb::dbInst_destroy $latch
    }
    lane_end {
        set last ""
        foreach flop [chain_flops 0] {
            foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]]} {
                    set last $flop
                    set latch_input $iterm
                }
            }
        }
        if {$last eq ""} { error "fault: chain 0 passes no lockup latch" }
        set output [[$last findITerm QN] getNet]
        move_pin $latch_input [odb::dbNet_create $block fault_open]
        foreach iterm [[[$block findBTerm "scan_out\[0\]"] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                        move_pin $input $output
                    }
                }
            }
        }
        puts "fault: chain 0 ends on [$last getName], before its last lockup latch"
    }
    default { error "fault: unknown SCAN_FAULT $::env(SCAN_FAULT)" }
}

source [file join [file dirname [info script]] .. .. flow common scan_stitch.tcl]
