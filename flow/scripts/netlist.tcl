# ============================================================================
# netlist.tcl : link, buffer removal and scan replacement
# ============================================================================

source $::env(FLOW_DIR)/scripts/common.tcl

read_physical_views
read_timing_views slow
read_verilog $build_dir/1_synth.v
link_design $design

# ----------------------------------------------------------------------------
# Tie cells and buffers
# ----------------------------------------------------------------------------

# Each tie output gets its own cell before the synthesis buffers go.
foreach tie [list $tie_low_cell $tie_high_cell] {
    set cell [lindex $tie 0]
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/[lindex $tie 1]
}

remove_buffers

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

# Synchronizer stages must stay plain flip-flops. They are held by
# dont_touch, which scan_replace respects, and released afterwards.
set channel [open $build_dir/1_synth.sync r]
set synchronizers {}
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
        lappend synchronizers [get_cells $name]
    }
}
close $channel
if {[llength $synchronizers] > 0} {
    set_dont_touch $synchronizers
}

scan_replace

if {[llength $synchronizers] > 0} {
    unset_dont_touch $synchronizers
}

set plain [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*" *]
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*" *]
puts "Scan flip-flops: [llength $scan_flops], plain flip-flops: [llength $plain], synchronizer stages: [llength $synchronizers]"
if {[llength $plain] != [llength $synchronizers]} {
    error "[expr {[llength $plain] - [llength $synchronizers]}] flip-flops outside synchronizers were not replaced"
}

write_db $build_dir/2_0_netlist.odb
