# ============================================================================
# detail_place.tcl : repair, legalization and placement timing
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $build_dir/3_1_gpl.odb slow
read_constraints $level(sdc)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_max_fanout $place(max_fanout) [current_design]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

source $flow_dir/scripts/padding.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

source $flow_dir/scripts/padding.tcl
detailed_placement
optimize_mirroring
global_connect

check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/reports
tee -quiet -file $reports/3_place_timing.txt {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count $place(report_paths) -fields {slew cap fanout} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -quiet -file $reports/3_place_cells.txt {
    report_design_area
    report_cell_usage
}
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build_dir/3_place.odb
