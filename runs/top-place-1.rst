==================================
top-place-1: first top placement
==================================

The top was synthesized with the partitions as black boxes, floorplanned
from the placed partition's views (run part-place-3) and placed by
``make place-top THREADS=4``. The top's own cells after scan insertion are
listed below.

=================== ===== ========== =====
Unit                Cells Area (um2) Band
=================== ===== ========== =====
``u_merge``         2,581 68,316     north
``u_control``       835   16,819     south
``u_cfg_bus``       301   10,493     south
``u_dist``          253   8,586      south
``u_regport``       250   6,895      south
``u_loader``        163   3,491      south
reset synchronizers 12    258        south
total               4,396 114,864
=================== ===== ========== =====

The top's own logic is about 44% of the planned 10,000 cells. The outline
is 5007.36 x 997.92 um (5.02:1), with the partitions at x = 28.80,
1275.84, 2522.88 and 3769.92 um and y = 30.24 um, bands of 30.24 um, a
west margin of 28.80 um and channels of 9.60 um. The top's own region was
46.7% utilized at the floorplan and 50.1% after placement. The grid
connected 15 of 15 rails and 260 of 260 partition supply pins, and 595 of
595 reserved Metal5 tracks were blocked.

Placed timing at the slow corner with ideal clocks gave a WNS of -1.304 ns
and a TNS of -12.3 ns, outside the -0.38 ns target. The causes, in order:

* ``decision_enable`` runs from ``u_control`` in the south band through the
  west margin to the merge in the north band (-1.30 ns).
* Each partition's last merge stage was placed near its partition, so the
  ready and grant logic between it and the arbiter at the north pins spans
  up to 2.5 mm (-0.5 to -1.1 ns), and the ``rec_data`` output registers
  follow (-0.7 ns).
* ``scan_en`` reaches ``u_part3`` 0.85 ns late, because the pin takes half
  the period and the run to the farthest partition had no repeater tree.

Global routing after placement reported an overflow of 99,186, with
Metal3 at 229% of its capacity. The bands cannot carry the horizontal
demand while the placement spreads each unit along the strip. This was
not pursued in this run.

.. image:: pictures/ase_top_place_1.png
   :width: 700
