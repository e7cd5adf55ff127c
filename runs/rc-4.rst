==========================================================================
rc-4: unblock and scan enable repairs, the top's north band at the arbiter
==========================================================================

Run rc-4 builds both levels of the design with two repairs: an unblock
request that the full reject queue dropped, or that a clear
decision-enable discarded, is made again while the event stays open past
its limit, and the clk_reg scan enable stage (``u_scan_reg``) takes the
``scan_en`` pin instead of the core stage's output. It ran in one build
folder, started empty at 11:31 with commit 2012755, 8 threads for every
stage. Commits made during the run changed the top's floorplan and grid,
the record mux and the partition's ECO rounds, and make brought each
stage up to date by the content of its inputs. The last layout commit is
1c0969f; the design files of the figures below are those of 03ec80f.

Checks before the layout
========================

On the RTL of commit 2012755 the existing bench runs passed on the
regenerated cases (the long case has 3,030 unblocks, one at every sample
of a blocked pore past its limit). The stall run's new cases fail on the
pre-repair RTL (commit 361c541)::

  ERROR cycle 147435: read 0x4015: 0x00000007, expected 0x00000043
  ERROR cycle 177417: missing request channel 40 action 1 for sample 600
  BENCH FAIL

and the top's new chain 7 capture case fails on a copy of the placed
netlist with u_scan_reg's D on the core stage's output::

  n+1     1        capture   shift         37 of 84        0  FAIL
  unload  1        captured  -             37 of 84        0  FAIL

Top global route
================

The top stopped at global route twice, as run rc-2's did. The first
attempt (commit 2012755, the same top floorplan as release 2.0) read
setup -4.299 ns and hold -1.441 ns after global route with no overflow
left: the router had cleared its overflow beside the merge arbiter by
detouring six nets about 4 mm through the channels and the south band,
two of them clock nets of merge path 2 (latency 6.33 ns against 3.7 ns),
and the hold repair that followed could not place its buffers
(``DPL-0036``, 7 instances). The partition's new netlist had moved the
top's placement a little, as rc-2's narrower partition had.

Three global routes on the first attempt's clock-tree database, with
critical-net priority (30% and 60%), with Metal1 derated to 0.30, and
with the CUGR router, all detoured clock nets again. With no congestion
iterations the overflow stood only in the north band, in gcells at x =
3146 to 3182 um and at 2808 um, 1 to 4 tracks over in each. Counted from
the placed database, 207 nets crossed the band at the worst x, about 128
of them the two assembled records of the paths on one side, against
about 225 horizontal tracks.

The second attempt (commit c03fbc9) moved each path's low record beats
into the arbiter's region; the overflow moved into the arbiter (x = 2995
and 3024 um) and the detours stayed (setup -2.518 ns after repair).
Commit 3377afe then split the record mux by side (``west_record``,
``east_record``, a final 2:1 select) and put each side's select in the
last stage of the path nearer the arbiter, so that one record a side
crosses the arbiter's edge. A trial of it on the same partition views
still detoured (setup -6.659 ns before repair), with 215 nets across the
band at x = 3075 um. Its horizontal overflow without congestion
iterations was 20 tracks, every one in the gcell columns under the
band's TopMetal1 pairs (x = 2998.8, 3029.0 and 3059.3 um), where the
rail via stacks and Metal5 stubs leave 22 to 25 of about 27 tracks. Commit
ee77891 leaves the four north band pairs between x = 2990 and 3100 um
out; the rails there reach the pairs on either side. The trial then
routed with 7 extra iterations instead of 24 and no detour:

================================ ============ ============ ============
Top at global route              Setup before Setup after  Hold after
                                 repair (ns)  repair (ns)  repair (ns)
================================ ============ ============ ============
release 2.0 floorplan (2012755)  -4.299       stopped      stopped
beats in the arbiter (c03fbc9)   -11.974      -2.518       +0.055
side selects (3377afe)           -5.542       stopped      stopped
side selects, pair gap (ee77891) -0.117       +0.211       +0.056
================================ ============ ============ ============

The trial ran in a second folder on partition views that proved equal,
byte for byte, to the ones this run's partition wrote again; in this
run's folder the top then ran from global placement on with the same
figures. The partition's later ECO changes (below) changed its timing
views, and the top ran once more from global placement on, with the same
global route figures and +0.259 ns setup and +0.056 ns hold in its final
report.

Partition
=========

The partition ran from synthesis at commit 2012755 and again at commit
3377afe, since its synthesis stamp lists every RTL file and 3377afe
changed ``ase_merge.sv``, which the partition does not use; the second
build's timing views were byte-identical to the first's. Sign-off of it
(commit e434efe) failed two items::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst
        u_front_end/u_state/u_sram_b/u_macro/A_BM[15] 0.6035 ns (at most 0.5952)
  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.00268 ns (at least 0),
        u_classifier/u_lane[2].u_mac/mul_a_select[1]$_DFF_PN0_/Q to
        u_classifier/u_lane[2].u_mac/product[15]$_DFF_P_/D

The mask pins share a net of six loads over 211 um driven by a repair
``sg13g2_buf_1`` (``fanout4562``), which the second ECO round's routes
pushed over after that round's own electrical check. Commit 1c0969f adds
a third round on the second round's extraction: it resized that buffer
and one cell of the MAC path, and sign-off then passed the electrical
check but missed setup by 0.02371 ns on
``u_control/access_address[1]`` to ``u_control/data_low[5]``, where the
final stage read +0.014 ns. The third round's sizing had reached +0.055
ns and its routes took 41 ps off it. Commit 03ec80f raises the ECO's
setup target from +0.05 to +0.10 ns in every round.

================================ ============ ============ ============
Partition                        Flow final   Sign-off     Sign-off
                                 setup (ns)   setup (ns)   electrical
================================ ============ ============ ============
two rounds, target 0.05           +0.025       -0.00268     3 slews over
three rounds, target 0.05         +0.014       -0.02371     pass
three rounds, target 0.10         +0.102       +0.071       pass
================================ ============ ============ ============

Sign-off
========

``ase_part`` (commit 03ec80f): SIGNOFF PASS, 29 checks passed (not
applicable: frozen, rebuilt, levels, faults, record). Setup +0.071 ns,
hold +0.031 ns, clock skew 0.474 ns, port skew 0.249 ns, clock slew 76
ps, IR drop 0.082% (0.98 mV, at most 2%), 12.29 mW, 1,234,271 um2
(1316.64 x 937.44 um), mutants 29 of 30 caught and 16 of 20 control
mutants, with all 12 bench runs (51 s in all, against sign-off's 40 s
guideline).

``ase_top`` (the same commit, after the partition's run in the same
folder): SIGNOFF OPEN, 29 checks passed, the constrained check open on
its ``tool:`` row::

  OPEN  constrained  18 of 19 items passed, 297 s
        fail crossings/func: clk_core to clk_reg: no bound on the paths to
        u_scan_reg/stage$_SDFF_PN0_/D; clk_reg to clk_core: no bound on the
        paths to u_scan_core/stage$_SDFF_PN0_/D [open: tool: ...]
  SIGNOFF OPEN ase_top (not signed off): 29 passed; open: constrained;
  not applicable: frozen, rebuilt, faults, record

with setup +0.158 ns, hold +0.051 ns, clock skew 0.516 ns, port skew
0.143 ns, clock slew 93 ps, IR drop 0.253% (3.04 mV, at most 1%), 56.14
mW, 5,749,134 um2 (5324.16 x 1079.82 um), mutants 26 of 30 caught and 19
of 20 control mutants (survivors 2, 9, 10 and 11, as in run
mutants-top-1). The crossings check passed with no entry for the
``scan_en`` stages. A first top run, started before the partition's run
had ended, stopped in LVS because nothing yet showed the partition clean;
it ran again after. Both runs wrote their figures to
``runs/signoff.csv``.

The top's flow read +0.211 ns setup after repair at global route with no
overflow, and +0.259 ns (slow) and +0.056 ns hold (fast) in its final
report.

Own checks (``make signoff-checks``)
====================================

================================= ============================================================
Check                             Result
================================= ============================================================
``make sim-x``                    pass, 6803 core cycles, no unknown control output
``make scan-sim-part``            pass, 4 chains of 744, every bit matched
``make scan-sim-top``             pass, chains 0 to 6 of 1746 to 2232 bits and chain 7 of 84,
                                  every bit matched; chain 7 shifted and captured on
                                  ``clk_reg`` alone, 84 of 84 flops at every step
``make flat-sta``                 fail; functional: slow -0.005 ns (``rec_ready`` to
                                  ``u_merge/g_path[2].u_path/g_beat[2].u_gate``), fast
                                  +2.286 ns; shift: slow +0.854 ns, fast +5.061 ns; hold
                                  +0.033 ns; 66 drivers without loads, not annotated
``make compliance-part``          padding 4,062 of 4,062 clear, no shape on a reserved track,
                                  Metal5 36.4%; trunks 95.7% in all, 244 of 605 nets below
                                  95% (fail, listed as pending)
``make compliance-top``           padding 1,503 of 1,503 clear, no shape on a reserved track,
                                  Metal5 0.8% outside the partitions; trunks 95.9% in all,
                                  258 of 479 nets below 95% (fail, listed as pending)
``make grid-check-top``           pass, 65 cells and 399,586 shapes on the 5 nm grid, the
                                  SRAM left out
``make scan-enable-check``        pass, ``scan_en`` reaches ``u_scan_core`` (``clk_core``)
                                  and ``u_scan_reg`` (``clk_reg``) only
================================= ============================================================

The flat miss is on a top path. The top's final report, with the
partition as its view, reads +0.259 ns as its worst slack and sign-off
+0.158 ns; why flat timing reads less there was not read further. The unloaded drivers are
cells that drive the kept side-select nets ``u_merge/east_record`` and
``west_record``: for 66 of their 128 bits synthesis rebuilt the final
select from the records, so these nets carry no load and no wire.

Hand-off and measures
=====================

================================= ============================================================
Step                              Result
================================= ============================================================
``make handoff``                  pass; ``lef/ase_top.lef`` 5324.16 x 1079.82 um, 209 pins,
                                  643 reserved tracks, every one open
``make utilization-part``         pass; 52.0% at the floorplan (placed 55.8%, final 60.3%)
``make utilization-top``          pass; top's own region 51.8% at the floorplan (placed
                                  56.4%, final 65.2%)
``make clock-report-part``        pass; registers 1.688 to 2.352 ns slow (skew 0.664), port
                                  registers skew 0.193 ns slow, 0.078 ns fast
``make clock-report-top``         fail; 66 drivers without parasitics, the unloaded
                                  side-select drivers above
``make power``                    pass; 135.00 mW at the typical corner (top 10.19,
                                  partitions 31.02 to 31.40), of which 6.49 mW on the SRAM
                                  model
================================= ============================================================

Open
====

* The crossing bound on ``scan_en`` at the top, a ``tool:`` row of
  ``signoff/pending`` (the top's SIGNOFF OPEN), with ``make
  scan-enable-check`` standing in.
* Flat timing in functional mode at the slow corner, -0.005 ns.
* Clock trunks per net: 244 of 605 partition nets and 258 of 479 top
  nets below 95% on Metal3 and above, with 95.7% and 95.9% in all.
* ``make clock-report-top``, stopped by the 66 unloaded side-select
  drivers; for those 66 bits the record mux is not split by side, so two
  records still cross the arbiter's edge there.

They stay in ``signoff/pending``, so ``signoff run --release`` was not
run at either level.
