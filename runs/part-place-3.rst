====================================================
part-place-3: taller strips and scan-enable share
====================================================

Two causes from part-place-2 were fixed together.

* The block's aspect ratio. The partition's height is the macro column
  (784.48 um) with a strip at each end, so the strips were raised from
  46 um to 76 um. The partition became 1237.44 x 937.44 um at the same
  52.1% utilization, and the block about 5,064 x 998 um, 5.07:1. The
  strips also hold the decision, control and queue units, which the
  placement had pushed into zone 2.
* The scan-enable budget. The located scan-enable tree needed 1.63 ns for
  about 3,100 sinks against 1.44 ns left inside the partition. The
  partition's share was raised to 2.05 ns (outside delay 5.1 ns), and the
  top's run to the farthest partition is planned at 1.34 ns with large
  repeaters (specification section 8.2).

Placed timing at the slow corner:

================ ================ ================
Figure           part-place-2     part-place-3
================ ================ ================
WNS (ns)         -0.239           -0.344
TNS (ns)         -198.4           -1.98
Hold (ns)        -0.392           -0.421
Failing paths    scan enable      front end only
================ ================ ================

The worst paths now run from B's output register to the feature
builder's mean divider, 25 cells deep::

  slack  depth  start -> end
  -0.344    25  u_front_end/u_state/u_sram_b/dout[2]/Q -> u_front_end/u_feature/mean_remainder[5]/D
  -0.324    24  u_front_end/u_state/u_sram_b/dout[2]/Q -> u_front_end/u_feature/mean_remainder[4]/D
  -0.003    21  u_front_end/u_detect/product[20]/Q -> u_front_end/u_norm/remainder[7]/D

The WNS is within the 0.38 ns (5% of the period) allowed at placement.
The divider's first step takes the event sum straight from B's output
register, and a register between them would remove the path. Hold is
left for the repair after the clock tree.
