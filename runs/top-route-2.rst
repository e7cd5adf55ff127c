===================================================
top-route-2: bands for the through-nets, top routed
===================================================

Run top-route-1 overflowed global routing by 170,571 with bands of
30.24 um. This run rebuilt the top's floorplan around the measured
demand, in a series of trials judged at placement and at the global
route after the clock tree, and then routed the top to GDS. Every trial
used the routed partition of run part-route-5 through a copy of its
views and GDS, so that the partition was not rebuilt under the top.

Three causes were found. First, the bands were thin and held only as
many rows as their cells needed (6 and 7), so global placement spread
the register port, the control unit and the loader along 3 mm of the
south band, and their nets and those of the 84 ``reg_`` pins ran the
band's length. At x = 1,500 um, 48 ``reg_addr`` and ``reg_wdata`` nets
crossed from the west pins to registers near x = 2,000 to 2,700 um.
Second, where the register port, the control unit and the first
partition's 67 south pins (x = 265 to 392 um) meet, 322 nets crossed the
band after the clock tree. Third, the merge's four paths bring their
assembled records to the arbiter under the north pins, which overflowed
the north band at a region density of 0.55.

Fixes, all kept:

* Each band is filled with rows, and its height is set by the crossing
  nets: 105.84 um in the south and 90.72 um in the north.
* The west units are held in regions from the west edge, the register
  port first (density 0.55), then the control unit and loader (0.30),
  which start east of the first partition's stage region.
* Each partition's distributor and configuration stage has a region
  under its pins, and the merge stages and arbiter have regions at 0.35.
* Metal3 and Metal5 are derated 10% instead of 50% and 15%.
* The core scan enable gets a pair of band buffers in the west margin
  before the chains are stitched, so that the merge's scan flops take a
  copy in the north band. Before, its repair buffers stood over the
  partitions.
* Port buffers at every switching port (``buffer_ports``), and a
  ``test_mode`` tree by location, since case analysis keeps the resizer
  off ``test_mode`` (slews of 5 to 38 ns at the clock gates before).
* Chains are interleaved along the location order, so that each starts
  and ends near the west pins. As runs of the order, ``scan_in[2]`` and
  ``scan_out[6]`` missed their functional budgets by up to 1.05 ns after
  the tree.
* ``u_scan_reg`` takes the core stage's output instead of ``scan_en``,
  whose input delay counts from the core tree's arrival (3.9 ns) and so
  alone used the crossing bound of 7.512 ns.

The global router's congestion rounds made the top's overflow grow. On
the clock-tree database of the 90.72/75.60 um trial, 0, 10 and 25 rounds
gave 3,457, 2,089 and 8,607, so the stage now runs 10 rounds.

The trials are listed below. Overflow at placement is the placement
report's estimate with 10 rounds and no clock tree. Overflow after the
tree is the route stage's own.

========================================== ============ =========== ==============
Trial (south / north band, um)            Aspect       Overflow at Overflow after
                                                        placement   the tree
========================================== ============ =========== ==============
top-route-1: 30.24 / 30.24                 5.33:1       118,425     170,571
60.48 / 60.48, rows to need, Metal3 0.30   5.03:1       not run     stopped
60.48, full rows, one west region          5.03:1       10,626      49,819 (50)
same, Metal3 and Metal5 0.10               5.03:1       4,238       not run
75.60 / 75.60, west region at 0.40         4.89:1       1,009       12,398 (50)
90.72 / 75.60, register port region first  4.82:1       264         845 (50)
same, west regions at 0.55 and 0.30        4.82:1       260         4,708 (50)
105.84 / 75.60, 10 rounds                  4.76:1       280         1,521
control unit east of the first stage       4.76:1       290         49
same, merge regions at 0.25                4.76:1       324         141
105.84 / 90.72, merge regions at 0.35      4.69:1       0           0
========================================== ============ =========== ==============

The last trial is this run. Global route after the clock tree, its
repair and antenna diodes ended with no overflow::

  Total           764867        117747           15.39%             0 /  0 /  0
  corner    setup WNS    setup TNS   hold WNS     hold TNS
  slow          0.070        0.000      0.206        0.000
  fast          1.896        0.000      0.060        0.000

The block is now 5320.32 x 1134.00 um, 4.69:1 against the 5:1 strip,
and the top's own region is 11.7% utilized against the 52% target,
because the rows fill bands whose height the routing sets. 441 antenna
diodes stand beside the partitions' pins. The placed WNS was +0.099 ns
and the global route's +0.070 ns. The figures of the detailed route,
the GDS and the sign-off run are in the run table.
