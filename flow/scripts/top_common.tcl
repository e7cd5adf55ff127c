# ============================================================================
# top_common.tcl : top corners, clock arrivals and parasitics
# ============================================================================

# ----------------------------------------------------------------------------
# Layer parasitics
# ----------------------------------------------------------------------------

# The kit flow's layer values, then the top's own, and clock wires at their
# mean over the clock layers. set_wire_rc -layers without a corner would
# take the technology LEF's values (0.09 fF/um on Metal3 to Metal5), not
# these.
proc set_top_layer_parasitics {clock_layers} {
    global parasitics
    set_layer_parasitics
    set sum_r 0.0
    set sum_c 0.0
    foreach {layer resistance capacitance} $parasitics(layer_rc) {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        if {$layer in $clock_layers} {
            set sum_r [expr {$sum_r + $resistance}]
            set sum_c [expr {$sum_c + $capacitance}]
        }
    }
    set count [llength $clock_layers]
    if {$count == 0 || $sum_c == 0.0} {
        error "no layer values for the clock layers $clock_layers"
    }
    set_wire_rc -clock -resistance [expr {$sum_r / $count}] -capacitance [expr {$sum_c / $count}]
}

# ----------------------------------------------------------------------------
# Views of several corners
# ----------------------------------------------------------------------------

# Cells, SRAM and partition views of each corner. The partition views are
# written one corner a session, so each corner gets its own file here.
proc load_top_corners {odb corners} {
    global cell_lib level
    read_db $odb
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib($corner)
        read_liberty -corner $corner [sram_view $corner]
        foreach lib [dict get $level(macro_libs) $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Least and greatest clock tree path of a partition view, in ns, from its
# min_clock_tree_path and max_clock_tree_path arcs
proc view_clock_latency {lib} {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    set found {}
    set pattern {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);}
    foreach {match side rise fall} [regexp -all -inline $pattern $text] {
        dict set found $side [expr {$side eq "min" ? min($rise, $fall) : max($rise, $fall)}]
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        error "$lib has no clock tree path arcs"
    }
    return [list [dict get $found min] [dict get $found max]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin at one corner, in ns, midway between the
# early and the late arrival. The timer must be up to date.
proc pin_clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [split [$path tag]]
            if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        error "no propagated clock arrives at [get_full_name $pin] at $corner"
    }
    return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Mean rising clock arrival over a list of pins, in ns
proc mean_clock_arrival_of {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_clock_arrival $pin $corner]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}
