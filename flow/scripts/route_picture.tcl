# ============================================================================
# route_picture.tcl : picture of a routed level
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

read_db $build_dir/6_final.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH) [file normalize $build_dir/reports/${design}_route.png]

exit
