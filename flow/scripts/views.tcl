# ============================================================================
# views.tcl : timing view of the partition for one corner
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

set corner    $::env(CORNER)
set stage     [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "3_place"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]

# One corner a session, because with several loaded every view takes the
# slow corner's clock to output.
load_stage $build_dir/$stage.odb $corner

# The constraints leave out the input driver for a view, since the model
# would count the clock port's driver into every arc. A routed partition
# is modelled with its clock tree and extracted parasitics.
set ::ase_abstract_view 1
if {$stage eq "3_place"} {
    read_constraints $level(sdc)
    set_layer_parasitics
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $level(sdc)
    # The corner's scaled extraction where the stage writes one (slow and
    # fast), the extraction as it stands otherwise (typical).
    set spef $build_dir/${stage}_$corner.spef
    if {![file exists $spef]} {
        set spef $build_dir/$stage.spef
    }
    if {![file exists $spef]} {
        error "no parasitics $spef for the view of $stage"
    }
    read_spef $spef
}

file mkdir $views_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
