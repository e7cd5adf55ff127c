# ============================================================================
# eco.tcl : late fixes on the routed database
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/trunk_guides.tcl

# The first round works on the detailed route, the second on the first
# round's routes and extraction.
set eco_in  [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_2_eco"}]

# The top reads its partitions' views with each corner and its own layer
# values (top_common.tcl); the partition reads the kit's.
set start [clock seconds]
if {$design eq "ase_top"} {
    source $flow_dir/scripts/top_common.tcl
    load_top_corners $build_dir/$eco_in.odb $cts(corners)
} else {
    load_corners $build_dir/$eco_in.odb $cts(corners)
}
set ::clock_tree_built 1
# The top's port budgets count from the port register nearest the mean
# clock arrival, which the constraints pick when they are read. Read
# before the extraction, they picked a register whose arrival left the
# worst input path 0.17 ns better than on the extraction (run
# top-route-8), so the top reads them after it.
if {$design ne "ase_top"} {
    read_constraints $level(sdc)
}
if {$design eq "ase_top"} {
    set_top_layer_parasitics $cts(clock_rc_layers)
} else {
    set_layer_parasitics
    set_wire_rc -clock -layers [split [string map {- " "} $cts(clock_layers)]]
}
set_dont_use $dont_use_cells
set_max_fanout $cts(max_fanout) [current_design]
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
if {![grt::have_routes]} {
    error "$build_dir/$eco_in.odb holds no global routes"
}
source $flow_dir/scripts/padding.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
set hold_margin 0.03
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Each corner reads the routed extraction scaled as sign-off reads it
# (route(rc_scale)). Resized and new cells are legalized, and every net
# whose pins, cells or places changed loses its wires and is routed again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    return [lsort $pins]
}

foreach corner $cts(corners) {
    set spef $build_dir/${eco_in}_$corner.spef
    if {![file exists $spef]} {
        error "no scaled parasitics $spef for corner $corner"
    }
    read_spef -corner $corner $spef
}
if {$design eq "ase_top"} {
    read_constraints $level(sdc)
}
set signatures [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
report_stage ${eco_out}_before $cts(corners) $start

# The global router follows the changes from here on, so that every new
# net gets guides. Started after the repairs, it left 35 new nets without
# guides, and the detailed router skipped them (run part-route-4).
global_route -start_incremental

# The resizer's repair_design and repair_timing are not run here. A net
# that they touch loses its extracted parasitics and is then timed by the
# wire-load model (EST-0027), so in run part-route-5 they put buf_1
# fan-out buffers on nets of 300 fF spread over 450 um, and the ECO took
# the slow corner from -0.649 to -1.135 ns. Cells are resized in place
# instead, which keeps every net's extraction, and a driver of a long net
# that has no stronger size gets a buffer at its output.
source $flow_dir/scripts/eco_sizing.tcl
if {[info exists route(eco_setup_target)]} {
    set eco_setup_target $route(eco_setup_target)
}
eco_size_clock_drivers $route(eco_clock_slew)
eco_size_electrical slow
eco_size_setup slow $route(eco_setup_rounds)
report_stage ${eco_out}_sized $cts(corners) $start [list \
    [list report_checks -path_delay max -group_path_count $cts(report_paths) -format end -scenes slow] \
    {report_check_types -max_slew -max_capacitance -violators}]
eco_buffer_weak_drivers slow
eco_buffer_far_ports slow $route(eco_port_reach)

# Hold buffers sit beside their endpoints, on short new nets
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $cts(max_buffer_pct)

# Legalization moves neighbours as well. With every unchanged cell locked,
# resized cells went up to 322 um away and a diode over a rail's via
# stack stayed where the placement check refused it; unlocked, moves stayed
# within 30 um (run part-route-5).
# Diodes that antenna repair adds after detailed routing can stand where
# the placement check reports a blocked layer (DPL-0010), and legalization
# moves them as well.
detailed_placement
global_route -end_incremental
check_placement -verbose

set rerouted 0
set touched_cells [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        dict set touched_cells [[$iterm getInst] getName] 1
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route again, [dict size $touched_cells] cells on them"

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set violations 0
if {$rerouted > 0} {
    trunk_guides_up $level(clock_ports)
    detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
}

# The nets routed again get the same antenna repair as in detailed
# routing. Without it, sign-off's antenna check found 5 of them over the
# ratio (up to 341) in run part-route-6.
for {set round 0} {$round < $route(antenna_rounds)} {incr round} {
    set known {}
    foreach inst [$block getInsts] {
        dict set known [$inst getId] 1
    }
    if {![repair_antennas $route(antenna_cell) -iterations $route(antenna_iterations)]} {
        break
    }
    legalize_new_cells $known
    detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $reports/${eco_out}_antennas.txt

set channel [open $reports/$eco_out.txt w]
puts $channel "Cells resized $::eco_resized"
puts $channel "Buffers at weak drivers $::eco_buffered"
puts $channel "Nets routed again $rerouted"
puts $channel "Cells on them [dict size $touched_cells]"
puts $channel "Router violations $violations"
puts $channel "Antenna repair rounds after the route $round"
puts $channel "Run time [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
close $channel
if {$violations > 0} {
    write_db $build_dir/${eco_out}_violations.odb
    error "the ECO route leaves $violations violations, see $reports/${eco_out}_drc.rpt"
}
write_db $build_dir/$eco_out.odb
