# ============================================================================
# top_report.tcl : placed top timing, bands and global route
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $build_dir/3_place.odb slow
read_constraints $level(sdc)
set_layer_parasitics
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
estimate_parasitics -placement

set report $build_dir/reports/3_place_top.txt
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Slack at the slow corner
# ----------------------------------------------------------------------------

# Paths from the test ports cross the strip from the west edge, so the worst
# register paths are listed apart from them.
set test_ports [get_ports {test_mode scan_en scan_in*}]
set registers  [all_registers -clock_pins]
set data_pins  [all_registers -data_pins]

set inputs [get_ports {smp_* rej_ready rec_ready reg_*}]
write_report $report [list \
    {puts "Slack at the slow corner, clocks ideal, parasitics from placement\n"} \
    {report_worst_slack -max -digits 3} \
    {report_tns -max -digits 3} \
    {report_worst_slack -min -digits 3} \
    {report_tns -min -digits 3} \
    {puts "\nWorst endpoints, all paths\n"} \
    {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end} \
    {puts "\nWorst endpoints, paths from registers\n"} \
    [list report_checks -path_delay max -from $registers -group_path_count 10 -endpoint_path_count 1 -format end] \
    {puts "\nWorst endpoints, paths from functional inputs\n"} \
    [list report_checks -path_delay max -from $inputs -group_path_count 5 -endpoint_path_count 1 -format end] \
    {puts "\nWorst hold endpoints\n"} \
    {report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end} \
    {puts "\nWorst path between registers of the top\n"} \
    [list report_checks -path_delay max -from $registers -to $data_pins -fields {fanout cap slew} -digits 3] \
    {puts "\nWorst path from a test port\n"} \
    [list report_checks -path_delay max -from $test_ports -digits 3]]

# ----------------------------------------------------------------------------
# Own region and bands
# ----------------------------------------------------------------------------

# Cell area over the rows, and the share of each unit's cells that lies in
# its band, told by the y of the cell's centre against the partitions.
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set part_low  {}
set part_high {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend part_low  [[$inst getBBox] yMin]
        lappend part_high [[$inst getBBox] yMax]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set south_edge [tcl::mathfunc::min {*}$part_low]
set north_edge [tcl::mathfunc::max {*}$part_high]

set counts [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set unit [lindex [split $name /] 0]
    if {[string match u_control/u_cfg_bus/* $name]} {
        set unit u_control/u_cfg_bus
    }
    if {$unit eq $name} {
        continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$y < $south_edge ? "south" : $y > $north_edge ? "north" : "margin"}]
    dict incr counts "$unit $side"
}

set channel [open $report a]
puts $channel "\nOwn region"
puts $channel [format "  cell area       %10.0f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $channel [format "  row area        %10.0f um2" [expr {$row_area / $dbu / $dbu}]]
puts $channel [format "  utilization     %10.1f %%" [expr {100.0 * $cell_area / $row_area}]]
puts $channel "\nNamed cells by unit and place"
puts $channel [format "  %-22s %7s %7s %7s" unit south margin north]
set units {}
foreach key [dict keys $counts] {
    lappend units [lindex $key 0]
}
foreach unit [lsort -unique $units] {
    set line [format "  %-22s" $unit]
    foreach side {south margin north} {
        set count 0
        if {[dict exists $counts "$unit $side"]} {
            set count [dict get $counts "$unit $side"]
        }
        append line [format " %7d" $count]
    }
    puts $channel $line
}
close $channel

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $place(route_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router stops after a set number of rounds, so that the report also
# comes when the bands overflow.
set channel [open $report a]
puts $channel "\nGlobal route"
close $channel
tee -quiet -append -file $report [list global_route -allow_congestion -verbose \
    -congestion_iterations $place(route_iterations) \
    -congestion_report_file $build_dir/reports/3_place_congestion.rpt]
