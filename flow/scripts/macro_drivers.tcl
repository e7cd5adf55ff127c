# ============================================================================
# macro_drivers.tcl : gates that drive one macro pin moved to it
# ============================================================================

# A gate whose only load is a macro input (the SRAM enable behind the scan
# enable) is placed by its inputs, and global placement left such gates up
# to 400 um from the pin. Each one is moved onto its pin, and legalization
# then puts it in the nearest row outside the halo. Flip-flops are not moved
# because their scan links give them a second load, and tie cells have no
# input and stay where global placement put them.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach pin [$macro getITerms] {
        if {[$pin getIoType] ne "INPUT" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$iterm getInst]
            set inputs 0
            foreach driver_pin [$driver getITerms] {
                if {[$driver_pin isInputSignal]} {
                    incr inputs
                }
            }
            if {$inputs == 0 || [$driver getPlacementStatus] ne "PLACED"} {
                continue
            }

            # Flip-flops of a level whose chains are not stitched yet have
            # the macro pin as their only load. At the top, some 40 of them
            # sit on each partition's south pins, and stacked on the pins
            # they overfilled the band's rows for the legalizer.
            if {[[$driver getMaster] isSequential]} {
                continue
            }
            set box [$pin getBBox]
            $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            incr moved
        }
    }
}
puts "Macro pin drivers moved: $moved"

# A register that captures an SRAM output is moved onto the output pin as
# well, so that the SRAM drives only a short wire (its Liberty allows
# 64 fF) and the register's own output takes the long run to the logic.
# Global placement left these registers up to 300 um from their pins.
set captured 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach pin [$macro getITerms] {
        if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set register [$iterm getInst]
            if {$iterm eq $pin || ![[$register getMaster] isSequential] || [$register getPlacementStatus] ne "PLACED"} {
                continue
            }
            set box [$pin getBBox]
            $register setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            incr captured
        }
    }
}
puts "SRAM output registers moved: $captured"
