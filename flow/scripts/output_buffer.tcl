# ============================================================================
# output_buffer.tcl : a buffer at a driver's output pin
# ============================================================================

# The driver's pin moves to a new net NAME_in and the buffer, placed at the
# pin, drives the old net, so that the loads and any port keep the net, its
# name and its routes. Legalization places the buffer later.
proc buffer_output {iterm master input_pin output_pin name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [odb::dbNet_create $block "${name}_in"]
    $iterm disconnect
    $iterm connect $input
    [$buffer findITerm $input_pin] connect $input
    [$buffer findITerm $output_pin] connect $net
    return $buffer
}
