=====================================================
top-place-2: enable copy and merge stage regions
=====================================================

Two causes from top-place-1 were fixed together.

* ``decision_enable`` is copied into a register of the merge in the north
  band, and the arbiters use the copy one cycle later. The partitions'
  own copies are written over the configuration bus several cycles after
  that, so the merge still changes first for both set and clear. All 8
  testbench runs and ``signoff run --only lock,design,bench`` passed.
* Each partition's three merge stages are held in small placement regions
  at one third and two thirds of the way from its partition to the
  arbiter, with the last stage at the arbiter under the north pins. Only
  the stage control registers, their clock gates and the arbiter's
  registers are held. Holding the data registers as well left 255 cells
  that the legalizer could not place.

================ ================ ================
Figure           top-place-1      top-place-2
================ ================ ================
WNS (ns)         -1.304           -0.593
TNS (ns)         -12.3            -9.75
Hold (ns)        +0.204           +0.236
Overflow         99,186           113,637
================ ================ ================

The worst paths are now logic depth in the record arbiter, 16 to 19
levels, and the scan enable of the farthest partition::

  slack   start -> end
  -0.593  u_merge/g_path[3].u_path/beat_count[0] -> rec_data[39] register
  -0.448  u_merge/g_path[3].u_path/beat_count[0] -> rec_data[28] register
  -0.334  scan_en -> u_part3/scan_en

The beat counter sets the path's record-valid flag, which sets the
round-robin grant, which selects the 64-bit record multiplexer. A repeater
chain for ``scan_en`` along the south band was tried and dropped: held
fixed, its buffers failed the legalizer's blocked-layer check, and left
movable, global placement piled them near x = 4,300 um, which made the
path to ``u_part0`` worse (-3.9 ns). Global-route overflow was recorded
but not worked on.

.. image:: pictures/ase_top_place_2.png
   :width: 700
