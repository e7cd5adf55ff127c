# ============================================================================
# block_outputs.tcl : buffers at hardened block outputs with far loads
# ============================================================================

# The resizer leaves a net alone when a hardened block drives it, and such
# nets kept up to 3.2 ns of slew (a partition's scan output to the next
# partition, 1.3 mm). Each output with a load or port beyond the reach gets
# a buffer at its pin, and the buffer's net is then the resizer's.
source $::env(FLOW_DIR)/scripts/output_buffer.tcl

set block  [ord::get_db_block]
set reach  [expr {round($place(block_output_reach) * [$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster [lindex $place(block_output_buffer) 0]]
lassign [lrange $place(block_output_buffer) 1 2] input_pin output_pin
set count 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set far [expr {[llength [$net getBTerms]] > 0}]
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
                set far 1
            }
        }
        if {!$far} {
            continue
        }

        # The block's pin moves to a new net, so that the loads and any port
        # keep the net and its name
        buffer_output $iterm $master $input_pin $output_pin "block_output_$count"
        incr count
    }
}
puts "Buffers at block outputs: $count"
