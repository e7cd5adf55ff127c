============================================
top-place-4: the top on the current views
============================================

The top was placed again on the views of run part-place-4, whose
partition is 1274.40 x 937.44 um. The block became 5155.20 x 997.92 um,
5.17:1, and the top's own region 45.5% utilized, below the 52% start by
more than the 5 points that the project's floorplan check allows.

Placed timing at the slow corner gave a WNS of -0.632 ns, a TNS of
-9.88 ns and a hold slack of +0.231 ns. Every failing endpoint starts at
``scan_en``::

  slack   start -> end
  -0.632  scan_en -> u_part3/scan_en
  -0.481  scan_en -> u_merge/g_path[0].u_path/g_beat[0] clock gate SCE
  -0.030  u_rst_core/u_sync/stage2 -> u_merge/rec_data[56]

Each partition is 36.96 um wider than in top-place-3, so ``u_part3``'s pin
lies about 110 um further from the west edge and ``scan_en`` has further
to go. The functional worst path is -0.030 ns.
The scan-enable budget stays open, as run top-place-3 explains.

.. image:: pictures/ase_top_place_4.png
   :width: 700
