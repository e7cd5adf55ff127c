===============================================
part-route-5: the ECO with every new net routed
===============================================

Run part-route-4 left 35 open nets, the new nets of its ECO: the global
router had been started after the repairs, so those nets had no guides
and the detailed router skipped them. The ECO stage now starts the
global router before the repairs. A first try also kept margins for
sign-off's slow-corner capacitance (15% of slew and load, 0.30 ns of
setup); it touched 2,705 nets, and their detailed route stalled::

  [INFO DRT-0199]   Number of violations = 1475.
  [INFO DRT-0199]   Number of violations = 1447.
  [INFO DRT-0199]   Number of violations = 1407.

It was stopped, and the ECO went back to small margins. That run routed
1,447 nets again with no router violations in 23.6 minutes, and the
final database was signed off again with ``--record``.

================== ============================ ============================
Check              part-route-4                 part-route-5
================== ============================ ============================
routing, lvs       35 open nets                 pass
parasitics         35 nets without              pass
setup, slow        -1.101 ns, 91 endpoints      -1.453 ns, 125 endpoints
hold               +0.023 ns                    +0.024 ns
port skew          0.535 ns                     0.539 ns
clock slew, typ    274 ps                       273 ps
antenna            8 nets, up to 374            6 nets, up to 343
clock trunks       93.3% on Metal3 and up       93.5%
scan shift         4 of 4 chains                4 of 4 chains
================== ============================ ============================

Setup got worse because the new nets are now routed and the ECO's
repair at 0.05 ns of margin did not cover sign-off's capacitance. The
worst path now ends at an SRAM output register's scan enable. The
remaining misses stand in ``signoff/pending``.

The run with ``--record`` wrote ``runs/signoff.csv``. It judged against
pending rows written for run part-route-4, so it failed routing, LVS,
parasitics and record only on rows under which nothing failed any more.
Those rows were then removed. DRC, IR drop (0.108%), power (11.5 mW),
equivalence, gate-level simulation, coverage and mutants passed again.

