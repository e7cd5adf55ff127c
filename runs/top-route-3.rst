=========================================================
top-route-3: the top after its first sign-off run, signed
=========================================================

The first routed top (the last trial of run top-route-2, commit e0d1b4a
with the antenna fix of the next commit) was given to ``signoff run``.
Besides crossings of the register port that had no entry yet and the
reset bypass in shift mode, it found faults of the flow::

  FAIL  structure  fail drivers: 5 nets with drivers that can fight: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[6]
  FAIL  electrical fail slew: worst part_diode_190/A 3.215 ns (at most 2.507)
                   fail capacitance: worst u_control/u_cfg_bus/return_data[35]$_DFF_PN0_/Q 408.1 fF (at most 300)
  FAIL  slack      fail setup/func/slow: -0.12862 ns, rec_ready to u_merge/g_path[0].u_path/g_beat[2].u_gate/u_cell/GATE

When a chain's tail took the ``scan_out`` port, the partition's output
net kept the port's name, so the netlist drove each port twice. Five
chains then failed the shift simulation and flat timing found nets
without parasitics. The resizer does not repair nets that a partition
drives, which left 3.2 ns of slew on a partition-to-partition scan link.
Fixes: the old net is renamed, a buffer stands at every partition output
whose loads lie beyond 100 um (the partition's pin moves to a new net),
and the top's global-route repair keeps 0.20 ns of setup margin, 20% on
slew and 25% on load. A first rebuild moved the port itself off its net,
which made loops through ``scan_out[4]`` and ``scan_out[5]``; this run
has the fix for that too (commit eb4826a).

================================ ==================== ====================
Figure                           first routed top     top-route-3
================================ ==================== ====================
flow's setup WNS, slow, final    -0.001 ns            +0.112 ns
flow's hold WNS, slow / fast     +0.219 / +0.057 ns   +0.213 / +0.056 ns
detailed route violations        0                    0
sign-off structure, equiv, rtl   fail                 pass
sign-off electrical              fail (slew, load)    pass
sign-off slack                   -0.129 ns            pass
scan shift, top                  3 of 8 chains        8 of 8 chains
flat timing                      did not run          see below
================================ ==================== ====================

Flat timing of the top with the partition's final netlist (run
part-route-5, nominal SPEF) and the top's SPEF by corner::

  mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  result
  func   slow       -0.664    -20.631      0.073      0.000  fail
  func   fast        2.304      0.000      0.031      0.000  pass
  shift  slow        0.646      0.000      0.073      0.000  pass
  shift  fast        4.822      0.000      0.031      0.000  pass

The functional miss at the slow corner lies inside the partitions
(``decision_enable`` to ``r_address``, the partition's own setup miss).
Across the boundary the worst is -0.119 ns from ``u_scan_core`` to the
scan enables of ``u_part3``. Both stand in ``signoff/pending``.

The project's own checks on the final top: the floorplan check fails on
utilization only (15.1% against 52%), and the compliance report gives
0 reserved-track occupancy, 21 padded cells without a free site on one
side, and 94.7% of clock-trunk length on Metal3 and above against 95%.
