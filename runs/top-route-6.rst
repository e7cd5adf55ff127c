==============================================
top-route-6: the 5:1 top on the routed partition
==============================================

Run top-route-6 built the top with ``make final-top`` on the outline of
run top-route-5 and the views of run part-route-8's routed partition
after its first ECO (commit 0fdede1), copied aside so that the second
ECO round, which ran at the same time, could not change them under the
top's stages (``PART_VIEWS_DIR`` and ``TOP_PART_GDS`` name the copy).

Global routing left no overflow, but the first timing on global-route
parasitics read -12.906 ns at the slow corner. The worst nets ran round
the north band: the arbiter's pop to merge path 0's last stage
(``u_merge/_424_``, 400 um apart in the north band) was routed down the
channel at x = 2679 um, west along the south band and up the channel at
x = 1336 um, and repair at global route buffered it with eight
repeaters::

  u_merge/_424_/Y (sg13g2_o21ai_1)      x 2866  y 1028
  wire1972 .. wire1965 (buf_8, buf_16)   2679/1021, 2699/68, 2401/68, 1923/68,
                                         1386/68, 1336/68, 1356/1017, 1675/1028
  u_merge/g_path[0].u_path/_586_         x 2462  y 1036

After repair the stage was judged at -0.442 ns setup (TNS -1.575 ns, 6
endpoints, ``rej_ready`` through a 0.68 ns hold gate and that chain to
``rej_stage_valid[2]`` of paths 0 and 1) and -0.067 ns hold at the fast
corner (merge skid registers, 0.3 ns of skew in the north tree). Three
runs of these settings gave the same figures. Two other settings were
worse:

============================================ ========================== ===========================
Change                                       First timing (setup/hold)  After repair
============================================ ========================== ===========================
Metal1 held back by 50% (commit 6965b31)     -12.906 / -0.302 ns        -0.442 / -0.067 ns
Metal1 held back by 30%, with and without    -7.932 / -4.260 ns         -0.621 / -4.260 ns, stopped
routability-driven placement                                            in repair
Metal1 held back by 15%                      not reached                ``DPL-0036`` in repair
routes of the critical 10% of nets first     -12.906 / -0.302 ns        -0.442 / -0.067 ns
============================================ ========================== ===========================

With Metal1 held back by 30% the clock net from ``clk_part_3`` to
``u_part3/clk_core`` came out at 2.96 pF (1.135 ns of slew), which put
4.26 ns of hold on the merge's scan inputs. The top has no ECO stage, so
commit 9d496a3 lets it through to detailed routing at -0.50 ns and
-0.10 ns, and sign-off gives its misses.
