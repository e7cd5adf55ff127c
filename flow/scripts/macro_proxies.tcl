# ============================================================================
# macro_proxies.tcl : upright stand-ins for rotated macros in placement
# ============================================================================

# Global placement of this OpenROAD build places the pins of an R90 or R270
# macro as if it turned about the wrong centre: every SRAM pin was seen
# (W - H) / 2 = 332.85 um off, across the neighbouring macro, and the cells
# that tie or register SRAM pins landed on the far side of the B and R
# columns. The blockage itself was right. During global placement each
# rotated macro therefore stands in as an upright master of its placed size
# with a small pin at each pin's placed centre. The real master and
# orientation are put back before anything else reads the database.

proc macro_proxies_on {} {
    global macro_proxies build_dir
    set macro_proxies {}
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Stand-in views are written as LEF, so that the timing network learns
    # the new masters the same way as every other view.
    set lef $build_dir/macro_proxies.lef
    set channel [open $lef w]
    puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    set rotated {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set name proxy_[llength $rotated]
        lappend rotated [list $inst $name]
        puts $channel "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
        puts $channel "  SIZE [expr {double([$box xMax] - $x0) / $units}] BY [expr {double([$box yMax] - $y0) / $units}] ;"
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "macro_proxies: pin [$mterm getName] of [$inst getName] has no shape"
            }
            set x [expr {double($x - $x0) / $units}]
            set y [expr {double($y - $y0) / $units}]
            puts $channel "  PIN [$mterm getName]\n    DIRECTION [$mterm getIoType] ;\n    USE [$mterm getSigType] ;"
            puts $channel "    PORT\n      LAYER $layer ;\n        RECT [format "%.3f %.3f %.3f %.3f" [expr {$x - 0.05}] [expr {$y - 0.05}] [expr {$x + 0.05}] [expr {$y + 0.05}]] ;\n    END\n  END [$mterm getName]"
        }
        puts $channel "END $name\n"
    }
    puts $channel "END LIBRARY"
    close $channel
    if {$rotated eq {}} {
        return
    }
    read_lef $lef

    # The timing network also needs a cell for each stand-in before a master
    # can be swapped. The stand-in cells have no pins or arcs, so paths
    # through the SRAMs are not timed during global placement, and the
    # warning for every pin that the cells lack is suppressed.
    set liberty [file rootname $lef].lib
    set channel [open $liberty w]
    puts $channel "library (macro_proxies) {\n  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;"
    puts $channel "  current_unit : \"1mA\" ;\n  capacitive_load_unit (1, pf) ;\n  pulling_resistance_unit : \"1kohm\" ;"
    foreach entry $rotated {
        lassign $entry inst name
        puts $channel "  cell ($name) {\n    area : 0 ;"
        puts $channel "  }"
    }
    puts $channel "}"
    close $channel
    suppress_message ORD 2002
    read_liberty $liberty
    unsuppress_message ORD 2002

    set lib [[ord::get_db] findLib [file rootname [file tail $lef]]]
    foreach entry $rotated {
        lassign $entry inst name
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set status [$inst getPlacementStatus]
        lappend macro_proxies [list $inst [$inst getMaster] [$inst getOrient] $x0 $y0 $status]
        $inst setPlacementStatus PLACED
        if {![$inst swapMaster [$lib findMaster $name]]} {
            error "macro_proxies: [$inst getName] does not take its stand-in"
        }
        $inst setOrient R0
        $inst setLocation $x0 $y0
        $inst setPlacementStatus $status
    }
    puts "Macro stand-ins for placement: [llength $macro_proxies]"
}

proc macro_proxies_off {} {
    global macro_proxies
    foreach entry $macro_proxies {
        lassign $entry inst master orient x0 y0 status
        $inst setPlacementStatus PLACED
        if {![$inst swapMaster $master]} {
            error "macro_proxies: [$inst getName] does not take its master back"
        }
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus $status
        set box [$inst getBBox]
        if {[$box xMin] != $x0 || [$box yMin] != $y0} {
            error "macro_proxies: [$inst getName] moved while restored"
        }
    }

    # The stand-in library stays loaded but unused, so it is not written out
    # with the database.
    # A level without rotated macros loads no stand-in library
    set lib [[ord::get_db] findLib macro_proxies]
    if {$lib eq "NULL"} {
        set macro_proxies {}
        return
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getLib] eq $lib} {
            error "macro_proxies: [$inst getName] still uses a stand-in"
        }
    }
    odb::dbLib_destroy $lib
    set macro_proxies {}
}
