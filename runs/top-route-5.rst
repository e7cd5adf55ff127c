===========================================
top-route-5: the top routes at 5:1
===========================================

Run top-route-5 placed the top on the 5:1 outline and judged it at global
route, before any detailed route. The partition views were written from
run part-route-8's global-route database with global-route parasitics
(its clock tree built, no extraction), so the slack across the boundary
is an estimate. The partition grew to 1316.64 um, so the row of
partitions is 5324.16 um long and the goal of 5,750,000 um2 leaves at
most 1079.97 um of height. Bands of 75.60 um (south, on the 15.12 um
partition grid) and 66.78 um (north) give 5324.16 x 1079.82 um (4.93:1,
5,749,135 um2). ``make check-floorplan-top`` passed on the placed
database: 56.4% in the top's own region, 4.931:1, channels at most
28.80 um.

Three global routes were run (``make grt-top``, 3 and 4 threads), each
with 100 congestion rounds in place of 10:

======= =============================================== ======== ===========================
Trial   Route settings                                  Overflow Where
======= =============================================== ======== ===========================
1       Metal2 0.65, Metal3 0.05, Metal4 0.15, Metal5   94       north band at x = 2606 to
        0.10, signals Metal2 to Metal5                           3053 um (Metal3 38, Metal5
                                                                 49), merge path 1 and the
                                                                 arbiter
2       trial 1 with Metal5 at 0.00                     23       partitions' north edge at
                                                                 the arbiter, foot of the
                                                                 west margin
3       Metal1 0.50, Metal2 0.50, Metal3 0.00, Metal4   0        none
        0.05, Metal5 0.00, signals Metal1 to Metal5
======= =============================================== ======== ===========================

The congestion report of trial 1 names the merge path's record and
stage data, its clock leaves and the north ``test_mode`` tree in cells
with a horizontal capacity of 20 to 24 and a demand of 22 to 26. The
bands hold the only horizontal tracks of the top, and Metal1 was not a
signal layer, although the specification allows Metal1 to Metal5 at the
top. Metal5's reserved tracks are obstructed as wires, so its derating
only took free tracks away. A fourth setting, trial 3 without Metal1 as a
signal layer, also routed with no overflow, but its repair at global
route left -3.204 ns setup (``u_merge/rec_select[1]``) and -0.736 ns hold
and was stopped in its last legalization (227.5 um of displacement).

Trial 3 repaired at global route to +0.188 ns setup and +0.219 ns hold
at the slow corner, +0.049 ns hold at the fast corner, with 384 diodes at
the partition edges, and commit 6965b31 takes its settings.
