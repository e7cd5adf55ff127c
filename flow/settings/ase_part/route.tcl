# ============================================================================
# route.tcl : partition routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 is derated hardest because the detailed router is slowest where
# Metal2 is crowded. Metal3 is the only horizontal layer over the zones,
# and taken at full capacity there it left tiles that detailed routing
# could not finish (run part-route-2), so it is derated. Every net
# between the zones crosses the wall channel above or below B and R,
# whose strips carry no rows, so no rail or cell takes a Metal1 track
# there, and Metal1 carries routes only in the channel as a second
# horizontal layer. Metal5 carries no signal in the partition.
set route(signal_layers) Metal1-Metal4
set route(adjustment) {
    Metal1 0.00
    Metal2 0.50
    Metal3 0.05
    Metal4 0.15
}
set route(zone_adjustment) {
    Metal1 1.00
}
set route(congestion_iterations) 100

# Metal3 is derated by 5%. The horizontal nets between the zones meet in
# the strips at the corners of B, which overflowed by 157 to 184 on Metal3
# at 15% once the nets across the columns were buffered into the strips,
# and by 108 at 10% (run part-route-7). A derating of the zones alone, as a
# region, made the router read 14 times the resources and stop (GRT-0232).

# Buffer for the nets across B and R that have no pin in a strip, its
# distance from the columns and the strip's edge, and the routing cells at
# overflow that name a net as crossing (B and R are about 34 cells wide)
set route(crossing_buffer) {sg13g2_buf_4 A X}
set route(crossing_offset) 40.0
set route(crossing_cells)  20
set route(crossing_rounds) 3

# Detailed routing starts only when global routing leaves no overflow and
# the worst slacks at global route are at least these. Hold misses of a
# few tens of ps at the fast corner are left to the ECO on the routed
# extraction, which sign-off's figure follows.
set route(start_setup_wns) -0.25
set route(start_hold_wns)  -0.05

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

set route(setup_margin) 0.05
set route(hold_margin)  0.03

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route(antenna_cell)       sg13g2_antennanp
set route(antenna_iterations) 5
set route(antenna_margin)     10
set route(antenna_rounds)     3

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

set route(rcx_rules) $platform_dir/rcx_patterns.rules
