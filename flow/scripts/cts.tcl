# ============================================================================
# cts.tcl : clock tree, post-tree timing repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl

set start [clock seconds]
load_corners $build_dir/3_place.odb $cts(corners)
read_constraints $level(sdc)
set_layer_parasitics
set_wire_rc -clock -layers [split [string map {- " "} $cts(clock_layers)]]
set_dont_use $dont_use_cells
set_routing_layers -signal $place(signal_layers) -clock $cts(clock_layers)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location after global placement. A scan flop whose
# scan input or enable is open means that step was skipped, and the tree
# would then be built for a netlist that changes again.
set open_scan_pins {}
foreach inst [$block getInsts] {
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] eq "NULL"} {
            lappend open_scan_pins "[$inst getName]/$pin"
        }
    }
}
if {[llength $open_scan_pins] > 0} {
    error "[llength $open_scan_pins] open scan pins, first [lindex $open_scan_pins 0]: chains are not stitched"
}
set scan_masters {}
foreach {plain twin} [array get scan_twin] {
    lappend scan_masters $twin
}

# At the top a chain can also end in a partition's scan output
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set driver [[[$block findBTerm "$scan(output)\[$chain\]"] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
        error "$scan(output)\[$chain\] has no driver"
    }
    set master [[$driver getInst] getMaster]
    set partition_output [expr {[$master isBlock] && [string match "$scan(output)\\\[*" [[$driver getMTerm] getName]]}]
    if {[$master getName] ni $scan_masters && !$partition_output} {
        error "$scan(output)\[$chain\] is not driven by a scan flop"
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk_core] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $cts(macro_clock_pin)]
        if {[$iterm getNet] ne $clock_net} {
            error "[$inst getName]/$cts(macro_clock_pin) is not on [$clock_net getName]"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}

if {[info exists cts(gate_reach)]} {
    source $flow_dir/scripts/gate_clones.tcl
}

# Each zone gets a root buffer of its own on the clock port, zone 2's in the
# south strip beyond the columns, and its sinks move to that buffer's net.
# The builder then grows a tree inside each zone and balances the two. Left
# to one tree, it joined both zones at mid-height across B and R, which the
# router detours through a strip, and its skew reached 1.2 ns (run
# part-route-8).
if {[info exists cts(zone_roots)] && $cts(zone_roots)} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set columns_west [$die xMax]
    set columns_east [$die xMin]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
            set columns_west [expr {min($columns_west, [$box xMin])}]
            set columns_east [expr {max($columns_east, [$box xMax])}]
        }
    }
    set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    set offset [expr {round($route(crossing_offset) * $dbu)}]
    set root_y [expr {[$port_box yMin] + $offset}]
    set roots [list \
        zone_1 [$port_box xMin] \
        zone_2 [expr {$columns_east + $offset}]]
    set root_master [[ord::get_db] findMaster $cts(root_buffer)]
    foreach {zone x} $roots {
        set buffer [odb::dbInst_create $block $root_master clkroot_$zone]
        $buffer setLocation $x $root_y
        $buffer setPlacementStatus PLACED
        set zone_net($zone) [odb::dbNet_create $block clkroot_${zone}_out]
        $zone_net($zone) setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm X] connect $zone_net($zone)
    }
    set middle [expr {($columns_west + $columns_east) / 2}]
    set moved [dict create zone_1 0 zone_2 0]
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal] || [string match clkroot_* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set zone [expr {$x < $middle ? "zone_1" : "zone_2"}]
        $iterm disconnect
        $iterm connect $zone_net($zone)
        dict incr moved $zone
    }
    puts "Clock sinks by zone root: [dict get $moved zone_1] in zone 1, [dict get $moved zone_2] in zone 2"
    source $flow_dir/scripts/padding.tcl
    detailed_placement
}

# The builder stops with CTS-0118 on its dummy load (sg13g2_inv_8) when two
# corners are loaded, so the tree is balanced without dummy loads.
clock_tree_synthesis \
    -root_buf $cts(root_buffer) \
    -tree_buf $cts(tree_buffer) \
    -sink_clustering_buffer $cts(leaf_buffer) \
    -buf_list $cts(buffers) \
    -sink_clustering_enable \
    -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Each SRAM clock pin joins the ungated leaf net with room for one more
# sink whose sinks come nearest to the pin.
set leaf_nets {}
foreach entry [clock_tree_nets clk_core 0] {
    lassign $entry net tree_cells
    if {$tree_cells > 0 || $net eq $clock_net} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] && $sinks < $cts(max_fanout)} {
        lappend leaf_nets $net
    }
}
foreach iterm $macro_clock_pins {
    set pin [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach net $leaf_nets {
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            lassign [$sink getAvgXY] found x y
            set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no leaf clock net for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    set leaf_nets [lsearch -all -inline -not -exact $leaf_nets $best]
    puts [format "%s/%s on %s, %.1f um from its nearest sink" [[$iterm getInst] getName] $cts(macro_clock_pin) \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# The builder leaves a branch point unbuffered when its branches are short,
# so a small gated tree can start with a buffer that drives 16 others. Such
# loads are split by position behind new buffers of the driver's master.
set split 0
foreach entry [clock_tree_nets clk_core] {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    set count [llength $loads]
    if {$count <= $cts(max_fanout) || $driver eq "NULL"} {
        continue
    }
    set master [[$driver getInst] getMaster]
    foreach mterm [$master getMTerms] {
        set master_pin([$mterm getIoType]) [$mterm getName]
    }
    set groups [expr {($count + $cts(max_fanout) - 1) / $cts(max_fanout)}]
    set loads [lsort -integer -index 0 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set buffer [odb::dbInst_create $block $master "clkfan_${split}_[$net getName]"]
        set branch [odb::dbNet_create $block "clkfan_${split}_[$net getName]_out"]
        $branch setSigType CLOCK
        [$buffer findITerm $master_pin(INPUT)] connect $net
        [$buffer findITerm $master_pin(OUTPUT)] connect $branch
        set x_sum 0
        set y_sum 0
        foreach member $members {
            lassign $member x y iterm
            $iterm disconnect
            $iterm connect $branch
            incr x_sum $x
            incr y_sum $y
        }
        $buffer setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    puts "[$net getName]: $count loads split behind $groups buffers"
}

source $flow_dir/scripts/padding.tcl
detailed_placement

# The builder places tree buffers over the macro columns, legalized to their
# edges, and joins both zones at mid-height, which global routing then
# detours through a strip. The tree came out 1.5 ns out of balance there
# (run part-route-8). Such clock nets get a buffer in the strip, so that
# the repair below sees the detour.
if {[info exists place(crossing_buffers)] && $place(crossing_buffers)} {
    set round cts
    set crossing_nets [lmap entry [clock_tree_nets clk_core] {[lindex $entry 0] getName}]
    source $flow_dir/scripts/crossing_buffers.tcl
    detailed_placement
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port delays now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints $level(sdc)
estimate_parasitics -placement
report_stage 4_1_cts_tree $cts(corners) $start

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set_max_fanout $cts(max_fanout) [current_design]
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(max_buffer_pct)

source $flow_dir/scripts/padding.tcl
detailed_placement
if {[info exists place(crossing_buffers)] && $place(crossing_buffers)} {
    set round cts_repair
    set crossing_nets [lmap net [$block getNets] {$net getName}]
    source $flow_dir/scripts/crossing_buffers.tcl
    detailed_placement
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts $cts(corners) $start [list \
    [list report_checks -path_delay max -group_path_count $cts(report_paths) -format end] \
    [list report_checks -path_delay min -group_path_count $cts(report_paths) -format end] \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_design_area}]

write_db $build_dir/4_cts.odb
