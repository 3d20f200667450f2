# Read registers at the SRAM pins
#
# Each SRAM's read data goes straight into a register of its queue. Left to the placer, those
# registers sat between the SRAM and the crossbar, so the read path took the SRAM's access time
# and up to 600 ps of repeaters in one cycle (top route 9, g_ram[1] to read_word[88]). Each one
# is put beside its pin in the channel and held there through global placement, so the long
# wire comes after the register, where a whole cycle is left for it. Only the SRAM slices
# given are taken: slice 0 also feeds the header fields into the scheduler loop. A register goes
# the given fraction of the way from its pin to the centre of the stream data ports, so that the
# SRAM's access and the crossbar's wire share the distance.

proc read_registers_place {slices fraction} {
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    set ports 0
    foreach bterm [$block getBTerms] {
        if {![string match {mem*_data*} [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set pin_box [$bpin getBBox]
            set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr ports
        }
    }
    if {$ports == 0} {
        error "read_registers: no stream data port"
    }
    set centre_x [expr {$sum_x / $ports}]
    set centre_y [expr {$sum_y / $ports}]
    set dbu [$block getDefUnits]
    set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set gap [expr {round(0.3 * $dbu)}]
    set moved {}
    set count 0

    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getType] ne "BLOCK" || ![string match fakeregfile* [[$sram getMaster] getName]]} {
            continue
        }
        if {![regexp {g_ram\\?\[([0-9]+)\\?\]} [$sram getName] -> slice] || $slice ni $slices} {
            continue
        }
        set box [$sram getBBox]
        set orient [$sram getOrient]

        foreach iterm [$sram getITerms] {
            if {![$iterm isOutputSignal] || ![string match rdata_out* [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $sram || ![[$inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
                    continue
                }
                set width [[$inst getMaster] getWidth]

                # Pins face the pair channel: east edge when mirrored, west edge otherwise
                if {$orient eq "MY"} {
                    set x [expr {[$box xMax] + $gap}]
                } else {
                    set x [expr {[$box xMin] - $gap - $width}]
                }
                set x [expr {round($x + $fraction * ($centre_x - $x))}]
                set y [expr {round($pin_y + $fraction * ($centre_y - $pin_y))}]
                set y [expr {($y / $site_height) * $site_height}]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend moved $inst
                incr count
            }
        }
    }
    if {$count == 0} {
        error "read_registers: no register loads an SRAM's read data"
    }
    puts "read_registers: $count read registers placed at their SRAM pins"
    return $moved
}
