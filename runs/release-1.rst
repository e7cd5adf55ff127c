=====================================================================
release-1: release 1.0, both levels from a clean checkout
=====================================================================

Run release-1 is ``make release`` on a clean checkout of commit f9fca9d
in an empty build folder (``build/`` a link to an empty folder), with
the default 8 threads for every stage. ``make release`` runs ``make
signoff`` (both levels to GDS, ``signoff run --record`` at each, and the
project's own checks), then ``make handoff``, the utilization and clock
reports and ``make power`` on the same databases. It started at 15:30
and ended at 18:10 (2 hours 40 minutes). To use the cores while the partition's sign-off
ran, ``make final-top`` was started in the same folder once the
partition's final views were written; the sequential ``make signoff``
then found the top up to date and went on with its sign-off.

Reproduction
============

The partition's final netlist and its three timing views are identical
(same hashes) to those of run part-route-8, and the top's final netlist
to that of run top-route-9, so both runs' stage figures hold for this
one.

Sign-off
========

``ase_part`` (the last 21 lines; the checks that ended before them passed)::

  PASS  corners      12 of 12 items passed, 172 s
  PASS  slack        42 of 42 items passed, 172 s
  PASS  lvs          10 of 10 items passed, 436 s
  PASS  routing      6 of 6 items passed, 688 s
  PASS  coverage     3 of 3 items passed, 839 s
  PASS  constrained  19 of 19 items passed, 869 s
  PASS  clocks       10 of 10 items passed, 869 s
  PASS  exceptions   3 of 3 items passed, 869 s
  PASS  sdc          20 of 20 items passed, 869 s
  PASS  bench        12 of 12 items passed, 1014 s
  PASS  power        3 of 3 items passed, 1171 s
  PASS  drc          3 of 3 items passed, 1202 s
  PASS  rtl          7 of 7 items passed, 1342 s
  PASS  ir           2 of 2 items passed, 1412 s
  PASS  gatesim      18 of 18 items passed, 1487 s
  PASS  mutants      2 of 2 items passed, 2114 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ase_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.021 ns, hold +0.041 ns, clock skew 0.396 ns, port skew
0.233 ns, clock slew 71 ps, 12.31 mW and 1,234,271 um2; its IR items read
VSS 0.062% and VDD 0.092% (at most 2), and its mutants 28 of 30 caught
(at least 85%) and 16 of 20 control mutants (at least 70%).

``ase_top`` (the last 23 lines; lock, size, structure, antenna,
placement, grid, crossings and equiv passed before them)::

  PASS  parasitics   3 of 3 items passed, 116 s
  PASS  slack        39 of 39 items passed, 116 s
  PASS  electrical   19 of 19 items passed, 117 s
  PASS  corners      12 of 12 items passed, 117 s
  PASS  design       14 of 14 items passed, 118 s
  PASS  macros       7 of 7 items passed, 223 s
  PASS  routing      6 of 6 items passed, 320 s
  PASS  coverage     3 of 3 items passed, 338 s
  PASS  power        4 of 4 items passed, 388 s
  PASS  lvs          10 of 10 items passed, 388 s
  PASS  exceptions   3 of 3 items passed, 391 s
  PASS  clocks       16 of 16 items passed, 391 s
  PASS  constrained  19 of 19 items passed, 391 s
  PASS  sdc          23 of 23 items passed, 391 s
  PASS  ir           2 of 2 items passed, 676 s
  PASS  drc          3 of 3 items passed, 718 s
  PASS  rtl          6 of 6 items passed, 722 s
  PASS  bench        16 of 16 items passed, 734 s
  PASS  gatesim      24 of 24 items passed, 846 s
  PASS  mutants      2 of 2 items passed, 1417 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS ase_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.258 ns, hold +0.016 ns, clock skew 0.477 ns, port skew
0.167 ns, clock slew 80 ps, 56.02 mW and 5,749,134 um2 (5324.16 x
1079.82 um); its IR items read VSS 0.196% and VDD 0.258% (at most 1),
its DRC took the partitions as black boxes (passed in their own run),
and its mutants 26 of 30 caught and 19 of 20 control mutants. Both runs
wrote their figures to ``runs/signoff.csv``; the partition's rows are
unchanged from run part-route-8.

Own checks (``make signoff-checks``)
====================================

================================= ============================================================
Check                             Result
================================= ============================================================
``make sim-x``                    pass, 6803 core cycles, no unknown control output
``make scan-sim-part``            pass, chains of 745, 745, 745 and 746, every bit matched
``make scan-sim-top``             pass, chains 0 to 6 of 1748 to 2236 bits and chain 7 of 84,
                                  every bit matched
``make flat-sta``                 functional: slow +0.093 ns, fast +2.360 ns, pass; shift:
                                  slow -2.604 ns (fail), fast +3.915 ns; hold +0.030 ns
``make compliance-part``          padding 4,056 of 4,056 clear, no shape on a reserved track,
                                  Metal5 36.4%; trunks 95.1% in all, 247 of 604 nets below
                                  95% (fail)
``make compliance-top``           padding 1,641 of 1,641 clear, no shape on a reserved track,
                                  Metal5 0.8% outside the partitions; trunks 95.8% in all,
                                  228 of 442 nets below 95% (fail)
``make grid-check-top``           pass, 66 cells and 403,873 shapes on the 5 nm grid, the
                                  SRAM left out
================================= ============================================================

``make signoff`` therefore ended with ``signoff-checks FAIL`` on the
three rows that ``signoff/pending`` lists (flat-sta, compliance-part,
compliance-top).

Hand-off and measures
=====================

================================= ============================================================
Step                              Result
================================= ============================================================
``make handoff``                  pass; ``lef/ase_top.lef`` 5324.16 x 1079.82 um, 209 pins,
                                  643 reserved tracks, every one open
``make utilization-part``,        failed in the run: at commit f9fca9d the target measured
``make utilization-top``          the final database (60.6% and 65.0% against 52%). Commit
                                  9249643 measures the starting utilization on the floorplan;
                                  run on this build folder at that commit: partition 52.1%
                                  (placed 55.9%, final 60.6%), top's own region 51.7%
                                  (placed 56.3%, final 65.0%), pass
``make clock-report-part``        pass; registers 1.811 to 2.374 ns slow (skew 0.562), port
                                  registers skew 0.377 ns slow, 0.153 ns fast
``make clock-report-top``         pass; partition clock pins 2.221 to 2.407 ns slow, port
                                  registers mean 4.316 ns, skew 0.097 ns slow
``make power``                    pass; 138.51 mW at the typical corner (top 9.97, partitions
                                  31.99 to 32.34), of which 6.49 mW on the SRAM model
================================= ============================================================

Open
====

* Flat timing, shift mode, slow corner: -2.604 ns, the bypassed
  ``rst_core_n`` through the partitions' bypassed unit reset stages to
  clock gate enables (9.807 ns against 7.512 ns).
* Clock trunks per net: 247 of 604 partition nets and 228 of 442 top nets
  below 95% on Metal3 and above, with 95.1% and 95.8% in all.

Both stay in ``signoff/pending``, so ``signoff run --release`` was not
run at either level.
