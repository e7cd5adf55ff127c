# ============================================================================
# eco.tcl : late fixes on the routed top
# ============================================================================

# One round of flow/scripts/eco.tcl on the detailed route and its
# extraction: clock drivers over the sink slew, cells over their load or
# slew limit, and cells on paths short of the setup target take the next
# size, weak drivers of long nets get a buffer, and hold is repaired. In
# run top-route-8 sign-off read +0.004 ns of setup through an a22oi_1
# driving 120 fF in merge path 0, and one register output over its load
# limit (u_dist/g_stage[0].stage_data[9], 322 fF against 300).
set route(eco_setup_rounds) 30
set route(eco_clock_slew)   0.19
set route(eco_port_reach)   200.0
# Sign-off read 0.085 ns less than the ECO's own timing on the worst
# path of run top-route-8 (0.10 ns in run rc-4). Flat timing of run rc-4,
# whose port budgets count from the mean arrival over every register,
# the partitions' included, read 0.16 ns less than sign-off on the
# rec_ready paths into the merge, so paths under 0.35 ns are sized.
set route(eco_setup_target) 0.35
