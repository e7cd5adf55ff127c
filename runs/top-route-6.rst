================================================
top-route-6: the 5:1 top on the routed partition
================================================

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

Detailed routing ended with 0 router violations after its antenna
rounds, and the GDS merged the partition's GDS of the same copy. Sign-off
(``signoff run signoff/ase_top.toml``, 6 jobs) read::

  FAIL  slack        setup/func/slow_1p08V_125C: -2.0837 ns, u_merge/rej_last[0] to
                     u_merge/rej_channel[7]; 21 of 4381 endpoints, 18.43 ns in all
                     hold/func/slow_1p08V_125C: -0.4681 ns, u_merge/g_path[1] rec stage 1
                     to stage 2 skid; 31 endpoints (125 at the fast corner)
  FAIL  electrical   17 slew and 35 load pins over at the slow corner, worst
                     hold2370/X 600.2 fF, hold2150/A 4.142 ns
  FAIL  clocks       port_skew clk_core 0.53442 ns (at most 0.5)
  ERROR lvs          inside/ase_part: nothing shows that this macro is clean
  FAIL  drc          rule/M1.b: 25, rule/M1.e: 16 at (32.57, 75.32), (36.48, 75.33),
                     (280.80, 75.33) ...; rule/metal1_pin_Offgrid: 16384 at (5238.98, 905.52)
  FAIL  levels       ase_part: no run of its own has judged this GDS
  SIGNOFF FAIL ase_top (not signed off): 23 passed; failed: drc, lvs, slack, clocks,
               electrical, levels, goals, record

The Metal1 spacing markers lie where the bands' new Metal1 signal routes
meet the partitions' south edge, and the off-grid Metal1 pin markers at
SRAM pins inside ``u_part3``; neither was traced further in this run.
The goals check failed only on the stale pending row for the die area,
which the 5:1 outline now meets (5,749,135 um2).

The worst setup path crosses the arbiter twice over nets that global
routing took round the band, buffered by repair at global route into
chains of up to eight repeaters (``wire1958`` to ``wire1977``), and the
hold buffers that the tree stage put on those nets now drive them. Flat
timing on both netlists (``make flat-sta``) agrees: -2.118 ns setup and
-0.529 ns hold in functional mode at the slow corner, and the same hold
in shift mode. The LVS error comes from running the top in a folder of
its own, where the partition's sign-off had not run.

The project's own checks on the routed top: padding 1,641 of 1,641
cells clear and no shape on a reserved track (``make compliance-top``),
so the padding misses of run top-route-4 are gone; clock trunks 96.9% on
Metal3 and above in all, 150 of 359 trunk nets each below 95%; the
outline passes the floorplan check on the placed database (4.931:1,
56.4%), and the routed database holds 67.3% of the top's rows, with the
tree's delay cells, hold buffers and 384 diodes. The top's shift
simulation matched every bit but measured each core chain 2 to 4 bits
longer than stitched, because the top's settings still counted 744 flops
for each partition chain (745 to 746 with the unit reset registers,
corrected in commit f3531b2). A run of the bands at 60.48 and 81.90 um
left an overflow of 22 at global route, so the bands stay at 75.60 and
66.78 um.
