# ============================================================================
# layer_rc_dump.tcl : extracted wire capacitance and routed length by layer
# ============================================================================

# One line a routed signal or clock net of the final database: name, type,
# wire capacitance at the slow corner from the final extraction, and routed
# length on Metal1 to Metal5 in um. flow/python/fit_layer_rc.py fits the
# layer values of flow/settings/ase_top/parasitics.tcl to it.

source $::env(FLOW_DIR)/scripts/common.tcl
source $flow_dir/scripts/route_common.tcl
source $flow_dir/scripts/top_common.tcl

set spef $build_dir/6_final_slow.spef
if {![file exists $spef]} {
    error "no extraction $spef"
}
load_top_corners $build_dir/6_final.odb slow
set ::clock_tree_built 1
read_constraints $level(sdc)
read_spef $spef

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set scene  [sta::cmd_scene]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set out    [open $::env(OUT) w]
puts $out [join [concat net type wire_cap_f $layers] \t]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
        continue
    }
    set lengths [wire_layer_lengths $wire]
    set row [list [$net getName] [$net getSigType] [$sta_net wire_capacitance $scene max]]
    foreach layer $layers {
        lappend row [expr {[dict exists $lengths $layer] ? double([dict get $lengths $layer]) / $dbu : 0.0}]
    }
    puts $out [join $row \t]
    incr count
}
close $out
if {$count == 0} {
    error "no routed net in $build_dir/6_final.odb"
}
puts "Nets written: $count"
