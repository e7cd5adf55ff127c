# ============================================================================
# gate_clones.tcl : clock gates copied beside their sink groups
# ============================================================================

# A clock gate whose registers lie far apart drives a gated tree across the
# partition, and its long branches broke the clock slew limit at the
# typical corner. The sinks of such a gate are cut into groups by repeated
# halving along the wider side until each group fits the reach, and every
# group after the first gets a copy of the gate at its centre, on the same
# clock, enable and test enable. The tree is then built below each copy.

proc gate_sink_groups {sinks reach} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $reach || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [gate_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
                   [gate_sink_groups [lrange $sorted $half end] $reach]]
}

set block  [ord::get_db_block]
set reach  [expr {round($cts(gate_reach) * [$block getDbUnitsPerMicron])}]
set gates  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells} {
        lappend gates $inst
    }
}

set copies 0
set split_gates 0
foreach gate $gates {
    set output [$gate findITerm $cts(gate_output)]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set groups [gate_sink_groups $sinks $reach]
    if {[llength $groups] == 1} {
        continue
    }
    incr split_gates

    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]

        # The first group keeps the gate, moved to its centre
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set branch [odb::dbNet_create $block "${name}_gclk"]
        $branch setSigType CLOCK
        [$copy findITerm $cts(gate_output)] connect $branch
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $branch
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
        incr index
    }
}
puts "Clock gates copied to their sink groups: $split_gates gates, $copies copies"
