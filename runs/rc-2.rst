=====================================================================
rc-2: partition reset stages without bypass, from a clean checkout
=====================================================================

Run rc-2 is ``make release`` on a clean checkout of commit dc55209 in an
empty build folder, 8 threads for every stage. Commit dc55209 takes the
test-mode bypass out of the partition's unit reset stages
(``ase_reset_stage``) and keeps the five stage registers out of the scan
chains, for flat timing's miss in shift mode (run release-1: -2.604 ns,
``rst_core_n`` through the bypassed stages into the units' reset logic).
The run was meant as release 2; it ended with both levels failing, for
the two causes below. Commit 9f9b2f3 then returned the design to that of
release 1.0 (its files are those of commit 26b9a9f), so no figure of the
README comes from this run.

Checks before the run
=====================

On a working tree with the change: ``make sim`` (the RTL bench, 12
runs) passed; the partition to placement and ``make scan-sim-part`` on
the placed database gave 4 chains of 744 flip-flops (2,976 scan and 5
plain flip-flops, the stages), every bit matched. Continuous integration
(``make ci THREADS=4``) passed 8 of 8 steps on commit dc55209.

Partition
=========

The netlist has 26,982 cells (27,002 at release 1.0), so the outline
that the flow derives at 52% is 1316.16 x 937.44 um, 0.48 um narrower
than release 1.0's. Flow figures at the slow corner (setup / hold, ns):

================== =========== ===========
Stage              Setup       Hold
================== =========== ===========
global route       +0.052      +0.086
ECO 1, before      -0.645      -0.029 fast
ECO 1, resized     -0.052      -0.029 fast
final              -0.057      +0.021 fast
================== =========== ===========

``signoff run`` gave SIGNOFF FAIL with 28 checks passed and one failed::

  FAIL  slack        41 of 42 items passed, 235 s
        fail output_setup/func/slow_1p08V_125C: -0.063273 ns (at least 0),
        u_queue/g_entry[0].value[31]$_DFF_P_/Q to scan_out[1]; 1 of 47 endpoints miss

Cause, read from the path and the database: the last flip-flop of chain
1 stands in zone 2, 440 um from the south pin. The ECO's far-port step
put a buffer beside it, but an antenna diode that repair had put on the
old net beside the port buffer (at x 365.76 um on the south edge) stayed
on the flip-flop's net, which therefore still ran 570 um, and the
``sdfrbpq_1`` saw 129 fF (Q slew 0.82 ns, 0.89 ns of delay). Commit
c362382 moves such diodes to the new buffer's net (run part-route-9).
The other figures: hold +0.042 ns, IR drop 0.073%, clock skew 0.461 ns,
port skew 0.266 ns, clock slew 93 ps, 12.33 mW, 1,233,821 um2, mutants 28
of 30 and 16 of 20 control mutants caught.

Top
===

The top's floorplan follows the narrower partition: die 5322.24 x
1079.82 um, partitions 0.48 to 1.44 um further west, merge regions 0.96
um further west. The top stopped in global route::

  Stage 4_cts          slow +0.058 / +0.142 ns
  Stage 5_1_grt_initial slow -4.438 / -1.424 ns, fast hold -1.318 ns, overflow 0
  [ERROR DPL-0036] Detailed placement failed.   (22 cells of merge path 2 and hold buffers)

Cause: the global router removed its overflow (38 extra iterations,
against 19 in release 1.0) by detouring 9 nets of the north band through
the channels beside ``u_part2`` and the south band, three of them clock
nets of merge path 2 (``clknet_0_clk_north_2_out_regs`` 0.911 pF, its
buffers' delay 2.05 ns, clock latency at path 2 6.34 ns against 4.3 ns).
The hold repair that followed put its buffers into merge path 2's rows,
which could not hold them. With zero congestion iterations the overflow
stands at the east edge of the merge arbiter (x 3139 to 3211 um, 1 to 4
tracks over in gcells of 23 to 28) and at its west edge (x 2786 to 2815
um). Nets that cross the north band at x = 3150 um, counted from the
clock-tree databases: 228 in this run against 204 in release 1.0 (clock
nets 12 and 10), with about 200 to 230 horizontal tracks in the band
there (8 to 9 gcells of 23 to 28 tracks). The north band beside the arbiter was the top's tightest place in
earlier runs too (top-route-5, top-route-7), and a shift of one um in
placement put it over.

Two global routes on this run's clock-tree database with Metal1 derated
less (0.40 and 0.30 instead of 0.50) still detoured 7 and 9 nets, so
Metal1 adds no usable capacity there.

Everything after the top's global route failed for want of its
database: the top's sign-off, the project's checks that read it, the
hand-off, the top's utilization, clock report and power. The partition's
utilization and clock report passed.

A second run, ``make release`` on a clean checkout of commit c362382,
was stopped during the partition's ECO: its partition outline, and so
its top, would have been those of this run.

What is left alone
==================

* The partition change itself works: run part-route-9 closes the
  partition with c362382's ECO, and flat timing with that partition
  passes in shift mode at both corners.
* The top's north band has no margin at the arbiter. Holding the
  partition outline at release 1.0's width (1316.64 um) when the netlist
  changes this little would keep the top's floorplan as signed off; more
  capacity at the arbiter would remove the cause. Neither was finished
  in this run (see run part-route-9 for the outline trial).
