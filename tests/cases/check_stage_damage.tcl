# ============================================================================
# check_stage_damage.tcl : damaged stages for the stage gate self-test
# ============================================================================

# Each damage breaks one rule of the stage gate in memory, and the database
# is never written back. check_selftest.py sets the environment.

source $::env(FLOW_DIR)/scripts/common.tcl
load_stage $::env(STAGE_ODB) slow

set block  [ord::get_db_block]
set damage $::env(DAMAGE)

proc first_macro {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    error "no macro to damage"
}

proc move_macro {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------

switch -- $damage {
    none {
    }
    sdc_unmatched {
        # A copy of the level's SDC with one port that does not exist
        set copy $build_dir/damaged_[file tail $level(sdc)]
        file copy -force $level(sdc) $copy
        set channel [open $copy a]
        puts $channel "set_output_delay -clock clk_core 1.0 \[get_ports no_such_port\]"
        close $channel
        set level(sdc) $copy
    }
    unconstrained {
        # A new output port on a register output, with no output delay
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
                break
            }
        }
        set bterm [odb::dbBTerm_create [[$inst findITerm Q] getNet] damage_out]
        $bterm setIoType OUTPUT
    }
    macro_overlap {
        set inst [first_macro $block]
        set other {}
        foreach candidate [$block getInsts] {
            if {[[$candidate getMaster] isBlock] && $candidate ne $inst} {
                set other $candidate
                break
            }
        }
        set box [$other getBBox]
        move_macro $inst [$box xMin] [$box yMin]
    }
    macro_off_grid {
        set inst [first_macro $block]
        lassign [$inst getLocation] x y
        move_macro $inst [expr {$x + 1}] $y
    }
    macro_outside {
        set inst [first_macro $block]
        set core [$block getCoreArea]
        lassign [$inst getLocation] x y
        move_macro $inst $x [expr {[$core yMax] - 1000}]
    }
    macro_orientation {
        # Turned in place, so only the orientation is wrong
        set inst [first_macro $block]
        set before [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R90" ? "R270" : "R90"}]
        set after [$inst getBBox]
        $inst setLocation [expr {$x + [$before xMin] - [$after xMin]}] [expr {$y + [$before yMin] - [$after yMin]}]
        $inst setPlacementStatus FIRM
    }
    supply_pin {
        # One macro supply pin taken off its net
        set inst [first_macro $block]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                $iterm disconnect
                break
            }
        }
    }
    supply_grid {
        # Every VDD strap and via over one macro removed, which leaves the
        # macro's own supply stripes apart from the grid
        set box [[first_macro $block] getBBox]
        foreach swire [[$block findNet VDD] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin]
                        && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
                    odb::dbSBox_destroy $sbox
                }
            }
        }
    }
    default {
        error "unknown damage $damage"
    }
}
puts "damage: $damage"

set check_stage_name $::env(STAGE_NAME)
source $flow_dir/scripts/check_stage.tcl
