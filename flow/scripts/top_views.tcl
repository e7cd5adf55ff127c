# ============================================================================
# top_views.tcl : timing view or abstract of the routed top
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The obstructions are the shapes as drawn (bloat 0), because the default
# bloat covers Metal5 whole. The keep-outs that hold the top's own router off
# the reserved tracks are removed in this session only, so that the tracks
# stay open to the chip.
if {$view eq "abstract"} {
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {round($reserved(pitch) * $dbu)}]
    set keepout [expr {round(($reserved(width) + 2 * $reserved(spacing)) * $dbu)}]
    set origin [[$block getDieArea] yMin]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set track [expr {(([$box yMax] - $origin) / $pitch) * $pitch + $origin}]
        if {[[$box getTechLayer] getName] eq $reserved(layer) && [$box getDY] <= $keepout && $track >= [$box yMin]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "Keep-outs removed from the abstract: $removed"
    write_abstract_lef -bloat_factor 0 $views_dir/$design.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock to output.
set corner $view
load_stage $build_dir/6_final.odb $corner

# The view leaves out the input driver, because write_timing_model adds the
# clock port's driver delay to every arc. The top's constraints set it
# unconditionally, so a copy without that line is read.
set channel [open $level(sdc) r]
set text [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^set_driving_cell } $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 1} {
    error "$level(sdc) has $dropped set_driving_cell lines, expected 1"
}
file mkdir $build_dir/views
set view_sdc $build_dir/views/[file rootname [file tail $level(sdc)]]_view.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_constraints $view_sdc

# The unscaled extraction is the typical corner's.
set spef $build_dir/6_final_$corner.spef
if {![file exists $spef]} {
    set spef $build_dir/6_final.spef
}
if {![file exists $spef]} {
    error "no parasitics $spef for the view"
}
read_spef $spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
