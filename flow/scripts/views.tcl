# ============================================================================
# views.tcl : timing view of the placed partition for one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

set corner $::env(CORNER)

# One corner a session, because with several loaded every view takes the
# slow corner's clock to output.
load_stage $build_dir/3_place.odb $corner

# The constraints leave out the input driver for a view, since the model
# would count the clock port's driver into every arc.
set ::ase_abstract_view 1
read_constraints $level(sdc)
set_layer_parasitics
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/${design}_$corner.lib
