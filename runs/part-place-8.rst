====================================================================
part-place-8: Metal1 in the wall channel, and a clean detailed route
====================================================================

Run part-place-7 showed that the lighter clock tree helps, and that a
lower placement density sends more nets across the macro columns. This
run keeps the lighter tree and goes back to a density of 0.72. Global
routing gets Metal1 as a second horizontal layer, but only in the wall
channel, whose strips have no rows and so no rails or cells. Over the
zones Metal1 is given no capacity, and Metal3, the zones' only horizontal
layer, is derated by 15%, because at full capacity it had left tiles
that the detailed router could not finish (run part-route-2).

======================================= ============ ============
Figure                                  part-place-6 part-place-8
======================================= ============ ============
placed WNS, TNS (ns)                    -0.044,      -0.044,
                                        -0.045       -0.045
clock tree cell area (um2)              40,779       about 20,000
setup WNS after the tree (ns)           -0.073       -0.174
global route overflow                   0            0
Metal1 and Metal3 capacity              0, 271,816   18,085,
                                                     222,416
setup WNS, TNS at global route (ns)     -0.012,      -0.214,
                                        -0.024       -2.272
hold WNS at global route, fast (ns)     -0.010       +0.013
detailed route, first passes            21,705,      16,295,
                                        12,395,      7,444,
                                        11,907       7,133, 525,
                                                     38, 38, 0
======================================= ============ ============

The first global route of this placement (run part-route-3) stopped
before detailed routing on hold, at -0.079 ns at the fast corner, from
+0.030 ns after hold repair. The second setup repair and the
legalization after it had taken the margin, so hold is now repaired
once more after them (run part-route-4, the figures above).

Detailed routing of run part-route-4 reached no violations in its sixth
pass. The stage then stopped in extraction, which was given the rules
file in the wrong argument::

  [ERROR RCX-0468] Can't open extraction model file
  Error: route.tcl, 167 RCX-0468
  Signal 11 received

and make deleted the routed database. The route stage was then split in
two, global route (``5_1_grt.odb``) and detailed route
(``5_route.odb``), extraction moved to the finishing stage with the
rules given by ``-ext_model_file``, and detailed routing was run again
from the same global route.

The placement is the same as that of run part-place-6, since both ran
the same inputs at 8 threads.

.. image:: pictures/ase_part_place.png
   :width: 600
