# ============================================================================
# global_place.tcl : timing-driven global placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $build_dir/2_floorplan.odb slow
read_constraints $level(sdc)
set_layer_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placer counts every placement blockage against the free area of each
# region, so a region's utilization came out negative and the placement
# diverged. The blockages cover only areas without rows, and they are lifted
# while the regions guide the placement and put back after.
set blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

source $flow_dir/scripts/padding.tcl
source $flow_dir/scripts/macro_proxies.tcl
macro_proxies_on
set routability {}
if {[info exists place(routability)] && $place(routability)} {
    set routability -routability_driven
}
global_placement -density $place(density) -timing_driven {*}$routability -skip_io
macro_proxies_off

# Regions guide global placement only. The legalizer keeps cells of no group,
# such as repair and clock buffers, out of every region, so the groups and
# regions are removed once the cells are spread.
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
foreach box $blockages {
    odb::dbBlockage_create [ord::get_db_block] {*}$box
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $flow_dir/scripts/scan_chains.tcl

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_report $build_dir/reports/3_1_gpl_timing.txt {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_checks -path_delay max -group_path_count 5 -digits 3}
}
report_worst_slack -max -digits 3
report_tns -digits 3

set check_stage_name global_place
source $flow_dir/scripts/check_stage.tcl

write_db $build_dir/3_1_gpl.odb
