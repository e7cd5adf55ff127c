# ============================================================================
# route_common.tcl : corners and stage reports after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Views of several corners
# ----------------------------------------------------------------------------

proc load_corners {odb corners} {
    global cell_lib
    read_db $odb
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner [sram_view $corner]
    }
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Nets from the clock port through buffers, inverters and, unless gates is
# 0, clock gates, each with the number of those cells that it drives. A net
# that drives at least one of them is a trunk.
proc clock_tree_nets {port {gates 1}} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm $port] getNet]]
    set found [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        set tree_cells 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            set buffer [regexp {^sg13g2_(buf|inv)_\d+$} $name]
            set gate [expr {$gates && [regexp {^sg13g2_s?lgcp_\d+$} $name] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {!$buffer && !$gate} {
                continue
            }
            incr tree_cells
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
        dict set found [$net getName] [list $net $tree_cells]
    }
    return [dict values $found]
}

# Wire length by layer of a set of nets, in um, from the detailed routes
# where they exist and from the route guides otherwise
proc clock_layer_lengths {nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lengths [dict create]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach {layer length} [wire_layer_lengths $wire] {
                dict incr lengths $layer $length
            }
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
        }
    }
    set microns [dict create]
    dict for {layer length} $lengths {
        dict set microns $layer [expr {double($length) / $dbu}]
    }
    return $microns
}

# Segment lengths of one routed wire less the wire width at the ends, so a
# via landing counts for nothing
proc wire_layer_lengths {wire} {
    set lengths [dict create]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {![$segment isSegment]} {
                continue
            }
            set layer [[$segment getTechLayer] getName]
            set width [[$segment getTechLayer] getWidth]
            set length [expr {max([$segment getDX], [$segment getDY]) - $width}]
            dict incr lengths $layer [expr {max(0, $length)}]
        }
    }
    return $lengths
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------

# Slack at each corner, clock latency and skew, clock wire by layer and run
# time, written to reports/NAME.txt and summed up in the log
proc report_stage {name corners start {extra {}} {notes {}}} {
    global build_dir
    set report $build_dir/reports/$name.txt
    file mkdir [file dirname $report]
    set channel [open $report w]

    puts $channel "Stage $name"
    puts $channel ""
    foreach note $notes {
        puts $channel $note
    }
    if {[llength $notes] > 0} {
        puts $channel ""
    }
    puts $channel [format "%-8s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
        set row [list $corner]
        foreach side {max min} {
            lappend row [sta::worst_slack -scene $corner -$side]
            lappend row [sta::total_negative_slack -scene $corner -$side]
        }
        puts $channel [format "%-8s %10.3f %12.3f %10.3f %12.3f" {*}$row]
    }

    set trunk_nets {}
    set leaf_nets {}
    foreach entry [clock_tree_nets clk_core] {
        lassign $entry net tree_cells
        if {$tree_cells > 0} {
            lappend trunk_nets $net
        } else {
            lappend leaf_nets $net
        }
    }
    puts $channel ""
    puts $channel "Clock nets: [llength $trunk_nets] trunk, [llength $leaf_nets] leaf"
    foreach {kind nets} [list trunk $trunk_nets leaf $leaf_nets] {
        set lengths [clock_layer_lengths $nets]
        set total 0.0
        dict for {layer length} $lengths {
            set total [expr {$total + $length}]
        }
        foreach layer [lsort [dict keys $lengths]] {
            set length [dict get $lengths $layer]
            puts $channel [format "  %-6s %-10s %10.1f um %6.1f %%" $kind $layer $length [expr {100.0 * $length / max($total, 1e-9)}]]
        }
        if {$total == 0.0} {
            puts $channel [format "  %-6s %-10s" $kind "not routed"]
        }
    }
    close $channel

    foreach corner $corners {
        tee -quiet -append -file $report [list report_clock_latency -clocks clk_core -scenes $corner -include_internal_latency -digits 3]
        # report_clock_skew fails on its own -clocks option, and the partition
        # has one clock
        tee -quiet -append -file $report [list report_clock_skew -setup -scenes $corner -digits 3]
        tee -quiet -append -file $report [list report_clock_skew -hold -scenes $corner -digits 3]
    }
    foreach command $extra {
        tee -quiet -append -file $report $command
    }

    set channel [open $report a]
    puts $channel ""
    puts $channel [format "Run time %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    close $channel

    set channel [open $report r]
    puts [read $channel]
    close $channel
}

# Each antenna repair adds diodes, which only a new detailed route connects.
# The repair can put a diode over a rail's via stack, which the placement
# check rejects, so the new diodes are legalized before they are routed.
# Every other cell is locked meanwhile, because legalizing routed cells
# broke their wires (DRT-0206).
proc legalize_new_cells {known} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $known [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
