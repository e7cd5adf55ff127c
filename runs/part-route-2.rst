=====================================================
part-route-2: detailed routing on a packed placement
=====================================================

Run part-place-6 placed the partition of commit cb193e5 with the scan
enable budget of 3.6 ns (placed WNS -0.044 ns, TNS -0.045 ns). Its clock
tree, global route and repair then closed timing nearly:

================== ============ ============ ============ ============
Stage              Setup WNS    Setup TNS    Hold slow    Hold fast
================== ============ ============ ============ ============
clock tree         -0.073       -0.075       +0.058       +0.029
global route       -0.012       -0.024       +0.136       -0.010
================== ============ ============ ============ ============

No ``scan_en`` path was among the worst any more. Global routing left no
overflow at 40.95% of capacity. Two faults of the route stage showed on
the way and were fixed in the script. A diode from antenna repair was
left where the placement check reports a blocked layer::

  [WARNING DPL-0010] Blocked layers check failed (1).
   ANTENNA_89
  [ERROR DPL-0033] detailed placement checks failed.

and the detailed router refused its layer options::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The diodes are now legalized again before the check, and the layers come
from ``set_routing_layers``. Hold buffers and the diodes cost up to
0.24 ns of setup, so a second setup repair follows them.

Detailed routing then did not converge and was stopped after its second
optimization pass::

  [INFO DRT-0199]   Number of violations = 21705.
  [INFO DRT-0199]   Number of violations = 12395.
  [INFO DRT-0199]   Number of violations = 11907.

Every violation was between signal nets (4,116 shorts and 2,652 spacing
errors on Metal2, 1,816 and 2,894 on Metal3, 423 on Metal4), most of
them in 50 um tiles that the cells filled to about 100%. Global
placement had left the zones at a mean of 64% and at most 86%, but the
cell area then grew from 408,835 um2 to 488,284 um2. Of that, 40,779 um2
were 899 ``sg13g2_buf_16`` of the clock tree, chosen by the builder for
every tree level, and the rest repair buffers, the fanout trees and 310
hold cells, each legalized next to the cells it serves.

The next run builds the tree on ``sg13g2_buf_8`` and ``sg13g2_buf_4``
leaves and places at a target density of 0.66 instead of 0.72
(run part-place-7).
