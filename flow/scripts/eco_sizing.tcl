# ============================================================================
# eco_sizing.tcl : resizing and output buffers on extracted parasitics
# ============================================================================

# Cells change in place with replace_cell, which keeps each net's extracted
# parasitics, so every step is timed on the routed wires.

source $::env(FLOW_DIR)/scripts/output_buffer.tcl

set ::eco_resized  0
set ::eco_buffered 0

# Drive strengths of each cell family (sg13g2_FAMILY_DRIVE) that the flow
# may use. Fill, decap, antenna, delay, tie, latch and clock gate cells
# keep their size.
set ::eco_sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {$name in $dont_use_cells || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} {
            continue
        }
        if {[regexp {fill|decap|antenna|dlygate|lgcp|tie|sighold|ebufn|einvn|_dl} $family]} {
            continue
        }
        dict lappend ::eco_sizes $family $drive
    }
}
dict for {family drives} $::eco_sizes {
    dict set ::eco_sizes $family [lsort -integer -unique $drives]
}

proc eco_stronger {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive] || ![dict exists $::eco_sizes $family]} {
        return ""
    }
    foreach size [dict get $::eco_sizes $family] {
        if {$size > $drive} {
            return ${family}_$size
        }
    }
    return ""
}

# The clock tree keeps its cells: its own stage builds and balances it
proc eco_clock_cell {inst} {
    regexp {^(clkbuf|clkload|delaybuf)} [get_full_name $inst]
}

# One step up in drive strength; 0 where there is none
proc eco_resize {inst} {
    if {[eco_clock_cell $inst]} {
        return 0
    }
    set stronger [eco_stronger [get_property $inst ref_name]]
    if {$stronger eq ""} {
        return 0
    }
    if {![replace_cell $inst [lindex [get_lib_cells */$stronger] 0]]} {
        return 0
    }
    incr ::eco_resized
    return 1
}

# Instances that drive a net with a pin over its slew or load limit
proc eco_violating_drivers {scene} {
    set report $::build_dir/reports/${::eco_out}_checks_$scene.txt
    tee -quiet -file $report [list report_check_types -max_slew -max_capacitance -violators -scenes $scene]
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set drivers [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            dict set drivers [get_full_name $inst] [list $inst $driver]
        }
    }
    return [dict values $drivers]
}

proc eco_size_electrical {scene {rounds 3}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set resized 0
        foreach entry [eco_violating_drivers $scene] {
            incr resized [eco_resize [lindex $entry 0]]
        }
        puts "ECO electrical round $round: $resized cells resized"
        if {$resized == 0} {
            break
        }
    }
}

# Cell stages of a path: {instance output_pin delay}, delay being the
# arrival step from the cell's input to its output
proc eco_path_stages {path} {
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend stages [list [get_cells -of_objects $pin] $pin [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $stages
}

proc eco_failing_paths {scene} {
    find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::eco_setup_target -scenes $scene
}

# Paths below this slack count as failing
set eco_setup_target 0.0

# Each round, every failing path resizes its slowest stage that has a
# stronger size, each cell once a round, until no path fails or a round
# changes nothing. A round that makes the worst slack worse is undone and
# ends the loop.
proc eco_size_setup {scene rounds {least_delay 0.15}} {
    set wns [sta::worst_slack -scene $scene -max]
    for {set round 1} {$round <= $rounds && $wns < $::eco_setup_target} {incr round} {
        set done [dict create]
        set resized 0
        set undo {}
        foreach path [eco_failing_paths $scene] {
            set best ""
            set best_delay $least_delay
            foreach stage [eco_path_stages $path] {
                lassign $stage inst pin delay
                set name [get_full_name $inst]
                if {$delay > $best_delay && ![dict exists $done $name] && ![eco_clock_cell $inst]
                    && [eco_stronger [get_property $inst ref_name]] ne ""} {
                    set best $inst
                    set best_delay $delay
                }
            }
            if {$best ne ""} {
                dict set done [get_full_name $best] 1
                set master [get_property $best ref_name]
                if {[eco_resize $best]} {
                    incr resized
                    lappend undo $best $master
                }
            }
        }
        set before $wns
        set wns [sta::worst_slack -scene $scene -max]
        puts [format "ECO setup round %d: %d cells resized, worst slack %.3f -> %.3f ns, TNS %.3f ns" \
                  $round $resized $before $wns [sta::total_negative_slack -scene $scene -max]]
        if {$wns < $before - 0.001} {
            foreach {inst master} $undo {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
                incr ::eco_resized -1
            }
            set wns [sta::worst_slack -scene $scene -max]
            puts [format "ECO setup round %d undone: worst slack %.3f ns" $round $wns]
            break
        }
        if {$resized == 0} {
            break
        }
    }
}

# A buffer at the output of a driver that has no stronger size and either
# breaks a slew or load limit or takes at least least_delay on a failing
# path (buffer_output: the loads keep their net, its name and its routes).
proc eco_buffer_weak_drivers {scene {least_delay 0.5}} {
    set candidates [dict create]
    foreach entry [eco_violating_drivers $scene] {
        lassign $entry inst pin
        dict set candidates [get_full_name $pin] $entry
    }
    foreach path [eco_failing_paths $scene] {
        foreach stage [eco_path_stages $path] {
            lassign $stage inst pin delay
            if {$delay >= $least_delay} {
                dict set candidates [get_full_name $pin] [list $inst $pin]
            }
        }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    dict for {name entry} $candidates {
        lassign $entry inst pin
        if {[eco_clock_cell $inst] || [eco_stronger [get_property $inst ref_name]] ne ""} {
            continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        set iterm [$db_inst findITerm [get_property $pin lib_pin_name]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] < 2} {
            continue
        }
        buffer_output $iterm $master A X "eco_buffer_$::eco_buffered"
        incr ::eco_buffered
    }
    puts "ECO: $::eco_resized cells resized, $::eco_buffered buffers at weak drivers"
}

# An output port that misses its budget and whose port buffer stands far
# from the cell that feeds it gets a buffer beside that cell, driving the
# port buffer alone. A scan chain that ended in zone 2 drove the south
# scan_out pin through 700 um from a scan flop's Q (scan_out[1], -0.094 ns
# before the ECO in run part-route-8).
proc eco_buffer_far_ports {scene reach} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set limit [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set buffered 0
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set slack [get_property $port slack_max]
        if {$slack eq "INF" || $slack >= 0} {
            continue
        }
        set bterm [$block findBTerm [get_full_name $port]]
        set port_driver [[$bterm getNet] getFirstOutput]
        if {$port_driver eq "NULL"} {
            continue
        }
        set port_buffer [$port_driver getInst]
        set input [$port_buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lassign [$input getAvgXY] found port_x port_y
        if {abs($x - $port_x) + abs($y - $port_y) < $limit} {
            continue
        }
        set name "eco_port_buffer_${::eco_out}_$buffered"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${name}_out"]
        set driver_net [$input getNet]
        [$buffer findITerm A] connect $driver_net
        $input disconnect
        $input connect $net
        [$buffer findITerm X] connect $net
        # Antenna diodes that repair put on the driver's net nearer the
        # port buffer than the driver move to the new net, which now makes
        # that run. Left behind, one kept the driver's net 570 um long to
        # the south edge, and the scan flop's Q saw 129 fF (scan_out[1],
        # -0.063 ns at sign-off in run rc-2).
        foreach iterm [$driver_net getITerms] {
            if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found diode_x diode_y
            if {abs($diode_x - $port_x) + abs($diode_y - $port_y) < abs($diode_x - $x) + abs($diode_y - $y)} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        incr buffered
        incr ::eco_buffered
    }
    puts "ECO: $buffered buffers beside the drivers of far output ports"
}

# Clock nets whose sinks' slew passes the limit: the driving clock buffer
# takes the next size. Sign-off reads the clock slew at the typical corner;
# the slow corner's slew there was about 1.32 times the typical one on the
# worst sink of run part-route-5 (0.359 against 0.273 ns), so the limit is
# given at the slow corner. Those nets are the setting registers' gated
# branches, a buf_8 reaching four to seven registers across the partition.
proc eco_size_clock_drivers {limit} {
    set drivers [dict create]
    foreach sink [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        if {[get_property $sink slew_max] <= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $sink]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            dict set drivers [get_full_name $inst] $inst
        }
    }
    set resized 0
    dict for {name inst} $drivers {
        set stronger [eco_stronger [get_property $inst ref_name]]
        if {$stronger ne "" && [replace_cell $inst [lindex [get_lib_cells */$stronger] 0]]} {
            incr resized
            incr ::eco_resized
        }
    }
    puts "ECO clock: [dict size $drivers] clock drivers over [format %.3f $limit] ns of sink slew, $resized resized"
}
