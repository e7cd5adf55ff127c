====================================================
top-route-4: the partition's edge, and its new views
====================================================

Run top-route-3's one DRC error (M3.b, 0.21 um, at (2851.20, 1043.51))
lay between a top wire at y = 1043.6 to 1043.8 and a Metal2 to Metal4
via stack of ``u_part2``'s supply grid. Read from the partition's
database, 95 such stacks stand on each of its outer rails, centred on
the edge, and reach up to 0.25 um beyond it (Metal2 0.25, Metal3 and
Metal4 0.145 um), where the abstract LEF blocked nothing. The abstract
(``flow/python/abstract_lef.py``) now adds the parts beyond the edge as
obstructions on Metal2 to Metal4 (285, 285 and 190 rectangles).

Three tops were built, each with ``make final-top`` in a build folder of
its own, and given to ``signoff run signoff/ase_top.toml --record``:

* top7: the new abstract with the libraries and GDS of part-route-5
  (commit c82a57e's abstract script). DRC passed; ``macros`` failed,
  since the partition's sign-off folder still held the old LEF.
* top8: the views and GDS of part-route-6 (commit 62b86b8). 27 checks
  passed, DRC included; electrical failed on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst part_diode_287/A 3.214 ns (at most 2.507)

  That diode stands on a ``test_mode`` leaf (``tree_test_mode_9``,
  buf_8) that reaches ``u_part2`` and ``u_part3``, whose ``test_mode``
  pins load it with 1.17 pF each in part-route-6's views (1.04 pF in
  part-route-5's).
* top9: the same with buf_16 leaves in the top's ``test_mode`` tree.

================================ ============ ============ ============
Figure                           top7         top8         top9
================================ ============ ============ ============
flow's setup WNS, slow, final    +0.084 ns    +0.185 ns    +0.215 ns
flow's hold WNS, fast, final     +0.057 ns    +0.056 ns    +0.057 ns
detailed route violations        0            0            0
sign-off DRC                     0            0            0
sign-off electrical              pass         fail         pass
sign-off setup / hold            +0.074 /     +0.115 /     +0.124 /
                                 +0.058 ns    +0.060 ns    +0.059 ns
sign-off verdict                 FAIL         FAIL         OPEN
================================ ============ ============ ============

top9 is run top-route-4. Its ``signoff run --record`` gives::

  SIGNOFF OPEN ase_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

with IR drop 0.115% (1.38 mV), power 52.4 mW, LVS, equivalence,
crossings and gate-level simulation passed; mutants (24 of 30) and the
partition's level (SIGNOFF OPEN) stand in ``signoff/pending``.

The project's own checks on top9: the scan shift simulation passes
through all eight chains (``make scan-sim-top``; it passed on top8 too),
the compliance report gives 0 reserved-track occupancy, 24 padded cells
without a free site on one side and 94.6% of clock-trunk length on
Metal3 and above (FAIL on padding and trunks; top8: 23 and 94.4%), and
flat timing with part-route-6's final netlist and scaled SPEF by corner
gives::

  mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  result
  func   slow       -0.019     -0.119      0.036      0.000  fail
  func   fast        2.293      0.000      0.031      0.000  pass
  shift  slow        0.350      0.000      0.036      0.000  pass
  shift  fast        5.018      0.000      0.031      0.000  pass

The functional miss at the slow corner lies inside the partitions
(``u_front_end/u_state/step_q`` to ``cal_done``). Across the boundary
the worst path, from the core reset synchronizer into
``u_part0/u_front_end/u_state/b_din[8]``, passes by +0.078 ns (on top8
it missed by -0.103 ns).

.. image:: pictures/ase_top_place_8.png
   :width: 900

The placed top of top9 (``make`` target ``reports/ase_top_place.png``):
the four partitions, the south band with the register port, reset and
scan stages at the west end and the distribution and configuration
stages under each partition's pins, and the north band with the merge.
