==========================================================
part-place-4: unit names on every cell, and the clock tree
==========================================================

Global routing of run part-place-3 overflowed by about 22,000, 14,730 of
it over the B and R macro columns. These columns block Metal1 to Metal4
over their whole height, so a net between zone 1 and zone 2 must cross in
the south or north strip, where Metal3 is the only horizontal layer, and
385 nets crossed. Most of the mapped cells had names without their unit,
so the flow could not tell which zone a cell belonged to.

Synthesis now maps each module apart and renames every mapped cell inside
its module before flattening, so every name keeps its unit. The flat
netlist grew from 25,596 to 26,933 cells (358,158 um2 against 344,218),
and the outline to 1274.40 x 937.44 um at 52.1% utilization. Placement and
global routing were then compared with the same router settings (30
iterations, Metal2 to Metal4, no clock tree):

================================ ========== ============ ==============
Placement                        Overflow   Wall nets    Placed WNS
================================ ========== ============ ==============
flat names (part-place-3)        18,783     385          -0.344
unit names, no region            12,630     325          -0.089
unit names, zone 1 region        47,782     245          -1.047
the same, Metal1 routing added   75,755     245          -1.047
unit names, strips 90.7/92.5 um  11,251     not counted  -0.257
================================ ========== ============ ==============

Holding zone 1's units in a region cut the crossings but jammed zone 1,
and taller strips gained little for the die height, so the flow keeps
unit names without a region. Placed timing is -0.089 ns (TNS -0.116 ns),
from the gate unit's product to the candidate registers, 21 cells deep.
The partition still does not route: 10,970 of the 12,630 overflow lies
over the macro wall. Fewer crossing nets, a lower starting utilization or
another macro arrangement is needed, and none was tried in this run.

The clock tree (``make cts-part``) keeps clock nets on Metal3 and Metal4,
splits any tree net above fanout 8, and hangs the four SRAM clock pins on
the nearest ungated leaf of the register tree. The SDC is read again with
the tree built, and setup and hold are repaired at the slow and fast
corners together.

============ ============ ============ ========== ================ ==========
Corner       Setup WNS    Setup TNS    Hold WNS   Latency (ns)     Skew (ns)
============ ============ ============ ========== ================ ==========
slow         -0.480       -323         +0.033     1.89 to 2.50     0.61
fast         +0.757       0            +0.030     0.85 to 1.18     0.33
============ ============ ============ ========== ================ ==========

After the tree, 212 of the 400 worst setup endpoints are scan-enable
pins. The clock gates are clocked about 1.3 ns before the mean arrival
that the port budget counts from, so their SCE pins miss by up to
0.59 ns, and the four SRAM ``A_MEN`` pins by 0.26 to 0.33 ns. Detailed
routing, antenna repair, fill and GDS were not run, because global
routing overflows.
