=====================================================================
rc-3: held partition width, from a clean checkout
=====================================================================

Run rc-3 is ``make release`` on a clean checkout of commit 6112964 in an
empty build folder, 8 threads for every stage. Commit 6112964 holds the
partition's die width at release 1.0's 1316.64 um (``floorplan(die_width)``)
on top of the partition reset stages without bypass and the ECO's diode
hand-over (the content of commits dc55209 and c362382). ``make
final-top`` was started in the same folder once the partition's final
views were written, and the loop of ``make signoff`` was held
(``SIGSTOP``) until it ended, so that the top's flow ran beside the
partition's sign-off; the loop then found the top up to date. The run
started at 00:45 and its last step ended at 03:31.

Both levels give SIGNOFF PASS and flat timing passes in both modes at
both corners. The run was meant as release 2; it ended with one check
failing that ``signoff/pending`` does not list, the top's scan shift
simulation, for the cause below. Commit 6277809 fixes it and run
release-2 repeats the top from global placement on this build folder.

Held width
==========

The netlist has 26,982 cells, from which the flow derives 1316.16 um at
52%; the floorplan printed ``die width held at 1316.64 um (the cell area
gives 1316.16 um)`` and the starting utilization measured 52.0% (``make
utilization-part``). The width check was run on this run's netlist
database with three bad settings, each of which stopped the floorplan
with its message: 1315.68 um (below the derived width), 1320.00 um (3.84
um above it, more than ``floorplan(die_width_slack)``) and 1316.40 um
(not a whole number of sites).

Partition
=========

The partition's stage figures are those of run part-route-9's outline
trial (same scripts and settings), and ``signoff run`` gave SIGNOFF
PASS, 29 checks passed: setup +0.031 ns, hold +0.037 ns (fast corner),
clock skew 0.460 ns, port skew 0.235 ns, clock slew 80 ps, IR drop
0.090%, 12.26 mW, 1,234,271 um2, mutants 29 of 30 and 16 of 20 control
mutants caught.

Top
===

The top's global route had no overflow, and ``signoff run`` gave SIGNOFF
PASS, 30 checks passed: setup +0.376 ns, hold +0.034 ns, clock skew
0.457 ns, port skew 0.198 ns, clock slew 73 ps, IR drop 0.260%, 55.84
mW, 5,749,134 um2 (5324.16 x 1079.82 um), router violations 0, DRC 0,
mutants 26 of 30 and 19 of 20 control mutants caught (the same four
survivors as in run mutants-top-1). The flow's final report lists two
fanout misses (``wire2002`` 22, ``wire1955`` 10 against 8); their loads
are antenna diodes, which sign-off counts as capacitance and not as
fanout.

Own checks
==========

================================= ============================================================
Check                             Result
================================= ============================================================
``make sim-x``                    pass, 6803 core cycles, no unknown control output
``make scan-sim-part``            pass, 4 chains of 744, every bit matched
``make scan-sim-top``             FAIL: every bit matched on all 8 chains, but chains 0 to 6
                                  measured 1745 to 2232 bits against 1748 to 2236 stitched
``make flat-sta``                 pass; functional: slow +0.049 ns, fast +2.355 ns; shift:
                                  slow +1.042 ns, fast +5.172 ns; hold +0.035 ns
``make compliance-part``          padding 4,050 of 4,050 clear, no shape on a reserved track,
                                  Metal5 36.4%; trunks 95.9% in all, 258 of 606 nets below
                                  95% (fail, listed as pending)
``make compliance-top``           padding 1,641 of 1,641 clear, no shape on a reserved track;
                                  trunks 96.1% in all, 232 of 442 nets below 95% (fail,
                                  listed as pending)
``make grid-check-top``           pass, 65 cells and 403,388 shapes on the 5 nm grid
================================= ============================================================

Cause of the scan failure, read from the top's placement log: the top
sizes its own chain segments against ``scan(partition_lengths)``, which
still held 745, 745, 745 and 746 flip-flops, the lengths with the unit
reset registers in the chains. With the registers out of them the
partition's chains hold 744 each, so the stitching printed lengths 2 to
4 bits longer than the chains that it built. The chains themselves
shifted every bit; the stitching's report and its balancing were wrong.
Commit 6277809 sets the lengths to 744.

Hand-off and measures
=====================

``make handoff`` passed (``ase_top.lef`` 5324.16 x 1079.82 um, 209 pins,
643 reserved tracks open). Starting utilization 52.0% (partition) and
51.7% (top's own region). Clock: partition registers 1.815 to 2.348 ns
at the slow corner; top port registers mean 4.235 ns, skew 0.141 ns.
Power at the typical corner from the workload: 136.43 mW (top 9.96 mW,
partitions 31.46 to 31.82 mW), of which 6.49 mW on the SRAM model.
