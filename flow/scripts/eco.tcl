# ============================================================================
# eco.tcl : late fixes on the routed database
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl

set start [clock seconds]
load_corners $build_dir/5_route.odb $cts(corners)
set ::clock_tree_built 1
read_constraints $level(sdc)
set_dont_use $dont_use_cells
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
if {![grt::have_routes]} {
    error "$build_dir/5_route.odb holds no global routes"
}
source $flow_dir/scripts/padding.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Diodes that antenna repair adds after detailed routing can stand where
# the placement check reports a blocked layer (DPL-0010). They are
# legalized, and every net of a cell that moved loses its wires and is
# routed again.
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
set moved {}
foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [dict get $locations [$inst getName]] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
set rerouted 0
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "ECO: [llength $moved] cells legalized, $rerouted nets to route again"
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set violations 0
if {$rerouted > 0} {
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]
}
check_antennas -report_file $reports/5_2_eco_antennas.txt

set channel [open $reports/5_2_eco.txt w]
puts $channel "Cells legalized [llength $moved]"
foreach inst $moved {
    puts $channel "  [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "Nets routed again $rerouted"
puts $channel "Router violations $violations"
puts $channel "Run time [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
close $channel
if {$violations > 0} {
    write_db $build_dir/5_2_eco_violations.odb
    error "the ECO route leaves $violations violations, see $reports/5_2_eco_drc.rpt"
}
write_db $build_dir/5_2_eco.odb
