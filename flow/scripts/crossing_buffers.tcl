# ============================================================================
# crossing_buffers.tcl : buffers in the strips for nets across B and R
# ============================================================================

# A net whose pins lie on both sides of the B and R columns, all between
# the south and north strips, must run round the columns through a strip.
# The global router either finds no way round once the few tracks over the
# columns are taken and routes across with overflow (4 to 8 nets, 211 to
# 360 in all, in two runs of part-route-7), or detours up to 800 um behind
# a weak driver, which the placement estimate never saw (part-route-8).
# Each listed net gets a buffer in the nearer strip, on the driver's side
# of the columns, which drives the loads on the far side. A clock net gets
# the tree buffer. The buffers are left free for repair, whose resizer
# stops on a net that drives a dont_touch cell (RSZ-3006).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign $route(crossing_buffer) master_name input_pin output_pin
set master [[ord::get_db] findMaster $master_name]

# The macro columns between the zones: every macro clear of the die's
# east and west edges
set west  [$die xMax]
set east  [$die xMin]
set south [$die yMax]
set north [$die yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
        continue
    }
    set west  [expr {min($west, [$box xMin])}]
    set east  [expr {max($east, [$box xMax])}]
    set south [expr {min($south, [$box yMin])}]
    set north [expr {max($north, [$box yMax])}]
}
if {$west >= $east} {
    error "no macro columns between the zones"
}
set offset [expr {round($route(crossing_offset) * $dbu)}]

set crossing_buffers {}
foreach name $crossing_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL SCAN CLOCK} || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    # A driver in a strip reaches the far side along it. Far loads in a
    # strip stay on the net, whose route passes the strip anyway.
    lassign [$driver getAvgXY] found driver_x driver_y
    if {$driver_y <= $south || $driver_y >= $north || $driver_x > $west && $driver_x < $east} {
        continue
    }
    set far {}
    set y_sum $driver_y
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$y <= $south || $y >= $north} {
            continue
        }
        if {$driver_x <= $west && $x >= $east || $driver_x >= $east && $x <= $west} {
            lappend far $iterm
            incr y_sum $y
        }
    }
    if {[llength $far] == 0} {
        continue
    }

    # Below or above the driver, so that the buffers of several nets do not
    # meet at the columns' corner
    set x [expr {$driver_x <= $west ? min($driver_x, $west - $offset) : max($driver_x, $east + $offset)}]
    set y [expr {$y_sum / ([llength $far] + 1) < ([$die yMin] + [$die yMax]) / 2 ? $south - $offset : $north + $offset}]
    set name "crossing_${round}_[llength $crossing_buffers]"
    if {[$net getSigType] eq "CLOCK"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(tree_buffer)] $name]
    } else {
        set buffer [odb::dbInst_create $block $master $name]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType [$net getSigType]
    [$buffer findITerm $input_pin] connect $net
    [$buffer findITerm $output_pin] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    lappend crossing_buffers $buffer
}
puts "Buffers in the strips for nets across the macro columns: [llength $crossing_buffers] of [llength $crossing_nets] nets named along the columns"
