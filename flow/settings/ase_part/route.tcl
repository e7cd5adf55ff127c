# ============================================================================
# route.tcl : partition routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 is derated hardest because the detailed router is slowest where
# Metal2 is crowded. Metal3 is the only horizontal layer over the zones,
# and taken at full capacity there it left tiles that detailed routing
# could not finish (run part-route-2), so it is derated by 15%. Every net
# between the zones crosses the wall channel above or below B and R,
# whose strips carry no rows, so no rail or cell takes a Metal1 track
# there, and Metal1 carries routes only in the channel as a second
# horizontal layer. Metal5 carries no signal in the partition.
set route(signal_layers) Metal1-Metal4
set route(adjustment) {
    Metal1 0.00
    Metal2 0.50
    Metal3 0.15
    Metal4 0.15
}
set route(zone_adjustment) {
    Metal1 1.00
}
set route(congestion_iterations) 100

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
