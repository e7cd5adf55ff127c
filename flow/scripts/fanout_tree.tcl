# ============================================================================
# fanout_tree.tcl : placed buffer trees for scan enable and reset
# ============================================================================

# The resizer buffers a net of a few thousand sinks as a chain of fanout
# splits, up to seven levels deep, and leaves weak buffers at the leaves.
# These nets get a tree by location instead: the sinks are cut into groups
# by repeated halving along the wider side, each group gets a buffer at its
# centre, and the buffers are grouped the same way up to one root. Upper
# levels take fewer loads, because every net is held to 0.3 pF, about
# 1.2 mm of wire, and their loads lie far apart.

# Sinks on both sides of the macro columns are split by side first, so
# that no tree net below the root crosses the columns. Halving by count
# put B's and R's capture registers behind one buffer (run part-route-8).
set tree_middle {}
set block [ord::get_db_block]
set die [$block getDieArea]
set columns {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
        lappend columns [$box xMin] [$box xMax]
    }
}
if {[info exists tree(column_sides)] && $tree(column_sides) && [llength $columns] > 0} {
    set tree_middle [expr {([tcl::mathfunc::min {*}$columns] + [tcl::mathfunc::max {*}$columns]) / 2}]
}

proc tree_split {items parts} {
    global tree_middle
    if {$parts == 1 || [llength $items] < 2} {
        return [list $items]
    }
    if {$tree_middle ne ""} {
        set west {}
        set east {}
        foreach item $items {
            if {[lindex $item 1] < $tree_middle} {
                lappend west $item
            } else {
                lappend east $item
            }
        }
        if {[llength $west] > 0 && [llength $east] > 0} {
            return [concat [tree_split $west [expr {$parts / 2}]] [tree_split $east [expr {$parts / 2}]]]
        }
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [tree_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
                   [tree_split [lrange $sorted $half end] [expr {$parts / 2}]]]
}

# A buffer at the centre of its loads, returned as {input x y}
proc tree_buffer {loads name master_name} {
    global tree tree_count
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach item $loads {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]

    incr tree_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "tree_${name}_$tree_count"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # A net never shares its driver's name, which a Verilog reader rejects
    set net [odb::dbNet_create $block "tree_${name}_${tree_count}_out"]
    [$buffer findITerm [lindex $tree(buffer_pins) 1]] connect $net
    foreach item $loads {
        [lindex $item 0] connect $net
    }
    return [list [$buffer findITerm [lindex $tree(buffer_pins) 0]] $x $y]
}

# Fanout of a buffer at a given height above the sinks, leaves first, the
# last entry holding for every level above
proc tree_fanout {height} {
    global tree
    return [lindex $tree(fanouts) [expr {min($height, [llength $tree(fanouts)] - 1)}]]
}

# Items for the parent to drive, each {iterm x y}
proc tree_level {items name} {
    global tree
    set count [llength $items]
    if {$count <= [tree_fanout 0]} {
        return $items
    }

    # Height of the subtree, then groups only as many as the levels below
    # need, in powers of two
    set capacity 1
    set height 0
    while {$capacity < $count} {
        set capacity [expr {$capacity * [tree_fanout $height]}]
        incr height
    }
    set below [expr {$capacity / [tree_fanout [expr {$height - 1}]]}]
    set parts 1
    while {$parts * $below < $count} {
        set parts [expr {$parts * 2}]
    }

    set result {}
    foreach group [tree_split $items $parts] {
        set master [expr {[llength $group] <= [tree_fanout 0] ? $tree(leaf_buffer) : $tree(buffer)}]
        lappend result [tree_buffer [tree_level $group $name] $name $master]
    }
    return $result
}

# Only the listed pins of matching masters join the tree, less the sinks of
# the instances listed apart. Other sinks, such as the logic behind a
# synchronous reset, stay on the port net for the resizer, which times them
# one by one.
proc fanout_tree_net {net name masters pins apart} {
    global tree tree_count tree_middle
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        set wanted 0
        foreach pattern $masters {
            set wanted [expr {$wanted || [string match $pattern $master]}]
        }
        set named 0
        foreach pattern $pins {
            set named [expr {$named || [string match $pattern $pin]}]
        }
        set left 0
        foreach pattern $apart {
            set left [expr {$left || [string match $pattern [string map {\\ ""} [$inst getName]]]}]
        }
        if {$wanted && $named && !$left} {
            # A partition's pin lies on its edge, far from its centre
            if {[[$inst getMaster] isBlock]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
                continue
            }
            set box [$inst getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $sinks] <= [tree_fanout 0]} {
        error "[llength $sinks] sinks on $name, too few for a tree"
    }
    foreach item $sinks {
        [lindex $item 0] disconnect
    }

    set tree_count 0
    set root [tree_buffer [tree_level $sinks $name] $name $tree(root_buffer)]
    [lindex $root 0] connect $net

    # The root stands at its driver, so that the net from a port or a
    # reset register on the south edge does not climb to mid-height and
    # cross the columns there.
    set driver_box ""
    foreach bterm [$net getBTerms] {
        set driver_box [$bterm getBBox]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set driver_box [[$driver getInst] getBBox]
    }
    if {$tree_middle ne "" && $driver_box ne ""} {
        [[lindex $root 0] getInst] setLocation [$driver_box xMin] [$driver_box yMin]
    }
    puts "Fanout tree on $name: [llength $sinks] sinks, $tree_count buffers"
}

set block [ord::get_db_block]
foreach entry $tree(nets) {
    lassign $entry name masters pins apart
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name for a fanout tree"
    }
    fanout_tree_net $net $name $masters $pins $apart
}

# Nets driven by the listed instances, such as the unit reset registers and
# their bypass gates, each with more sinks than a leaf buffer takes
if {[info exists tree(driver_nets)]} {
    foreach entry $tree(driver_nets) {
        lassign $entry pattern masters pins apart
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [string map {\\ ""} [$inst getName]]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] <= [tree_fanout 0] + 1} {
                    continue
                }
                set name [regsub -all {[^A-Za-z0-9_]+} [string map {\\ ""} [$net getName]] _]
                fanout_tree_net $net $name $masters $pins $apart
                incr found
            }
        }
        if {$found == 0} {
            error "no net with a fanout beyond a leaf is driven by $pattern"
        }
    }
}
