# ============================================================================
# crossing_buffers.tcl : buffers in the strips for nets across B and R
# ============================================================================

# The global router searches for a route within a box around a net's pins.
# A net whose pins lie on both sides of the B and R columns, all between
# the south and north strips, therefore can find no way round the columns
# once the few tracks over them are taken, and it is routed across with
# overflow (4 to 8 nets, 211 to 360 in all, in two runs of this stage).
# Each such net named at overflow along the columns gets a buffer in the nearer
# strip, on the driver's side of the columns, which drives the loads on the
# far side. A clock net gets a copy of its driver, so the branch keeps its
# drive strength, and the repairs after global routing take up the added
# delay. The caller keeps the buffers out of later repair, which would
# remove them.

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
    set west_loads {}
    set east_loads {}
    set in_strip 0
    set y_sum 0
    set pins 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$y <= $south || $y >= $north} {
            set in_strip 1
        }
        incr y_sum $y
        incr pins
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        if {$x <= $west} {
            lappend west_loads $iterm
        } elseif {$x >= $east} {
            lappend east_loads $iterm
        }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {$in_strip || $driver_x > $west && $driver_x < $east} {
        continue
    }
    set far [expr {$driver_x <= $west ? $east_loads : $west_loads}]
    if {[llength $far] == 0} {
        continue
    }

    # Below or above the driver, so that the buffers of several nets do not
    # meet at the columns' corner
    set x [expr {$driver_x <= $west ? min($driver_x, $west - $offset) : max($driver_x, $east + $offset)}]
    set y [expr {$y_sum / $pins < ([$die yMin] + [$die yMax]) / 2 ? $south - $offset : $north + $offset}]
    set name "crossing_${round}_[llength $crossing_buffers]"
    if {[$net getSigType] eq "CLOCK"} {
        set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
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
