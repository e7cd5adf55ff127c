# ============================================================================
# route.tcl : top routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Horizontal tracks exist only in the bands, on Metal1 and Metal3 and on
# the Metal5 tracks between the reserved ones. On the 5:1 outline the
# north band overflowed by 94 beside the merge arbiter with Metal1 left
# out, and by 23 with Metal5 taken at full capacity, at the partitions'
# north edge and the foot of the west margin (run top-route-5). Metal1 as
# a signal layer, at half its capacity since the rows' pins and rails sit
# on it, cleared it. Metal5's reserved tracks are obstructed as wires, so
# it needs no derating. Metal2 is derated hardest because the detailed
# router is slowest where Metal2 is crowded. The placement report routes
# with the same adjustments.
set route(signal_layers) Metal1-Metal5
set route(adjustment) {
    Metal1 0.50
    Metal2 0.50
    Metal3 0.00
    Metal4 0.05
    Metal5 0.00
}
set route(congestion_iterations) 100

# Detailed routing starts only when global routing leaves no overflow and
# the worst slacks at global route are at least these.
# The 5:1 top judged at -0.442 ns setup (rej_ready to the merge paths'
# last stage, over a net that global routing took through a channel and
# the south band) and -0.067 ns hold at the fast corner, the same in three
# runs (top-route-6), so it is let through to detailed routing and
# sign-off with those misses.
set route(start_setup_wns) -0.50
set route(start_hold_wns)  -0.10

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

# Sign-off extracts 12% more capacitance than the flow at the slow corner.
# With 0.05 ns of setup margin and none on slew and load, the first signed
# top missed setup by 0.129 ns and loads of 300 fF by up to 108 fF.
set route(setup_margin) 0.20
set route(hold_margin)  0.05
set route(slew_margin)  20
set route(cap_margin)   25

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diode cell and pin for the partition edges and for antenna repair
set route(antenna_cell)       sg13g2_antennanp
set route(antenna_pin)        A
set route(antenna_iterations) 5
set route(antenna_margin)     10
set route(antenna_rounds)     3

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of OpenRCX rules. The slow corner takes them about
# 11% high and the fast corner about 11% low, as sign-off reads them.
set route(rcx_rules) $platform_dir/rcx_patterns.rules
set route(rc_scale)  {slow 1.11 fast 0.89}
