# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $build_dir/2_floorplan.odb slow
read_constraints $level(sdc)
set_layer_parasitics
set_dont_use $dont_use_cells

set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
source $flow_dir/scripts/padding.tcl

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

check_constraints $build_dir/reports/3_1_check_setup.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density $place(density) -timing_driven -skip_io

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/3_1_gpl.odb
