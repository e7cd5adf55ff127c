# ============================================================================
# eco.tcl : partition settings of the extraction and the ECO on the routed
#           database (read by the extraction, ECO and final stages only)
# ============================================================================

# Sign-off reads the slow corner's parasitics about 11% above these rules
# and the fast corner's about 11% below (the top's factors, whose flow
# slack came within 0.2 ns of sign-off's in run top-route-3). The ECO and
# the final reports read the extraction scaled so.
set route(rc_scale)  {slow 1.11 fast 0.89}

# Rounds of resizing on the failing paths' slowest stages
set route(eco_setup_rounds) 30

# Clock sink slew at the slow corner above which the clock driver is
# resized (sign-off's 150 ps at the typical corner, times 1.32)
set route(eco_clock_slew) 0.19

# Distance from an output port's buffer to the cell that feeds it beyond
# which a failing port gets a buffer beside that cell
set route(eco_port_reach) 200.0

# Setup slack that the sizing works to. Sign-off read the worst path 36 ps
# below the final stage's own report in run part-route-8 and 38 ps below it
# in run rc-4, where the last round's routes also took 41 ps off the slack
# that its sizing reached, and the partition missed by 24 ps at 0.05.
set route(eco_setup_target) 0.10
