# ============================================================================
# top_picture.tcl : picture of the placed top
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

read_db $build_dir/3_place.odb

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------

# Nets, the grid and the reserved-track obstructions would hide the cells,
# so only cells, partitions and pins are drawn.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Units by colour group
set colour 0
foreach pattern $picture(units) {
    select -type Inst -name $pattern -highlight $colour
    incr colour
}

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set die  [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width $picture(width) [file normalize $build_dir/reports/ase_top_place.png]

exit
