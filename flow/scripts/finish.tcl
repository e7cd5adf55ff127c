# ============================================================================
# finish.tcl : filler cells, final database, DEF and netlists
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/parasitics.tcl

set start [clock seconds]
load_corners $build_dir/5_4_eco.odb $cts(corners)
set ::clock_tree_built 1
read_constraints $level(sdc)

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# Databases and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------

write_corner_spef $route(rcx_rules) $route(rc_scale) $build_dir/6_final
check_antennas -report_file $build_dir/reports/6_final_antennas.txt
report_stage 6_final $cts(corners) $start [list \
    [list report_checks -path_delay max -group_path_count $cts(report_paths) -format end] \
    [list report_checks -path_delay min -group_path_count $cts(report_paths) -format end] \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_design_area}]
