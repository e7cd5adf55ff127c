=====================================================================
top-route-8: the top signed off on the 5:1 outline
=====================================================================

Run top-route-8 rebuilt the top with ``make final-top`` (8 threads) from
the clock tree on, on the placement of run top-route-7 and the final
views and GDS of run part-route-8, in the build folder that holds the
partition's own sign-off run. Its flow is that of commit 7c70a38 (tree
buffers moved to the middle of their loads, tree cells held in place,
and the top's ECO stage reading its constraints after the extraction).
The figures below come from that build; the top's stages before the
tree ran at commit e0cdba3, whose placement inputs are unchanged since.
``signoff run`` ran on the checkout of commit f8b87a4, whose flow equals
7c70a38, and the clock report with the trace of commit 4ea366c.

Stages (slow corner unless named):

=============================== ========== ========== ===========
Stage                           Setup WNS  Hold WNS   Hold, fast
=============================== ========== ========== ===========
after the tree                  -0.756     -0.177     -0.147
global route, first timing      +0.182     +0.061     +0.047
global route, after repair      +0.214     +0.227     +0.064
detailed route (flow's timing)  +0.183     +0.199     +0.053
``signoff --only timing``       +0.004     +0.055
ECO, before (on extraction)     +0.024     +0.234     +0.064
ECO, after sizing               +0.084
final (flow's timing)           +0.203     +0.198     +0.053
``signoff run``                 +0.240     +0.055
=============================== ========== ========== ===========

The tree step moved 79 of the builder's buffers to the middle of their
loads and held 770 tree cells in place; the registers then spread from
4.026 to 4.182 ns at the slow corner. Global routing left no overflow,
and detailed routing ended with 0 violations.

Sign-off's timing groups on the detailed route passed setup by only
0.004 ns, from ``rej_ready`` through an a22oi_1 driving 120 fF in merge
path 0, and found one load miss (``u_dist/g_stage[0].stage_data[9]``,
322 fF against 300). A first ECO round read +0.183 ns and sized nothing:
it read the constraints before the extraction, so the port budgets
counted from another reference register than sign-off's (+0.26 ns
against +0.09 ns on the same endpoint with the extraction read first).
The ECO that ran reads them after it: 4 cells resized, 3 buffers at weak
drivers, 134 nets routed again with 0 violations, in 6.0 minutes.

``signoff run signoff/ase_top.toml -j 8 --record`` then read::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 661 s
          note: black boxes, not checked inside: ase_part (passed in .../signoff/ase_part/report.json)
  PASS  lvs          10 of 10 items passed
  PASS  ir           VSS 0.186 %, VDD 0.261 % (at most 1)
  PASS  power        56.08 mW (each ase_part counts with the 12.31 mW of its own run)
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS ase_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.240 ns, hold +0.055 ns, clock skew 0.404 ns and clock
slew 91 ps. In run top-route-6 the DRC read the partitions' GDS flat,
because the partition's own run was not in that build folder, and found
16,384 Metal1 pin shapes off the 5 nm grid inside the kit's SRAM layout
and 2 hours of checking; here the partition is a black box and the check
took 11 minutes. The Metal1 strips outside the partitions' edges left no
M1.b or M1.e marker.

The project's own checks on the same databases:

================================= ============================================================
Check                             Result
================================= ============================================================
``make scan-sim-top``             pass, all eight chains, every bit matched
``make scan-sim-part``            pass
``make sim-x``                    pass
``make grid-check-top``           pass, 67 cells and 405,167 shapes, SRAM left out
``make compliance-top``           padding 1,641 of 1,641 clear, no shape on a reserved track;
                                  clock trunks 96.0% on Metal3 and above in all, 236 of 456
                                  nets each below 95% (fail, pending)
``make compliance-part``          as in run part-route-8 (trunks per net fail, pending)
``make flat-sta``                 func slow -0.022 ns, shift slow -2.774 ns (fail, pending);
                                  fast corners pass; hold +0.030 ns
``make utilization-top``          51.7% of the rows at the floorplan, 56.2% placed, 65.0% final
``make utilization-part``         52.1% at the floorplan, 55.9% placed, 60.6% final
``make clock-report-top``         port registers 4.077 to 4.264 ns at the slow corner
``make power``                    139.6 mW at the typical corner (RTL activity)
``make handoff``                  all views written; every reserved track open in the abstract
================================= ============================================================

Flat timing misses in two places. In functional mode the scan enable
from ``u_scan_core/stage`` reaches the scan enable pins of ``u_part3``
0.022 ns late: the top meets its part of the path with 0.2 ns to spare
against the partition pin, and the partition meets its own budget, but
the budgets do not add up to the flat path at the slow corner. In shift
mode ``rst_core_n``, with the reset synchronizers bypassed, runs 9.98 ns
into the partitions' clock-gate enables, where the top's shift
constraints bound the reset to 7.512 ns and the partition's budget it at
10 ns of the 40 ns shift period. Neither was changed in this run.
