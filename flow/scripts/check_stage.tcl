# ============================================================================
# check_stage.tcl : stage gate on constraints, macros and supplies
# ============================================================================

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc stage_result {item measured misses {details {}}} {
    global stage_results
    lappend stage_results [list $item $measured $misses $details]
}

proc stage_first {names {count 5}} {
    set shown [join [lrange $names 0 [expr {$count - 1}]] ", "]
    if {[llength $names] > $count} {
        append shown " and [expr {[llength $names] - $count}] more"
    }
    return $shown
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns about a name that matches nothing (STA-0349, 0363, 0366,
# 0471 and others) and then drops the constraint, so every warning or error
# printed while the SDC is read fails the stage. The SDC is read again here,
# which is safe only before the clock tree: OpenSTA can't replace an input
# delay that has a reference pin.
proc stage_check_sdc {sdc} {
    if {![file readable $sdc]} {
        stage_result "sdc" "$sdc not readable" 1
        return
    }
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::redirectStringEnd]
    set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
    if {$failed} {
        lappend problems "read_sdc stopped: $message"
    }
    stage_result "sdc" "[file tail $sdc], [llength $problems] warnings or errors" [llength $problems] $problems
}

# Scan inputs of the flip-flops are open until the chains are stitched, so an
# open SCD or SCE pin is counted apart. Any other unconstrained endpoint, and
# anything else that check_setup reports, fails the stage.
proc stage_open_scan_pins {block} {
    set open [dict create]
    foreach inst [$block getInsts] {
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] in {NULL ""}} {
                dict set open "[string map {\\ ""} [$inst getName]]/$pin" 1
            }
        }
    }
    return $open
}

proc stage_check_setup {block} {
    utl::redirectStringBegin
    set clean [check_setup -verbose]
    set text [utl::redirectStringEnd]

    set open_pins [stage_open_scan_pins $block]
    set section ""
    set problems {}
    set unstitched 0
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error): (.*)$} $line -> kind heading]} {
            set section $heading
            if {![regexp {unconstrained endpoint} $heading]} {
                lappend problems "$kind: $heading"
            }
            continue
        }
        set name [string trim $line]
        if {$name eq "" || ![regexp {unconstrained endpoint} $section]} {
            continue
        }
        if {[dict exists $open_pins $name]} {
            incr unstitched
        } else {
            lappend problems "unconstrained endpoint $name"
        }
    }
    if {!$clean && [llength $problems] == 0 && $unstitched == 0} {
        lappend problems "check_setup reported a problem that was not parsed"
    }
    stage_result "check_setup" "[llength $problems] problems, $unstitched open scan pins" [llength $problems] $problems
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc stage_orientation_allowed {master orient} {
    switch -- $orient {
        R0                  { return 1 }
        MX                  { return [$master getSymmetryX] }
        MY                  { return [$master getSymmetryY] }
        R180                { return [expr {[$master getSymmetryX] && [$master getSymmetryY]}] }
        R90 - R270          { return [$master getSymmetryR90] }
        MXR90 - MYR90       { return [expr {[$master getSymmetryR90] && ([$master getSymmetryX] || [$master getSymmetryY])}] }
    }
    return 0
}

# Orientation a level's floorplan asks for, by instance pattern. A hardened
# partition keeps its south edge south, so it may only be mirrored in x.
proc stage_expected_orientation {inst} {
    global floorplan
    set name [string map {\\ ""} [$inst getName]]
    if {[info exists floorplan(columns)]} {
        foreach column $floorplan(columns) {
            lassign $column pattern orient
            if {[string match $pattern $name]} {
                return [list $orient]
            }
        }
    }
    if {[[$inst getMaster] getName] eq "ase_part"} {
        return {R0 MY}
    }
    return {}
}

proc stage_check_macros {block} {
    set dbu        [$block getDbUnitsPerMicron]
    set grid       [expr {max(1, [[$block getTech] getManufacturingGrid])}]
    set core       [$block getCoreArea]
    set origin_y   [expr {round(15.12 * $dbu)}]
    set origin_x   [expr {round(0.48 * $dbu)}]
    set macros {}
    set problems {}

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    foreach inst $macros {
        set name   [string map {\\ ""} [$inst getName]]
        set master [$inst getMaster]
        set box    [$inst getBBox]
        set orient [$inst getOrient]

        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} {
                lappend problems "$name is off the manufacturing grid"
                break
            }
        }
        if {[$master getName] eq "ase_part"
                && ([$box yMin] % $origin_y || [$box xMin] % $origin_x)} {
            lappend problems "$name origin is off the 15.12 by 0.48 um grid"
        }
        if {![stage_orientation_allowed $master $orient]} {
            lappend problems "$name in $orient, which [$master getName] does not allow"
        }
        set expected [stage_expected_orientation $inst]
        if {[llength $expected] > 0 && $orient ni $expected} {
            lappend problems "$name in $orient, expected [join $expected { or }]"
        }
    }

    for {set i 0} {$i < [llength $macros]} {incr i} {
        set first [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set second [[lindex $macros $j] getBBox]
            if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
                    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
                lappend problems "[string map {\\ ""} [[lindex $macros $i] getName]] overlaps [string map {\\ ""} [[lindex $macros $j] getName]]"
            }
        }
    }
    stage_result "macros" "[llength $macros] macros, [llength $problems] problems" [llength $problems] $problems
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc stage_check_supplies {block stage} {
    if {$stage eq "floorplan"} {
        stage_result "supplies" "not built before the grid stage" 0
        return
    }
    set problems {}

    foreach {name kind} {VDD POWER VSS GROUND} {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} {
            lappend problems "no net $name"
        } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
            lappend problems "$name is [$net getSigType], not a special $kind net"
        }
    }

    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $kind} {
                lappend open "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        lappend problems "[llength $open] supply pins not on a supply net of their kind: [stage_first $open]"
    }

    # Cells are on rows only after detailed placement, so earlier stages
    # check the grid and the macros alone.
    set mode [expr {$stage in {grid global_place} ? "-floorplanning" : ""}]
    foreach name {VDD VSS} {
        if {[$block findNet $name] in {NULL ""}} {
            continue
        }
        utl::redirectStringBegin
        set failed [catch {check_power_grid -net $name {*}$mode} connected]
        set text [utl::redirectStringEnd]
        if {$failed || $connected != 1} {
            set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM-\d+\].*$} $text]
            lappend problems "check_power_grid $mode on $name failed: [stage_first $lines 3]"
        }
    }
    stage_result "supplies" "VDD and VSS, [llength $problems] problems" [llength $problems] $problems
}

# ----------------------------------------------------------------------------
# Gate
# ----------------------------------------------------------------------------

# The stage is named by the caller in check_stage_name, or else taken from
# what the database holds: no supply net yet is a floorplan, and fewer than
# half of the standard cells placed (tie cells are placed early) is a grid.
proc stage_from_database {block} {
    if {[$block findNet VDD] in {NULL ""} && [$block findNet VSS] in {NULL ""}} {
        return floorplan
    }
    set cells 0
    set placed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore]} {
            incr cells
            if {[$inst isPlaced]} {
                incr placed
            }
        }
    }
    return [expr {2 * $placed > $cells ? "global_place" : "grid"}]
}

proc check_stage {{stage ""}} {
    global stage_results level design
    set stage_results {}
    set block [ord::get_db_block]
    if {$stage eq ""} {
        set stage [stage_from_database $block]
        puts "check_stage: stage taken as $stage from the database"
    }

    if {[llength [get_lib_cells -quiet */sg13g2_buf_1]] == 0} {
        read_timing_views slow
    }

    # Python stages run from their own folder, so the SDC path is taken from
    # the repository root.
    set sdc $level(sdc)
    if {[file pathtype $sdc] ne "absolute"} {
        set sdc [file join [file dirname [file normalize $::env(FLOW_DIR)]] $sdc]
    }
    stage_check_sdc $sdc
    stage_check_setup $block
    stage_check_macros $block
    stage_check_supplies $block $stage

    puts ""
    puts "Stage check of $design after $stage"
    puts ""
    puts [format "  %-12s %-48s %s" item measured result]
    set failed {}
    foreach row $stage_results {
        lassign $row item measured misses details
        puts [format "  %-12s %-48s %s" $item $measured [expr {$misses ? "FAIL" : "pass"}]]
        if {$misses} {
            lappend failed $item
        }
    }
    foreach row $stage_results {
        lassign $row item measured misses details
        foreach detail [lrange $details 0 9] {
            puts "  $item: $detail"
        }
        if {[llength $details] > 10} {
            puts "  $item: and [expr {[llength $details] - 10}] more"
        }
    }
    puts ""
    if {[llength $failed] > 0} {
        puts "STAGE CHECK FAIL $design $stage: [join $failed {, }]"
        exit 1
    }
    puts "STAGE CHECK PASS $design $stage"
}

if {[info exists ::check_stage_name]} {
    check_stage $::check_stage_name
} else {
    check_stage
}
