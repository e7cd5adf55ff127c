# ============================================================================
# flat_sta.tcl : flat timing of the top with partition netlists
# ============================================================================

# common.tcl is written for OpenROAD, which names the thread command without
# the sta namespace.
interp alias {} set_thread_count {} sta::set_thread_count
source $::env(FLOW_DIR)/scripts/common.tcl

set mode         $::env(FLAT_MODE)
set corner       $::env(FLAT_CORNER)
set sdc          $::env(FLAT_SDC)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef    $::env(FLAT_PART_SPEF)
file mkdir $build_dir

# Warnings printed by one step are kept, written to its report and returned.
# A name that OpenSTA can't find is only a warning, so every step that reads
# an input fails on any warning.
proc quiet_step {report script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
    if {$failed} {
        error "$message (see $report)"
    }
    return [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
}

proc append_report {report command} {
    sta::redirect_file_append_begin $report
    set failed [catch {uplevel 1 $command} message]
    sta::redirect_file_end
    if {$failed} {
        error $message
    }
}

proc first_lines {lines {count 5}} {
    set shown [join [lrange $lines 0 [expr {$count - 1}]] "\n  "]
    if {[llength $lines] > $count} {
        append shown "\n  and [expr {[llength $lines] - $count}] more"
    }
    return $shown
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set missing {}
foreach path [list $top_netlist $top_spef $part_netlist $part_spef $sdc] {
    if {![file readable $path] || [file size $path] == 0} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    error "flat timing $mode $corner: missing or empty input\n  [join $missing "\n  "]"
}

puts "Flat timing, mode $mode, corner $corner"
puts "  top       $top_netlist"
puts "            $top_spef"
puts "  partition $part_netlist"
puts "            $part_spef"
puts "  sdc       $sdc"

# ----------------------------------------------------------------------------
# Views and link
# ----------------------------------------------------------------------------

# Only the cell and SRAM views are read. The partition enters as its
# netlist, so its Liberty view must not be loaded.
read_liberty $cell_lib($corner)
read_liberty [sram_view $corner]

set problems [quiet_step $build_dir/link.txt {
    read_verilog $part_netlist
    read_verilog $top_netlist
    set linked [link_design -no_black_boxes ase_top]
}]
if {!$linked || [llength $problems] > 0} {
    error "flat timing $mode $corner: link of ase_top failed\n  [first_lines $problems]"
}

set partitions [get_cells -quiet -filter "ref_name == ase_part" *]
set partition_names {}
foreach partition $partitions {
    if {![get_property $partition is_hierarchical]} {
        error "flat timing $mode $corner: [get_full_name $partition] has no netlist"
    }
    lappend partition_names [get_full_name $partition]
}
set partition_names [lsort $partition_names]
if {$partition_names ne {u_part0 u_part1 u_part2 u_part3}} {
    error "flat timing $mode $corner: ase_top links partitions {$partition_names}, not u_part0 to u_part3"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set spef_problems [quiet_step $build_dir/spef.txt {
    read_spef $top_spef
    foreach name $partition_names {
        read_spef -path $name $part_spef
    }
}]

# A driver is partly annotated when its SPEF net misses a load, which is
# how a net changed after extraction shows. A driver without any leaf load
# has no wire to extract and is listed apart (an open scan input, say).
quiet_step $build_dir/parasitics.txt {
    report_parasitic_annotation -report_unannotated
}
set channel [open $build_dir/parasitics.txt r]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text match unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text match partial]} {
    error "flat timing $mode $corner: no annotation counts in $build_dir/parasitics.txt"
}

set section {}
set missing {}
set unloaded {}
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line match part]} {
        set section [expr {$part eq "" ? "whole" : "partial"}]
        continue
    }
    if {$section ne "whole" || ![regexp {^ (\S.*)$} $line match name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "flat timing $mode $corner: unannotated driver $name not found in the netlist"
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
    error "flat timing $mode $corner: $unannotated unannotated drivers counted, [expr {[llength $missing] + [llength $unloaded]}] listed in $build_dir/parasitics.txt"
}
if {[llength $unloaded] > 0} {
    puts "Drivers without loads, not annotated: [llength $unloaded]\n  [first_lines $unloaded]"
}

set failures {}
if {[llength $spef_problems] > 0} {
    lappend failures "[llength $spef_problems] warnings while the SPEF files were read\n  [first_lines $spef_problems]"
}
if {[llength $missing] + $partial > 0} {
    set message "[llength $missing] loaded drivers without parasitics and $partial partly without"
    if {[llength $missing] > 0} {
        append message "\n  [first_lines $missing]"
    }
    lappend failures "$message\n  see $build_dir/parasitics.txt"
}
if {[llength $failures] > 0} {
    error "flat timing $mode $corner: [join $failures "\n"]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every clock is propagated, through the top's tree into each partition's.
# The SDC takes its port budgets from the mean clock arrival once the tree
# is built, and the SPEF must be read before it.
set ::clock_tree_built 1
set problems [quiet_step $build_dir/sdc.txt {
    read_sdc $sdc
}]
if {[llength $problems] > 0} {
    error "flat timing $mode $corner: [llength $problems] constraints in $sdc match nothing or fail\n  [first_lines $problems]"
}
set_propagated_clock [all_clocks]

set problems [quiet_step $build_dir/check_setup.txt {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]
set channel [open $build_dir/check_setup.txt r]
set text [read $channel]
close $channel
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text match unconstrained

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set fields {slew cap fanout}
set boundary [get_pins -quiet [lmap name $partition_names {string cat $name /*}]]

set report $build_dir/paths.txt
close [open $report w]
foreach side {max min} {
    append_report $report [list report_checks -path_delay $side -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -fields $fields -digits 3]
}
set report $build_dir/boundary_paths.txt
close [open $report w]
foreach side {max min} {
    append_report $report [list report_checks -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded -fields $fields -digits 3]
}
set report $build_dir/clocks.txt
close [open $report w]
foreach side {setup hold} {
    append_report $report [list report_clock_skew -$side -digits 3]
}
append_report $report [list report_clock_latency -include_internal_latency -digits 3]

# ----------------------------------------------------------------------------
# Summary row
# ----------------------------------------------------------------------------

# A side with no timed path has no slack and fails.
set row [list $mode $corner]
set verdict pass
foreach side {max min} {
    set worst [sta::worst_slack -$side]
    if {abs($worst) > 1e20} {
        lappend row none none
        set verdict fail
        continue
    }
    lappend row [format %.3f $worst] [format %.3f [sta::total_negative_slack -$side]]
    if {$worst < 0.0} {
        set verdict fail
    }
}
if {$unconstrained > 0 || [llength $problems] > 0} {
    set verdict fail
}
lappend row [expr {[llength $missing] + $partial}] [llength $unloaded] $unconstrained [llength $problems] $verdict
set row [format "%-6s %-6s %10s %10s %10s %10s %12s %9s %14s %12s  %s" {*}$row]

set channel [open $build_dir/result.txt w]
puts $channel $row
close $channel
puts $row
