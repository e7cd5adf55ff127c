===========
Run records
===========

1. Run table
============

Each run of the flow that decided something is listed below with the
stage it reached. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.225 ns setup uncertainty. Placement runs use
placement-estimated parasitics and an ideal clock, and their hold figure
is the pre-tree one, repaired after the tree. Runs that reached global
or detailed routing give the figures after repair at global route, with
the clock tree and global-route parasitics, and hold at the worse of the
slow and fast corners. Overflow is the global router's total where a run
measured it. For a run stopped in detailed routing, the DRC column gives
the router's own violation count when it was stopped. Runs that reached
GDS give the figures of ``signoff run``, with its extraction, at the slow
corner, and the DRC count of its deck, except runs top-route-2 and
top-route-3, which give the flow's figures on its own extraction. The commit column
names the commit that holds each run's inputs. Runs part-place-1 and
part-place-2 ran on working trees between commits, with the RTL of the
commit named, and run part-place-5 on the working tree of dfafd23 with
the floorplan that cb193e5 commits. Run part-route-6 is the ECO,
final and view stages of commit c82a57e on part-route-5's routed
database (commit 52360ac). Run top-place-6 gives trial F of its record
(the scripts of commit c4a364f with bands of 75.60 and 67.70 um, and the
RTL of commit a1341c4), on stand-in partition views, with the slack
before repair at global route. Run part-route-7 gives its attempt 5,
whose repair at global route did not end, so its slack is the first
reading at global route. Run part-route-8 ran ``make final-part`` from
the floorplan on, with the synthesis of commit 5c3461f, whose synthesis
inputs are unchanged since. Run top-route-5 gives trial 3 of its record,
after repair at global route on partition views written from run
part-route-8's global route. Run top-route-6 is the top of commit 9d496a3
on the views of part-route-8's first ECO round (commit 0fdede1). Run
top-route-7 gives ``signoff run --only timing`` (its DRC was not run).
Run top-route-8 ran the tree and later stages at commit 7c70a38 on
top-route-7's placement (commit e0cdba3), with the partition of run
part-route-8 and its sign-off run in the same build folder. Run
top-route-9 is the top of commit ade9b6c from synthesis on, on the same
partition. Run release-1 is ``make release`` on a clean checkout of
commit f9fca9d in an empty build folder, both levels from synthesis on.
Run rc-2 is ``make release`` on a clean checkout of commit dc55209; its
top stopped at global route, whose figures before repair it gives. Run
part-route-9 is the ECO and later stages of commit c362382 on rc-2's
routed partition. Commit 9f9b2f3 reverted both commits, and commit
6d1753f applied them again. Run rc-3 is ``make release`` on a clean
checkout of commit 6112964 (the width held) in an empty build folder.
Run release-2 is ``make release`` on a clean checkout of commit 6277809
in rc-3's build folder: the partition's stages were up to date by
content and its figures repeat rc-3's, and the top ran from global
placement on. Run rc-4 built both levels in one folder while commits
2012755 to 03ec80f followed, make running each stage whose inputs had
changed; its rows give the figures of commit 03ec80f's layouts. Run
rc-5 ran in a copy of rc-4's folder at commit ccabcee: the partition's
stages were up to date and only its sign-off ran, and the top ran from
global placement on. Run rc-6 ran in a copy of rc-5's folder at commit
84fba73, both levels from synthesis on.

============ ======== ========== ======== ======== ========= ======== ========= ================ ==============
Run          Level    Stage      WNS (ns) TNS (ns) Hold (ns) Overflow DRC count Die (um)         Commit
============ ======== ========== ======== ======== ========= ======== ========= ================ ==============
part-place-1 ase_part placement  -0.189   -65.7    -0.393    not run  not run   1425.12 x 876.96 before dc72945
part-place-2 ase_part placement  -0.239   -198.4   -0.392    not run  not run   1322.88 x 876.96 dc72945
part-place-3 ase_part placement  -0.344   -1.98    -0.421    not run  not run   1237.44 x 937.44 2fce591
top-place-1  ase_top  placement  -1.304   -12.3    +0.204    99,186   not run   5007.36 x 997.92 5129bd1
top-place-2  ase_top  placement  -0.593   -9.75    +0.236    113,637  not run   5007.36 x 997.92 cb4809f
top-place-3  ase_top  placement  -0.497   -6.88    +0.221    not run  not run   5007.36 x 997.92 afba595
part-place-4 ase_part placement  -0.089   -0.116   -0.405    12,630   not run   1274.40 x 937.44 bfeabf1
part-cts-1   ase_part clock tree -0.480   -323     +0.033    not run  not run   1274.40 x 937.44 bfeabf1
top-place-4  ase_top  placement  -0.632   -9.88    +0.231    not run  not run   5155.20 x 997.92 bfeabf1
part-place-5 ase_part placement  -0.038   -0.041   -0.689    0        not run   1315.68 x 937.44 cb193e5
part-route-1 ase_part global rt. -1.058   -1,726   +0.011    0        not run   1315.68 x 937.44 cb193e5
part-place-6 ase_part placement  -0.044   -0.045   -0.689    not run  not run   1315.68 x 937.44 a8f67b8
part-route-2 ase_part det. route -0.012   -0.024   -0.010    0        11,907    1315.68 x 937.44 b4e92af
part-place-7 ase_part global rt. -0.006   -0.015   -0.686    3,311    not run   1315.68 x 937.44 7e2546e
part-place-8 ase_part placement  -0.044   -0.045   -0.689    not run  not run   1315.68 x 937.44 d649723
part-route-3 ase_part global rt. -0.135   -0.206   -0.079    0        not run   1315.68 x 937.44 d649723
part-route-4 ase_part GDS        -1.101   -23.93   +0.023    0        0         1315.68 x 937.44 ba5c154
part-route-5 ase_part GDS        -1.453   -59.93   +0.024    0        0         1315.68 x 937.44 52360ac
top-place-5  ase_top  placement  -0.243   -8.247   +0.231    not run  not run   5320.32 x 997.92 03004c4
top-route-1  ase_top  global rt. -4.866   -538.2   -0.264    170,571  not run   5320.32 x 997.92 6ccb857
top-route-2  ase_top  GDS        -0.001   -0.001   +0.057    0        0         5320.32 x 1134.0 7694502
top-route-3  ase_top  GDS        +0.112   0        +0.056    0        0         5320.32 x 1134.0 eb4826a
part-route-6 ase_part GDS        -0.083   -0.333   +0.012    0        0         1315.68 x 937.44 c82a57e
top-route-4  ase_top  GDS        +0.124   0        +0.059    0        0         5320.32 x 1134.0 d4c6e05
top-place-6  ase_top  global rt. -0.569   -2.81    -0.390    55       not run   5320.32 x 1080.7 c4a364f
part-route-7 ase_part global rt. -3.938   -534     -0.466    0        not run   1316.64 x 937.44 2cb1b25
part-route-8 ase_part GDS        +0.021   0        +0.041    0        0         1316.64 x 937.44 f3531b2
top-route-5  ase_top  global rt. +0.188   0        +0.049    0        not run   5324.16 x 1079.8 6965b31
top-route-6  ase_top  GDS        -2.084   -18.43   -0.468    0        16,425    5324.16 x 1079.8 9d496a3
top-route-7  ase_top  GDS        +0.117   0        -0.365    0        not run   5324.16 x 1079.8 e0cdba3
top-route-8  ase_top  GDS        +0.240   0        +0.055    0        0         5324.16 x 1079.8 7c70a38
top-route-9  ase_top  GDS        +0.258   0        +0.016    0        0         5324.16 x 1079.8 ade9b6c
release-1    ase_part GDS        +0.021   0        +0.041    0        0         1316.64 x 937.44 f9fca9d
release-1    ase_top  GDS        +0.258   0        +0.016    0        0         5324.16 x 1079.8 f9fca9d
rc-2         ase_part GDS        -0.063   -0.063   +0.042    0        0         1316.16 x 937.44 dc55209
rc-2         ase_top  global rt. -4.438   -43.84   -1.424    0        not run   5322.24 x 1079.8 dc55209
part-route-9 ase_part GDS        +0.064   0        +0.041    0        0         1316.16 x 937.44 c362382
rc-3         ase_part GDS        +0.031   0        +0.037    0        0         1316.64 x 937.44 6112964
rc-3         ase_top  GDS        +0.376   0        +0.034    0        0         5324.16 x 1079.8 6112964
release-2    ase_part GDS        +0.031   0        +0.037    0        0         1316.64 x 937.44 6277809
release-2    ase_top  GDS        +0.278   0        +0.027    0        0         5324.16 x 1079.8 6277809
rc-4         ase_part GDS        +0.071   0        +0.031    0        0         1316.64 x 937.44 03ec80f
rc-4         ase_top  GDS        +0.158   0        +0.051    0        0         5324.16 x 1079.8 03ec80f
rc-5         ase_part GDS        +0.071   0        +0.031    0        0         1316.64 x 937.44 ccabcee
rc-5         ase_top  GDS        +0.274   0        +0.051    0        0         5324.16 x 1079.8 ccabcee
rc-6         ase_part GDS        +0.071   0        +0.031    0        0         1316.64 x 937.44 84fba73
rc-6         ase_top  GDS        +0.350   0        +0.054    0        0         5324.16 x 1079.8 84fba73
============ ======== ========== ======== ======== ========= ======== ========= ================ ==============

2. Records
==========

* ``part-place-1.rst``: first full-size partition at 8 lanes
* ``part-place-2.rst``: 4 lanes chosen from the cell counts
* ``part-place-3.rst``: taller strips for a 5:1 block, scan-enable share
* ``top-place-1.rst``: first placement of the top
* ``top-place-2.rst``: north-band enable copy and merge stage regions
* ``top-place-3.rst``: registered record grant, scan-enable repeaters
* ``part-place-4.rst``: cell names that keep their unit, and the clock tree
* ``top-place-4.rst``: the top on the views of part-place-4
* ``part-place-5.rst``: upright stand-ins for the SRAMs, and the wall channel
* ``part-route-1.rst``: the scan-enable tree's budget
* ``part-route-2.rst``: detailed routing on a packed placement
* ``part-place-7.rst``: a lower density and a lighter tree
* ``part-place-8.rst``: Metal1 in the wall channel, and a clean detailed route
  (runs part-route-3 and part-route-4)
* ``part-route-4.rst``: the ECO stage and the first sign-off of the partition
* ``part-route-5.rst``: the ECO with every new net routed
* ``top-place-5.rst``: the scan enable stages and the top's chains
* ``top-route-1.rst``: the top's clock tree and global route
* ``top-route-2.rst``: bands for the through-nets, top routed
* ``top-route-3.rst``: the top after its first sign-off run, signed
* ``part-route-6.rst``: an ECO that resizes on routed wires
* ``top-route-4.rst``: the partition's edge, and its new views
* ``top-place-6.rst``: the top on a 5:1 outline (trials A to K)
* ``mutants-top-1.rst``: the top's mutants at the pins
* ``part-route-7.rst``: the partition rebuilt from synthesis with the
  electrical and clock fixes, and the nets across the macro columns
* ``part-route-8.rst``: units held in their zones, a clock root for each
  zone, and the ECO in two rounds
* ``top-route-5.rst``: the top routes globally at 5:1 with Metal1 signals
* ``top-route-6.rst``: the 5:1 top on the routed partition, its merge
  detours
* ``top-route-7.rst``: the arbiter in one region, layer values fitted to
  the extraction, and the tree cells that legalization moved
* ``top-route-8.rst``: the top signed off, with its ECO stage
* ``top-route-9.rst``: the partitions' scan enable chain off the top's
  fanout, flat timing's functional miss closed
* ``release-1.rst``: release 1.0, ``make release`` on a clean checkout,
  both levels SIGNOFF PASS, three own checks open
* ``rc-2.rst``: unit reset stages without bypass; the partition's far
  scan port and the top's detours at the merge arbiter
* ``part-route-9.rst``: the ECO's diode hand-over, the partition signed
  off, flat timing in shift passing with it, and a trial holding the
  partition's width
* ``rc-3.rst``: the partition's width held; both levels SIGNOFF PASS and
  flat timing passing, the top's scan lengths stale
* ``release-2.rst``: release 2.0, both levels SIGNOFF PASS, flat timing
  and scan shift passing, the per-net trunk share open
* ``rc-4.rst``: release 3.0, the unblock and scan enable repairs, the top's
  north band at the arbiter, the partition's third ECO round
* ``rc-5.rst``: release 3.1, the top's ECO target for flat timing, the
  clock report on unloaded drivers, and the ``scan_en`` crossing tried
  again
* ``rc-6.rst``: release 3.2, the record mux's side selects as modules,
  and the bench's unblock sweep by channel parity
* ``mutants-part-1.rst``: the control mutants that survive run rc-6

3. RTL freeze
=============

The RTL is frozen at the RTL of commit 93da9ae, whose last change fed
the clk_reg scan enable stage from the core stage (run top-route-1 showed
the crossing from the pin unmeetable). From here on an RTL change needs a
reason from a report, a review finding or a failing test, and coverage
runs in continuous integration.

Two changes were made after the freeze, each for the reason given:

* Unit reset registers in the partition (``ase_reset_stage``, commit
  6a2271f). Sign-off's worst setup path in run part-route-6 ran from the
  ``rst_core_n`` port through the reset tree into
  ``u_front_end/u_state/b_din[8]`` (-0.083 ns).
* A merge path holds one reject request (commit 6a2271f). During a long
  ``rej_ready`` stall up to three older requests of each partition
  waited in the merge stages and left ahead of its four newest, which
  review finding DR-19 rules out.

A third change, unit reset stages without the test-mode bypass and
outside the chains (commit dc55209), was made for flat timing's miss in
shift mode (run release-1, -2.604 ns), reverted by commit 9f9b2f3 after
the top failed to route on the narrower partition that it gives (run
rc-2), and applied again by commit 6d1753f with the partition's width
held (commit 6112964); flat timing passes with it (run release-2).

Three more changes followed, each for a failing case (run rc-4):

* Unblock requests (commit 2012755). An unblock that the full reject
  queue dropped, or that a clear decision-enable discarded, was never
  made again, so the pore stayed blocked. The request is now made at
  every sample of an open event past its limit unless an unblock of the
  channel waits in the reject queue.
* The clk_reg scan enable stage takes the ``scan_en`` pin again (commit
  2012755). Fed from the core stage, chain 7 saw ``scan_en`` only after a
  ``clk_core`` and then a ``clk_reg`` edge, so its first capture was taken
  as a shift when both clocks were pulsed together. The pin is now stated
  against each clock, and the pairs that mix the statements are cut.
* The record mux selects each side's two paths first (commit 3377afe),
  so that one record a side crosses the north band beside the arbiter.

The die outlines at freeze are listed below. The partition's outline is
the one that 52% starting utilization gives. The top's is set by the
crossing nets of its bands, and its own region starts far below 52%.

========== ============================ ============ ================= ==============
Level      Outline (um)                 Area (um2)   Utilization       Run
========== ============================ ============ ================= ==============
ase_part   1315.68 x 937.44             1,233,371    52.1%             part-place-6
ase_top    5320.32 x 1134.00 (4.69:1)   6,033,243    11.7% own region  top-route-2
========== ============================ ============ ================= ==============
