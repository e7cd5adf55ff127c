# ============================================================================
# detail_place.tcl : repair, legalization and placement timing
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/path_units.tcl

load_stage $build_dir/3_1_gpl.odb slow
read_constraints $level(sdc)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_max_fanout $place(max_fanout) [current_design]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

source $flow_dir/scripts/macro_drivers.tcl

# The unit reset registers and their bypass gates drive thousands of
# registers, which global placement does not weigh, and it left the front
# end's at mid-height in zone 2, so its reset nets crossed the B and R
# columns. They are moved onto the port that feeds them.
if {[info exists place(port_cells)]} {
    set block [ord::get_db_block]
    foreach {port pattern} $place(port_cells) {
        set box [lindex [[$block findBTerm $port] getBPins] 0]
        set box [$box getBBox]
        set moved 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
                $inst setLocation [$box xMin] [$box yMin]
                incr moved
            }
        }
        if {$moved == 0} {
            error "no cell matches $pattern for port $port"
        }
        puts "Cells moved onto $port: $moved"
    }
}

source $flow_dir/scripts/fanout_tree.tcl

if {[info exists place(block_output_reach)]} {
    source $flow_dir/scripts/block_outputs.tcl
}
if {[info exists place(port_buffer)]} {
    buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
}

# A net between the zones at mid-height, the fanout trees' included, can
# only run round B and R through a strip, which the placement estimate does
# not see, so each one gets a buffer in the strip on its driver's side
# ahead of repair. Setup repair here must not remove them, as the estimate
# would then see a shorter net.
# The new tree buffers stand at their loads' centres, some over the
# columns, so the cells are legalized first.
set buffer_removal {}
if {[info exists place(crossing_buffers)] && $place(crossing_buffers)} {
    source $flow_dir/scripts/padding.tcl
    detailed_placement
    set round place
    set crossing_nets [lmap net [[ord::get_db_block] getNets] {$net getName}]
    source $flow_dir/scripts/crossing_buffers.tcl
    set buffer_removal -skip_buffer_removal
}

estimate_parasitics -placement
repair_design

source $flow_dir/scripts/padding.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) {*}$buffer_removal

# The removed chains can leave a net over its slew limit, so the electrical
# repair runs again before the last setup pass.
source $flow_dir/scripts/buffer_chains.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place(setup_margin) -skip_buffering {*}$buffer_removal

# Repair buffers its nets as if the columns were not there
if {[info exists place(crossing_buffers)] && $place(crossing_buffers)} {
    source $flow_dir/scripts/padding.tcl
    detailed_placement
    set round repair
    set crossing_nets [lmap net [[ord::get_db_block] getNets] {$net getName}]
    source $flow_dir/scripts/crossing_buffers.tcl
}

source $flow_dir/scripts/padding.tcl
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose

# Same gate as after global placement, which counts the open scan pins of a
# level whose chains are stitched later apart from other unconstrained
# endpoints.
set check_stage_name detail_place
source $flow_dir/scripts/check_stage.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports

write_report $reports/3_place_timing.txt {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_tns -min -digits 3}
    {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
    {report_checks -path_delay min -group_path_count 5 -digits 3}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
write_path_units $reports/3_place_paths.txt $place(report_paths)
write_report $reports/3_place_cells.txt {
    {report_design_area}
    {report_cell_usage}
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

write_db $build_dir/3_place.odb
