# ============================================================================
# top_route.tcl : top global route, repair and antennas
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/top_common.tcl

set start [clock seconds]
load_top_corners $build_dir/4_cts.odb $cts(corners)
set ::clock_tree_built 1
read_constraints $level(sdc)
set_top_layer_parasitics $cts(clock_rc_layers)
set_dont_use $dont_use_cells
set_max_fanout $cts(max_fanout) [current_design]
set_routing_layers -signal $route(signal_layers) -clock $cts(clock_layers)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/scripts/padding.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Diodes at the partition edges
# ----------------------------------------------------------------------------

# The partition abstract has no antenna values, so a diode stands in the
# band beside every partition input and beside every top-level gate that a
# partition output drives. A net held do-not-touch refuses new pins, so it
# is released while its diode joins.
set diode_master [[ord::get_db] findMaster $route(antenna_cell)]
set diodes 0

proc add_diode {net x y} {
    global block diode_master diodes route
    set held [$net isDoNotTouch]
    $net setDoNotTouch false
    set inst [odb::dbInst_create $block $diode_master part_diode_$diodes]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $route(antenna_pin)] connect $net
    $net setDoNotTouch $held
    incr diodes
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set part [$inst getBBox]
            if {2 * $y < [$part yMin] + [$part yMax]} {
                set y [expr {[$part yMin] - [$diode_master getHeight]}]
            } else {
                set y [$part yMax]
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "Diodes at partition edges: $diodes"
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The router is allowed to finish with overflow, so that the congestion
# report and the figures by layer are written. The judgement below stops
# the stage on any overflow, read from the last congestion table.
proc route_overflow {report} {
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text]
    if {[llength $totals] == 0} {
        error "no congestion table in $report"
    }
    return [lindex $totals end]
}

tee -file $reports/5_1_grt_overflow.txt [list global_route -allow_congestion -verbose \
    -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/5_1_grt_congestion.rpt]
set overflow [route_overflow $reports/5_1_grt_overflow.txt]
estimate_parasitics -global_routing
report_stage 5_1_grt_initial $cts(corners) $start {} [list "Global route overflow $overflow"]
if {$overflow > 0} {
    write_db $build_dir/5_1_grt_unjudged.odb
    file delete -force $build_dir/5_1_grt.odb
    error "global route leaves an overflow of $overflow: no repair and no detailed route, see $reports/5_1_grt_overflow.txt"
}

# From here on an incremental route that leaves overflow stops the stage.
grt::set_allow_congestion false

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

repair_design -slew_margin $route(slew_margin) -cap_margin $route(cap_margin)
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

# Diodes from the repair are legalized again before the placement check,
# and setup and hold are repaired once more after them, as in the
# partition's route stage.
repair_antennas $route(antenna_cell) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(max_buffer_pct)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_final.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt $cts(corners) $start [list \
    [list report_clock_latency -clocks $cts(reg_clock) -digits 3] \
    [list report_checks -path_delay max -group_path_count $cts(report_paths) -format end] \
    [list report_checks -path_delay min -group_path_count $cts(report_paths) -format end] \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_design_area}] [list "Diodes at partition edges $diodes" "Global route overflow 0, repairs routed without overflow"]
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
