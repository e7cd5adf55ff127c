# ============================================================================
# clock_report.tcl : clock insertion delay and skew on extracted routes
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/top_common.tcl

set odb         $::env(CLOCK_ODB)
set spef_prefix $::env(CLOCK_SPEF)
set report      $::env(CLOCK_REPORT)
set corners     $::env(CLOCK_CORNERS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set inputs [list $odb $level(sdc)]
foreach corner $corners {
    lappend inputs ${spef_prefix}_$corner.spef
    foreach lib [dict get $level(macro_libs) $corner] {
        lappend inputs $lib
    }
}
foreach path $inputs {
    if {![file readable $path] || [file size $path] == 0} {
        error "clock report: missing or empty input $path"
    }
}

load_top_corners $odb $corners
set ::clock_tree_built 1
read_constraints $level(sdc)
set_propagated_clock [all_clocks]

file mkdir [file dirname $report]
foreach corner $corners {
    tee -quiet -file $report.spef_$corner [list read_spef -corner $corner ${spef_prefix}_$corner.spef]
}
# A driver without parasitics fails the report where it has a load. A driver
# without any leaf load has no wire to extract and is listed apart, as in the
# flat timing.
tee -quiet -file $report.annotation {report_parasitic_annotation -report_unannotated}
set channel [open $report.annotation r]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text match unannotated]} {
    error "clock report: no annotation count in $report.annotation"
}
set section 0
set missing {}
set unloaded {}
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line match part]} {
        set section [expr {$part eq ""}]
        continue
    }
    if {!$section || ![regexp {^ (\S.*)$} $line match name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "clock report: unannotated driver $name not found in the netlist"
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load]} {
            incr loads
        }
    }
    $pins finish
    if {$loads == 0} {
        lappend unloaded $name
    } else {
        lappend missing $name
    }
}
if {[llength $missing] + [llength $unloaded] != $unannotated} {
    error "clock report: $unannotated unannotated drivers counted, [expr {[llength $missing] + [llength $unloaded]}] listed in $report.annotation"
}
if {[llength $missing] > 0} {
    error "clock report: [llength $missing] loaded drivers without parasitics, see $report.annotation"
}
if {[llength $unloaded] > 0} {
    puts "Drivers without loads, not annotated: [llength $unloaded]"
}
foreach corner $corners {
    set channel [open $report.spef_$corner r]
    set text [read $channel]
    close $channel
    if {[regexp -nocase -line {^\[?(warning|error).*$} $text line]} {
        error "clock report: reading ${spef_prefix}_$corner.spef: $line"
    }
}

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------

# Port groups by interface: name, clock, port patterns. Scan and test ports
# are left out, because they are timed in shift mode against the tester.
if {$design eq "ase_part"} {
    set interfaces {
        {smp_ south  clk_core {smp_*}}
        {cfg_ south  clk_core {cfg_*}}
        {rej_ north  clk_core {rej_*}}
        {rec_ north  clk_core {rec_*}}
    }
} else {
    set interfaces {
        {smp_ south  clk_core {smp_*}}
        {rej_ north  clk_core {rej_*}}
        {rec_ north  clk_core {rec_*}}
        {reg_ west   clk_reg  {reg_*}}
    }
}

# Registers that capture from an input port or launch to an output port
# through logic alone, as clock pins. The walk stops at every register,
# clock gate, SRAM and partition.
proc port_registers {patterns clock} {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "clock report: no port matches $patterns"
    }
    set registers [dict create]
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set registers [get_full_name [$pin instance]] $pin
    }
    set found [dict create]
    set visited [dict create]
    set queue {}
    foreach port $ports {
        lappend queue [list [sta::find_pin [get_full_name $port]] [get_property $port direction]]
    }
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] pin direction
        set queue [lrange $queue 1 end]
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {![$other is_leaf] || ($direction eq "input" ? ![$other is_load] : ![$other is_driver])} {
                continue
            }
            set inst [$other instance]
            set name [get_full_name $inst]
            if {[dict exists $visited $name]} {
                continue
            }
            dict set visited $name 1
            if {[dict exists $registers $name]} {
                dict set found $name [dict get $registers $name]
                continue
            }
            # Storage cells of other clocks, SRAMs and partitions end the
            # trace. Delay cells (sg13g2_dlygate) are logic: hold repair
            # puts them between the top's sample pins and their registers.
            if {[regexp {^(sg13g2_s?lgcp_\d+|sg13g2_s?df\w+|sg13g2_dl[^y]\w*|RM_IHPSG13_\w+|ase_part)$} [[$inst cell] name]]} {
                continue
            }
            set next [$inst pin_iterator]
            while {[$next has_next]} {
                set through [$next next]
                if {$direction eq "input" ? [$through is_driver] : [$through is_load]} {
                    lappend queue [list $through $direction]
                }
            }
            $next finish
        }
        $pins finish
    }
    return [dict values $found]
}

proc spread {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $low $mean $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ase_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]

set format "%-9s %-6s %-34s %6s %8s %8s %8s %8s"
set lines [list "Clock insertion delay and skew of $design" "  database $odb" "  SPEF     ${spef_prefix}_CORNER.spef" ""]
lappend lines "Arrivals are rising clock arrivals in ns from the clock pin, midway between early"
lappend lines "and late, with 5% derates. Skew is the latest less the earliest arrival of a group."
if {[llength $partitions] > 0} {
    lappend lines "A partition's sinks add the least and greatest clock tree path of its view at"
    lappend lines "the corner to the arrival at its clock pin, and their mean is the midpoint."
}
lappend lines "" [format $format clock corner group sinks min mean max skew]

set port_groups {}
foreach interface $interfaces {
    lassign $interface name edge clock patterns
    set pins [port_registers $patterns $clock]
    if {[llength $pins] == 0} {
        error "clock report: no port register found for $name"
    }
    dict set port_groups $name [list $clock $edge $pins]
}

foreach corner $corners {
    sta::find_timing
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set sinks [all_registers -clock_pins -clock $clock]
        if {[llength $sinks] == 0} {
            error "clock report: $clock reaches no register"
        }
        set times [lmap pin $sinks {pin_clock_arrival $pin $corner}]
        lappend lines [format "%-9s %-6s %-34s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner "registers" [llength $sinks] {*}[spread $times]]

        if {$clock eq "clk_core" && [llength $partitions] > 0} {
            set low {}
            set high {}
            foreach lib [dict get $level(macro_libs) $corner] {
                lassign [view_clock_latency $lib] inside_low inside_high
            }
            foreach name $partitions {
                set arrival [pin_clock_arrival [get_pins $name/clk_core] $corner]
                lappend low [expr {$arrival + $inside_low}]
                lappend high [expr {$arrival + $inside_high}]
                lappend lines [format "%-9s %-6s %-34s %6s %8.3f %8.3f %8.3f %8s" $clock $corner "$name clock pin" - \
                    $arrival $arrival $arrival -]
                lappend lines [format "%-9s %-6s %-34s %6s %8.3f %8.3f %8.3f %8.3f" $clock $corner "$name sinks from its view" - \
                    [expr {$arrival + $inside_low}] [expr {$arrival + ($inside_low + $inside_high) / 2}] \
                    [expr {$arrival + $inside_high}] [expr {$inside_high - $inside_low}]]
            }
            set all [concat $times $low $high]
            lappend lines [format "%-9s %-6s %-34s %6s %8.3f %8s %8.3f %8.3f" $clock $corner "all sinks, partitions included" - \
                [tcl::mathfunc::min {*}$all] - [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        }

        set port_times {}
        dict for {name group} $port_groups {
            lassign $group group_clock edge pins
            if {$group_clock ne $clock} {
                continue
            }
            set times [lmap pin $pins {pin_clock_arrival $pin $corner}]
            lappend port_times {*}$times
            lappend lines [format "%-9s %-6s %-34s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner "port registers $name $edge" [llength $pins] {*}[spread $times]]
        }
        if {[llength $port_times] > 0} {
            lappend lines [format "%-9s %-6s %-34s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner "port registers, all" [llength $port_times] {*}[spread $port_times]]
        }
    }
}

set channel [open $report w]
puts $channel [join $lines \n]
puts $channel ""
close $channel

# The tool's own latency and skew reports follow the table.
foreach corner $corners {
    tee -quiet -append -file $report [list report_clock_latency -scenes $corner -include_internal_latency -digits 3]
    tee -quiet -append -file $report [list report_clock_skew -setup -scenes $corner -include_internal_latency -digits 3]
    tee -quiet -append -file $report [list report_clock_skew -hold -scenes $corner -include_internal_latency -digits 3]
}

puts [join $lines \n]
puts "CLOCK REPORT DONE $design"
