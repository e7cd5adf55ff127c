# ============================================================================
# detail_route.tcl : detailed route and antenna repair
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/trunk_guides.tcl

set start [clock seconds]
load_corners $build_dir/5_1_grt.odb $cts(corners)
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
if {![grt::have_routes]} {
    error "$build_dir/5_1_grt.odb holds no global routes"
}
set reports $build_dir/reports
file mkdir $reports

# Antenna diodes are legalized in this stage too
source $flow_dir/scripts/padding.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

trunk_guides_up $level(clock_ports)
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -verbose 1

for {set round 0} {$round < $route(antenna_rounds)} {incr round} {
    set known {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set known [$inst getId] 1
    }
    if {![repair_antennas $route(antenna_cell) -iterations $route(antenna_iterations)]} {
        break
    }
    legalize_new_cells $known
    detailed_route \
        -output_drc $reports/5_route_drc.rpt \
        -verbose 1
}
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/5_route_antennas.txt

# A database with violations is kept under its own name for the ECO
set channel [open $reports/5_route.txt w]
puts $channel "Router violations $violations"
puts $channel "Antenna repair rounds after detailed route $round"
puts $channel "Run time [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
close $channel
if {$violations > 0} {
    write_db $build_dir/5_route_violations.odb
    error "detailed route leaves $violations violations, see $reports/5_route_drc.rpt"
}
write_db $build_dir/5_route.odb
