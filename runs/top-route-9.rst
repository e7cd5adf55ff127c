=====================================================================
top-route-9: the partitions' scan enable chain off the top's fanout
=====================================================================

Run top-route-9 rebuilt the top with ``make final-top`` (8 threads) from
synthesis on, at commit ade9b6c, with the final views and GDS of run
part-route-8 and that run's own sign-off in the same build folder.
``signoff run`` and the project's checks ran on the checkout of commit
f4bb853, whose flow equals ade9b6c's (it only returns the shift reset
bound to one core period, which the flow does not read).

Cause
=====

Flat timing of run top-route-8 missed by -0.022 ns in the functional mode
at the slow corner, from the core scan enable stage into the scan enable
tree of ``u_part3``::

  u_scan_core/stage$_SDFF_PN0_/Q (sg13g2_dfrbpq_2)   4.745
  fanout1726/X (sg13g2_buf_2)                         5.009
  fanout1707/X (sg13g2_buf_1)   0.088 pF, 0.562 ns    5.572
  fanout1705/X (sg13g2_buf_2)                         6.034
  scan_repeater_0/X ... scan_repeater_8/X             7.895
  scan_tap_3/X                                        8.019
  u_part3/hold5356/X ... tree_scan_en_518/X          10.858
  slack (flat)                                       -0.022

The top's own scan flops are joined to the stage's net when the chains
are stitched, so the chain's first repeater became one load among
hundreds, and the resizer left it three fanout buffers deep. The top's
own timing, on the partition's view, met the partition pin with about
0.2 ns to spare; why the view reads that much more than flat timing was
not traced.

Fix
===

The floorplan adds one ``sg13g2_buf_8`` (``scan_local``) on the stage's
net, and the stitching joins the top's core-domain scan flops to its
output (``scan(domains)`` names ``scan_enable_local``). The stage's net
keeps the first repeater, the north band's copy and the ``clk_reg`` stage.

Stages (slow corner unless named)
=================================

=============================== ========== ========== ===========
Stage                           Setup WNS  Hold WNS   Hold, fast
=============================== ========== ========== ===========
after the tree                  +0.075     +0.179     +0.057
global route, first timing      -0.427     +0.087     +0.060
global route, after repair      +0.327     +0.086     +0.060
ECO, before (on extraction)     +0.268     +0.136     -0.016
final (flow's timing)           +0.332     +0.023     -0.022
``signoff run``                 +0.258     +0.016
=============================== ========== ========== ===========

Global routing left no overflow, and detailed routing ended with 0
violations after three antenna rounds (15.6 minutes). The ECO resized
nothing, added one hold buffer (``u_dist/pin_valid``), and routed 23 nets
again with 0 violations in 3.1 minutes. The flow's final timing read
-0.022 ns of hold at the fast corner on ``u_merge/rec_valid``, where
sign-off's worst hold was +0.016 ns (its endpoint was not read).

Sign-off
========

``signoff run signoff/ase_top.toml -j 4`` read::

  PASS  slack        39 of 39 items passed
  PASS  drc          3 of 3 items passed, 731 s
  PASS  lvs          10 of 10 items passed
  PASS  ir           VSS 0.196 %, VDD 0.258 % (at most 1)
  PASS  mutants      2 of 2 items passed, 1320 s
  SIGNOFF PASS ase_top: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.258 ns, hold +0.016 ns, clock skew 0.477 ns, port skew
0.167 ns, clock slew 80 ps and 56.02 mW.

Own checks
==========

===================== ==========================================================
Check                 Result
===================== ==========================================================
``make flat-sta``     functional: slow +0.093 ns, fast +2.360 ns (pass);
                      shift: slow -2.604 ns (fail, the bypassed reset, see
                      ``signoff/pending``), fast +3.915 ns; hold +0.030 ns
``make scan-sim-top`` pass, all eight chains (1748 to 2236 bits, chain 7 84)
===================== ==========================================================

The top's own path to ``u_part3/scan_en`` read +0.49 ns in the final
stage's report. The shift mode's miss is the reset from the pin through
the bypassed synchronizer and the partitions' bypassed unit reset stages
(9.807 ns against 7.512 ns); a bound of the shift period less the
tester's delay failed sign-off's limit on ``set_max_delay`` (commit
c77e62f), so it stays open.
