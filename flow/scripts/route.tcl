# ============================================================================
# route.tcl : global route, repair and antennas
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl

set start [clock seconds]
load_corners $build_dir/4_cts.odb $cts(corners)
set ::clock_tree_built 1
read_constraints $level(sdc)
set_layer_parasitics
set_wire_rc -clock -layers [split [string map {- " "} $cts(clock_layers)]]
set_dont_use $dont_use_cells
set_max_fanout $cts(max_fanout) [current_design]
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The zones lie west and east of the wall channel, which is the gap in the
# south strip's rows around the middle of the die.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set macro_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_west [$die xMin]
set channel_east [$die xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $macro_bottom} {
        continue
    }
    if {[$box xMax] <= $middle} {
        set channel_west [expr {max($channel_west, [$box xMax])}]
    } elseif {[$box xMin] >= $middle} {
        set channel_east [expr {min($channel_east, [$box xMin])}]
    }
}
if {$channel_west <= [$die xMin] || $channel_east >= [$die xMax]} {
    error "no wall channel found in the south strip's rows"
}
set top [expr {double([$die yMax]) / $dbu}]
set zones [list \
    [list 0.0 0.0 [expr {double($channel_west) / $dbu}] $top] \
    [list [expr {double($channel_east) / $dbu}] 0.0 [expr {double([$die xMax]) / $dbu}] $top]]
puts "Wall channel from [expr {double($channel_west) / $dbu}] to [expr {double($channel_east) / $dbu}] um"
foreach zone $zones {
    foreach {layer adjustment} $route(zone_adjustment) {
        set_global_routing_region_adjustment $zone -layer $layer -adjustment $adjustment
    }
}
source $flow_dir/scripts/padding.tcl

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router takes the clock nets first, on their own layers. Nets left in
# overflow across the macro columns get buffers in the strips and the
# design is routed again, for a few rounds at most, and the stage stops
# with an error if any overflow is left.
# A net is taken when it is named at overflow in at least the given
# number of routing cells: a net across the columns is named in about 30,
# one that merely passes an overflowed cell in a few.
proc congestion_nets {report least} {
    if {![file exists $report]} {
        return {}
    }
    set channel [open $report r]
    set counts [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[regsub {^net:} $source {} name]} {
                    dict incr counts $name
                }
            }
        }
    }
    close $channel
    set nets {}
    dict for {name count} $counts {
        if {$count >= $least} {
            lappend nets $name
        }
    }
    return $nets
}

proc total_overflow {log} {
    set channel [open $log r]
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $channel]]
    close $channel
    if {[llength $totals] == 0} {
        error "no congestion table in $log"
    }
    return [lindex $totals end]
}

set round 0
while {1} {
    # An overflow stops the router with GRT-0116 after it has written the
    # table and the congestion report, which the rounds read.
    file delete -force $reports/5_1_grt_congestion.rpt
    set congested [catch {tee -file $reports/5_1_grt_overflow.txt [list global_route \
        -congestion_iterations $route(congestion_iterations) \
        -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose]} message]
    set overflow [total_overflow $reports/5_1_grt_overflow.txt]
    if {!$congested && $overflow == 0} {
        break
    }
    if {$overflow == 0} {
        error $message
    }
    set crossing_nets [congestion_nets $reports/5_1_grt_congestion.rpt $route(crossing_cells)]
    if {![info exists route(crossing_buffer)] || $round >= $route(crossing_rounds)} {
        error "global route leaves an overflow of $overflow after $round rounds of crossing buffers, see $reports/5_1_grt_congestion.rpt"
    }
    source $flow_dir/scripts/crossing_buffers.tcl
    if {[llength $crossing_buffers] == 0} {
        error "global route leaves an overflow of $overflow on no net across the macro columns, see $reports/5_1_grt_congestion.rpt"
    }
    detailed_placement
    global_connect
    file rename -force $reports/5_1_grt_congestion.rpt $reports/5_1_grt_congestion_$round.rpt
    incr round
}
puts "Global route without overflow after $round rounds of crossing buffers"
estimate_parasitics -global_routing
report_stage 5_1_grt_initial $cts(corners) $start [list \
    {report_checks -path_delay max -group_path_count 20 -format end} \
    {report_checks -path_delay max -fields {slew cap fanout} -digits 3}]

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(max_buffer_pct)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A diode can land where the placement check reports a blocked layer
# (DPL-0010), so the diodes are legalized again before the check.
repair_antennas $route(antenna_cell) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold buffers and the diodes' legalization cost up to 0.24 ns of setup in
# run part-route-2, so setup is repaired once more. That repair and the
# legalization took hold from +0.030 to -0.079 ns in run part-route-3, so
# hold is repaired once more after it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(max_buffer_pct)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt $cts(corners) $start [list \
    [list report_checks -path_delay max -group_path_count $cts(report_paths) -format end] \
    [list report_checks -path_delay min -group_path_count $cts(report_paths) -format end] \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_design_area}]
write_db $build_dir/5_1_grt_unjudged.odb

# ----------------------------------------------------------------------------
# Judgement before detailed routing
# ----------------------------------------------------------------------------

# A detailed route takes most of the run, so it starts only from a global
# route that is close to closing.
set setup_wns [tcl::mathfunc::min {*}[lmap corner $cts(corners) {sta::worst_slack -scene $corner -max}]]
set hold_wns  [tcl::mathfunc::min {*}[lmap corner $cts(corners) {sta::worst_slack -scene $corner -min}]]
if {$setup_wns < $route(start_setup_wns) || $hold_wns < $route(start_hold_wns)} {
    file delete -force $build_dir/5_1_grt.odb
    error [format "global route leaves setup %.3f ns and hold %.3f ns, against %.3f and %.3f: no detailed route" \
        $setup_wns $hold_wns $route(start_setup_wns) $route(start_hold_wns)]
}
file rename -force $build_dir/5_1_grt_unjudged.odb $build_dir/5_1_grt.odb
