=============================================================
rc-5: the top's ECO target, and sign-off again at both levels
=============================================================

Run rc-5 signs off both levels again with ``signoff`` 1.6d. It ran in a
copy of run rc-4's build folder, 8 threads for every flow stage. The
partition's design files are unchanged since run rc-4, so make left its
stages alone and only its sign-off ran again. The top ran from global
placement on, because its ECO now sizes every path under +0.35 ns
instead of +0.20 ns.

Flat timing
===========

Run rc-4's flat timing missed by 0.005 ns at the slow corner, from
``rec_ready`` to a clock gate of merge path 2, where the top's sign-off
read +0.158 ns. Both read the port budget from ``at_mean_arrival``, the
mean clock arrival over the registers of the design as loaded. At the
top, with the partitions as views, that mean covers the top's own
registers (4.183 ns), and the reference register is clocked at 4.391 ns.
Flat timing also counts the partitions' registers, about 11,900, and its
reference arrival was 4.608 ns, so every input budget starts about 0.2 ns
later there::

                            3.000    7.608 ^ input external delay
       1    0.012    0.045    0.017    7.625 ^ rec_ready (in)
                                    -0.005   slack (VIOLATED)

The top's ECO sized paths under +0.20 ns only, and the rec_ready paths
stood at +0.158 to +0.29 ns in sign-off. Commit ccabcee raises the ECO's
setup target to 0.35 ns (``flow/settings/ase_top/eco.tcl``), which sizes
them further:

=============================== ============ ============ ============
Top, slow corner                Flow final   Sign-off     Flat timing
                                setup (ns)   setup (ns)   func (ns)
=============================== ============ ============ ============
ECO target 0.20 (run rc-4)      +0.259       +0.158       -0.005
ECO target 0.35 (run rc-5)      +0.371       +0.274       +0.102
=============================== ============ ============ ============

Flat timing's worst path in functional mode is now inside partition 3's
gate unit (+0.102 ns), and the worst top path, ``rec_ready`` into merge
path 2, reads +0.274 ns in sign-off.

Clock report
============

``make clock-report-top`` stopped in run rc-4 on 66 drivers without
parasitics. They drive the kept side-select nets of the record mux,
which have no load for 66 of their 128 bits, so no wire was drawn or
extracted. The report now lists drivers without any load apart, as flat
timing does, and still fails on a loaded driver without parasitics
(``make clock-report-selftest``: the renamed-net case of the partition
fails with "1 loaded drivers without parasitics"). On run rc-5 it
prints the top's insertion delay and skew.

The scan_en crossing
====================

The ``tool:`` row on the constrained check was tried again with
signoff 1.6d and still fails::

  OPEN  constrained  18 of 19 items passed
        fail crossings/func: clk_core to clk_reg: no bound on the paths to
        u_scan_reg/stage$_SDFF_PN0_/D; clk_reg to clk_core: no bound on the
        paths to u_scan_core/stage$_SDFF_PN0_/D

A trial SDC stated ``scan_en`` at 1.5 ns against each clock and bounded
the pairs that mix the statements to 7.512 ns with the clock latency
ignored and their hold cut. On run rc-4's routed top, sign-off's slack,
constrained and exceptions checks all passed with it (the mixed pair into
``u_scan_reg`` at +0.283 ns), and a top flow with it read +0.327 ns in its
final report. The early check on the synthesized netlist then failed the
limits' port budget, which holds scan ports in ``func`` to half of each
period::

  fail input_delay/func: scan_en: [0, 1.5] ns as written at
  slow_1p08V_125C (min at most 0, max at least 10)

At half of each period the ``clk_reg`` statement alone arrives at about
11.1 ns and the ``clk_core`` one at about 8.1 ns, so no bound of at most
7.512 ns can hold. The trial was dropped, the top ran again with the
SDC of run rc-4, and the row stays with that reason.

Sign-off
========

``ase_part``: SIGNOFF PASS, 29 checks passed (not applicable: frozen,
rebuilt, levels, faults, record), with the figures of run rc-4: setup
+0.071 ns, hold +0.031 ns, clock skew 0.474 ns, port skew 0.249 ns, clock
slew 76 ps, IR drop 0.082%, 12.29 mW, 1,234,271 um2, mutants 29 of 30
and 16 of 20 control mutants, 12 bench runs in 49 s.

``ase_top`` (after the partition's run in the same folder): SIGNOFF OPEN,
29 checks passed, the constrained check open on its ``tool:`` row.

=============================== ============ ============
``ase_top``                     Run rc-4     Run rc-5
=============================== ============ ============
Setup, slow (ns)                +0.158       +0.274
Hold, fast (ns)                 +0.051       +0.051
Clock skew (ns)                 0.516        0.516
Port skew (ns)                  0.143        0.141
Clock slew (ps)                 93           95
IR drop                         0.253%       0.253%
Power (mW)                      56.14        56.14
Mutants, all and control        26/30, 19/20 26/30, 19/20
=============================== ============ ============

Both runs wrote their figures to ``runs/signoff.csv``.

Own checks and measures
=======================

The project's own checks ran on the final databases of run rc-5.

================================= ============================================================
Check                             Result
================================= ============================================================
``make sim-x``                    pass
``make scan-sim-part``            pass, 4 chains of 744, every bit matched
``make scan-sim-top``             pass, 8 chains, and chain 7 shifted and captured on
                                  ``clk_reg`` alone
``make flat-sta``                 pass; functional slow +0.102 ns, fast +2.286 ns; shift
                                  slow +0.840 ns, fast +5.058 ns; hold +0.033 ns
``make compliance-part``          padding and reserved tracks pass; trunks 95.7% in all, 244
                                  of 605 nets below 95% (fail, pending)
``make compliance-top``           padding and reserved tracks pass; trunks 95.9% in all, 259
                                  of 479 nets below 95% (fail, pending)
``make grid-check-top``           pass
``make scan-enable-check``        pass
``make handoff``                  pass
``make utilization-top``          51.8% at the floorplan (placed 56.4%, final 65.2%)
``make clock-report-top``         pass; port registers 4.212 ns mean, 0.240 ns skew (slow)
``make power``                    135.00 mW at the typical corner, as in run rc-4
================================= ============================================================

Notes
=====

While the top's flow ran, a second make in the same folder (for the
picture) also ran the top's stages from global route on. The top was
built again from global route alone afterwards, and its final database
was byte-identical to the one before. ``signoff run --release`` was not
run, because the rows of ``signoff/pending`` remain.
