======================================================
top-place-3: registered record grant, scan-enable run
======================================================

Two changes followed top-place-2.

* The record arbiter chooses its grant one cycle ahead and holds it in
  registers, so the 64-bit record multiplexer is steered by a register
  and a path's pop no longer depends on the other paths' record-valid
  flags. Round-robin order, back-to-back records and whole records are
  kept. A record that reaches an idle arbiter waits one more cycle; the
  reject side is unchanged (reject latency 281 cycles). All 8 testbench
  runs and ``signoff run --only lock,design,bench`` passed.
* ``scan_en`` runs along the south band through ``sg13g2_buf_16`` repeaters
  480 um apart, each guided by a small region of its own, with a tap
  buffer beside each partition's pin.

================ ================ ================
Figure           top-place-2      top-place-3
================ ================ ================
WNS (ns)         -0.593           -0.497
TNS (ns)         -9.75            -6.88
Hold (ns)        +0.236           +0.221
================ ================ ================

Every failing endpoint now starts at ``scan_en``::

  slack   start -> end
  -0.497  scan_en -> u_part3/scan_en
  -0.489  scan_en -> u_merge/g_path[0].u_path/g_beat[2] clock gate SCE
  -0.257  scan_en -> u_merge/u_rec_gate SCE

The worst register-to-register path has +0.106 ns. The scan enable takes
half the period (3.756 ns) at the west pins, must reach the farthest
partition's pin 1.35 ns later, 5.1 ns after the mean clock arrival, over
about 3.8 mm, and the placement wire model gives about 0.44 ns a
millimetre through ``buf_16`` repeaters at any pitch. The two levels' needs
for this port add up to about 7.54 ns against 7.287 ns, so the split in
section 8.2 of the specification cannot be met by buffering alone. This
run misses the -0.38 ns placement target by 0.12 ns on this path only,
and the item stays open. With the repeater chain turned off the legalizer
failed (DPL-0036, 1,845 cells at the west end of the south band), which
was not explained.

.. image:: pictures/ase_top_place_3.png
   :width: 700
