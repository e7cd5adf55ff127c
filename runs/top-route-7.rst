=====================================================================
top-route-7: the arbiter in one region and layer values from extraction
=====================================================================

Run top-route-7 rebuilt the top with ``make final-top`` (8 threads) from
the floorplan on, at commit e0cdba3, on the final views and GDS of run
part-route-8 (both ECO rounds), which the partition's sign-off had passed.
It took three fixes from reading run top-route-6.

The arbiter. Of the merge's 389 top-level gates, the floorplan put 180 in
the arbiter's region and left the rest to join the stage of most of their
neighbours, so 209 went to the paths' last stages. The reject grant of
run top-route-6 crossed the band four times::

  u_merge/_82_  x 3363   u_merge/_84_  x 3100   u_merge/_102_ x 2863
  u_merge/_103_ x 3360   u_merge/_123_ x 3366   (net _0900_: 500 um, nand3_1, 131 fF)

The floorplan now traces the arbiter registers' inputs back through the
merge's top-level gates and puts the whole cone in the arbiter's region:
591 cells, x 2815.68 to 3139.68 um, with each path's last stage at 223
cells beside it.

Layer values. The kit flow's estimates give Metal1 no capacitance
(1e-10 pF/um) and Metal5 0.086 fF/um, and ``set_wire_rc -clock -layers``
without a corner takes the technology LEF's 0.09 fF/um. A least-squares
fit of run top-route-6's extraction (slow corner, 4,585 nets for
capacitance and 3,456 for resistance, ``make layer-rc-top``) read::

  layer      ohm/um    fF/um  routed um
  Metal1      0.722   0.1417      83175
  Metal2      0.762   0.1671     135129
  Metal3      0.568   0.2085     567035
  Metal4      0.582   0.1806      67751
  Metal5      0.853   0.2045     249487

The top's tree and global route now use these (resistance raised by a
fifth for the vias that the fit counts apart), in
``flow/settings/ase_top/parasitics.tcl``. In run top-route-6 the global
route read -0.442 ns after repair and the extraction -2.118 ns.

Metal1 at the partition edges. The partition's outer Metal1 rails reach
0.22 um past its south and north edges, where its abstract shows nothing,
and the bands' Metal1 routes ran 0.12 um from them (M1.b, M1.e in run
top-route-6). A Metal1 obstruction 0.60 um deep now lies outside each of
those edges.

Results (slow corner unless named):

============================== ================== ==================
Stage                          Setup WNS (ns)     Hold WNS (ns)
============================== ================== ==================
after the tree                 -0.591             -0.098 (fast -0.175)
global route, first timing     -0.455             -0.083 (fast -0.478)
global route, after repair     +0.405             +0.070 (fast +0.056)
final extraction (flow)        +0.280             -0.369 (fast -0.115)
``signoff run --only timing``  +0.117             -0.365 (fast -0.125)
============================== ================== ==================

Global routing left no overflow, and detailed routing ended with 0
violations (one of its later iterations took 15 minutes on a single
worker). Sign-off's timing groups (``--only timing``) passed electrical
(no slew, load or fanout miss) and the port skew (0.238 ns at the slow
corner against 0.5 ns), and failed on two causes:

* Hold, -0.365 ns on 8 endpoints of the configuration return bus
  (``u_control/u_cfg_bus/return_data[43]`` to ``return_data[27]``): the
  clock of the south branch at the second partition reached its
  registers at 5.89 ns, the neighbouring branch's at 3.97 ns. After the
  tree the registers spread from 3.935 to 4.270 ns. The legalization
  after repair at global route had moved that branch's delay cells along
  the repeater row (``clk_delay_23`` from x 1312.80 to 1157.76 um,
  ``clk_delay_85`` from 1331.04 to 1489.44 um), so each drove up to 82 fF.
* Clock slew, 400.81 ps at the typical corner on 8 pins of merge path 0's
  record stage: two leaf buffers of that stage's gated clock stood in the
  south band's repeater row at y = 68.04 um, 1,000 um from their
  registers, already after the tree stage.

Commit 10b0a64 holds the tree's cells in place after the balance.
Commit e288c9a moves every tree buffer that the builder left more than
100 um from the middle of its loads there before the legalization (79
buffers in the next run); a first version, which joined new cells to the
band regions, found no regions, since global placement removes them.
The run was not taken to a full sign-off run; its DRC was not run.
