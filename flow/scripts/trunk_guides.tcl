# ============================================================================
# trunk_guides.tcl : clock trunk guides on Metal3 and Metal4
# ============================================================================

# The global router joins a clock trunk's pins that share a column of
# routing cells on Metal2, although the clock layers are Metal3 and Metal4,
# and the detailed router follows its guides (trunks 92.9% on Metal3 and
# above in run part-route-6). Away from the net's pin cells each Metal1 or
# Metal2 guide moves two layers up, to the layer of the same direction, and
# every pin cell gets guides up to Metal4, so that pins are reached by via
# stacks.
proc trunk_guides_up {ports} {
    set tech [ord::get_db_tech]
    set up {
        {Metal1 Metal1} {Metal3 Metal3}
        {Metal1 Metal2} {Metal3 Metal4}
        {Metal2 Metal2} {Metal4 Metal4}
        {Metal2 Metal3} {Metal3 Metal4}
    }
    set moved 0
    set nets 0
    foreach port $ports {
        foreach entry [clock_tree_nets $port] {
            lassign $entry net tree_cells
            if {$tree_cells == 0} {
                continue
            }
            incr nets
            set pin_cells [dict create]
            set kept {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set layer [[$guide getLayer] getName]
                set via [[$guide getViaLayer] getName]
                if {[$guide isConnectedToTerm]} {
                    dict set pin_cells $corners 1
                } elseif {[dict exists $up "$layer $via"]} {
                    lassign [dict get $up "$layer $via"] layer via
                    incr moved
                }
                lappend kept [list $layer $via $corners [$guide isCongested] [$guide isConnectedToTerm]]
            }
            foreach corners [dict keys $pin_cells] {
                foreach {layer via} {Metal2 Metal3 Metal3 Metal4 Metal4 Metal4} {
                    lappend kept [list $layer $via $corners 0 0]
                }
            }
            foreach guide [$net getGuides] {
                odb::dbGuide_destroy $guide
            }
            set seen [dict create]
            foreach entry $kept {
                lassign $entry layer via corners congested to_term
                if {[dict exists $seen "$layer $via $corners"]} {
                    continue
                }
                dict set seen "$layer $via $corners" 1
                set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect {*}$corners] $congested]
                $guide setIsConnectedToTerm $to_term
            }
        }
    }
    puts "Clock trunk guides moved up from Metal1 and Metal2: $moved on $nets trunk nets"
}
