=====================================================================
release-2: release 2.0, flat timing closed in both modes
=====================================================================

Run release-2 is ``make release`` on a clean checkout of commit 6277809,
8 threads for every stage, in the build folder of run rc-3 (a clean
checkout of commit 6112964 in an empty folder). Between the two commits
only the top's placement settings (``flow/settings/ase_top/place.tcl``,
the partitions' chain lengths) and documents changed, so make found
every partition stage and the top's synthesis and floorplan up to date by
the content of their inputs and ran the top from global placement on;
the partition's sign-off, the project's own checks, the hand-off and the
measures ran again in full. As in run rc-3, ``make final-top`` was started
in the same folder beside the partition's sign-off, with the loop of
``make signoff`` held until it ended. The run started at 03:33 and ended
at 04:52. No run from an empty folder was made at commit 6277809.

Design against release 1.0
==========================

* The partitions' five unit reset stages have no test-mode bypass and
  stand outside the scan chains (4 chains of 744 flip-flops a
  partition), so the reset paths into the units start from a register in
  shift as well.
* The ECO's far-port buffer takes over the antenna diodes near the port
  buffer (the cause of rc-2's scan_out[1] miss).
* The partition's width is held at 1316.64 um (``floorplan(die_width)``);
  the netlist gives 1316.16 um, on which the top's global route detoured
  clock nets (run rc-2). The abstract is the same as release 1.0's.
* The top's chain segments are sized against partition chains of 744.

Sign-off
========

``ase_part``: SIGNOFF PASS, 29 checks passed (not applicable: frozen,
rebuilt, levels, faults, record). Setup +0.031 ns, hold +0.037 ns,
clock skew 0.460 ns, port skew 0.235 ns, clock slew 80 ps, IR drop VSS
0.090% and VDD 0.076% (at most 2), 12.26 mW, 1,234,271 um2 (1316.64 x
937.44 um), mutants 29 of 30 caught and 16 of 20 control mutants.

``ase_top`` (its lines from the IR check on; the checks before them passed)::

  PASS  ir           2 of 2 items passed, 414 s
  PASS  drc          3 of 3 items passed, 663 s
  PASS  gatesim      24 of 24 items passed, 761 s
  PASS  mutants      2 of 2 items passed, 1310 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ase_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.278 ns, hold +0.027 ns, clock skew 0.441 ns, port skew
0.183 ns, clock slew 71 ps, IR drop VDD 0.253% and VSS 0.196% (at most
1), 55.85 mW, 5,749,134 um2 (5324.16 x 1079.82 um), router violations 0,
DRC 0 (the partitions as black boxes, passed in their own run), mutants
26 of 30 caught and 19 of 20 control mutants (survivors 2, 9, 10 and 11,
as in run mutants-top-1). Both runs wrote their figures to
``runs/signoff.csv``.

The top's flow read +0.284 ns setup after repair at global route with no
overflow, and +0.454 ns setup (slow) and +0.003 ns hold (fast) in its
final report, which also lists four fanout misses (``wire2002`` 13,
``fanout1862`` 12, ``wire2004`` 12, ``wire2132`` 10, against 8) whose
extra loads are antenna diodes: sign-off counts those as capacitance and
not as fanout, and its electrical check passed.

Own checks (``make signoff-checks``)
====================================

================================= ============================================================
Check                             Result
================================= ============================================================
``make sim-x``                    pass, 6803 core cycles, no unknown control output
``make scan-sim-part``            pass, 4 chains of 744, every bit matched
``make scan-sim-top``             pass, chains 0 to 6 of 1746 to 2232 bits and chain 7 of 84,
                                  stitched and measured lengths equal, every bit matched
``make flat-sta``                 pass; functional: slow +0.049 ns, fast +2.337 ns; shift:
                                  slow +1.207 ns, fast +5.271 ns; hold +0.035 ns
``make compliance-part``          padding 4,050 of 4,050 clear, no shape on a reserved track,
                                  Metal5 36.4%; trunks 95.9% in all, 258 of 606 nets below
                                  95% (fail, listed as pending)
``make compliance-top``           padding 1,641 of 1,641 clear, no shape on a reserved track,
                                  Metal5 0.8% outside the partitions; trunks 96.1% in all,
                                  232 of 442 nets below 95% (fail, listed as pending)
``make grid-check-top``           pass, 65 cells and 401,306 shapes on the 5 nm grid, the
                                  SRAM left out
================================= ============================================================

``make signoff`` therefore ended with ``signoff-checks FAIL`` on the two
rows that ``signoff/pending`` lists (compliance-part, compliance-top).

Hand-off and measures
=====================

================================= ============================================================
Step                              Result
================================= ============================================================
``make handoff``                  pass; ``lef/ase_top.lef`` 5324.16 x 1079.82 um, 209 pins,
                                  643 reserved tracks, every one open
``make utilization-part``         pass; 52.0% at the floorplan (placed 55.9%, final 60.5%)
``make utilization-top``          pass; top's own region 51.7% at the floorplan (placed
                                  56.3%, final 65.0%)
``make clock-report-part``        pass; registers 1.815 to 2.348 ns slow (skew 0.533), port
                                  registers skew 0.286 ns slow, 0.119 ns fast
``make clock-report-top``         pass; partition clock pins 2.274 to 2.442 ns slow, port
                                  registers mean 4.363 ns, skew 0.135 ns slow
``make power``                    pass; 136.45 mW at the typical corner (top 9.97,
                                  partitions 31.46 to 31.82), of which 6.49 mW on the SRAM
                                  model
================================= ============================================================

Open
====

* Clock trunks per net: 258 of 606 partition nets and 232 of 442 top
  nets below 95% on Metal3 and above, with 95.9% and 96.1% in all.

It stays in ``signoff/pending``, so ``signoff run --release`` was not
run at either level.
