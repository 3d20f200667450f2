# Lane columns: each lane's elastic buffer and reset synchronizer stay under its pins

# The lane logic would otherwise follow the deskew and land far from its own pins, which
# stretches the lane clock trees and the Gray pointer paths. A region of the column's width and
# LANE_REGION_HEIGHT from the core's south edge holds the lane's instances, and other cells may
# still use the space they leave.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set height [expr {round($::env(LANE_REGION_HEIGHT) * $dbu)}]

set lane 0
foreach column $::lane_columns {
    lassign $column x_begin x_end
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {max(round($x_begin * $dbu), [$core xMin])}] [$core yMin] \
        [expr {min(round($x_end * $dbu), [$core xMax])}] [expr {[$core yMin] + $height}]
    set group [odb::dbGroup_create $region lane_$lane]
    set members 0
    foreach inst [$block getInsts] {
        # Names keep the escapes of the netlist (g_lane\[3\].u_eb...)
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix [list "g_lane\[$lane\]." "g_lane_reset\[$lane\]."] {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                $group addInst $inst
                incr members
            }
        }
    }

    # Read mux
    # Synthesis leaves the elastic buffer's read mux unnamed, so the placer would put it above
    # the column, between the entries and the deskew, and draw every entry bit (EB_DEPTH times
    # the lane's width) across the column's top edge. Gates fed only by the lane's own cells
    # join the lane, a level at a time, so only the mux outputs leave the column. The decoded
    # full flag puts the entries' load muxes ten levels behind the lane's registers, and a
    # column that stopped at eight left them above its top edge and overflowed global routing.
    set absorbed 0
    for {set level 0} {$level < 32} {incr level} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]} {
                continue
            }
            set inputs 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                set driver NULL
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                        break
                    }
                }
                incr inputs
                if {$driver eq "NULL" || [$driver getGroup] ne $group} {
                    set inside 0
                    break
                }
            }
            if {$inside && $inputs > 0} {
                lappend joined $inst
            }
        }
        if {[llength $joined] == 0} {
            break
        }
        foreach inst $joined {
            $group addInst $inst
        }
        incr absorbed [llength $joined]
    }
    puts "lane_regions: lane $lane, $members instances in x [format %.1f $x_begin] to [format %.1f $x_end] um, $absorbed gates of its read side joined"
    incr lane
}
