=====================================================================
part-route-9: the ECO's diode hand-over, and flat timing in shift
=====================================================================

Run part-route-9 is ``make final-part views-final-part`` at commit
c362382 (8 threads) on a copy of run rc-2's partition build folder, so
make restarted at the ECO stage, the only stage whose inputs changed
(``flow/scripts/eco_sizing.tcl``); synthesis to detailed route are those
of run rc-2 (commit dc55209, the partition's unit reset stages without
bypass). ``signoff run`` ran on its result without ``--record``.

Change
======

When the ECO gives a far output port a buffer beside its driver, the
antenna diodes on the driver's net that stand nearer the port buffer
than the driver now move to the new buffer's net. In run rc-2 a diode
left behind kept the last flip-flop of chain 1 driving 570 um of wire
(129 fF) and ``scan_out[1]`` missed its budget by 0.063 ns.

Flow figures
============

================== =========== ===========
Stage              Setup (ns)  Hold (ns)
================== =========== ===========
ECO 1, before      -0.645      -0.029 fast
ECO 1, resized     -0.052      -0.029 fast
ECO 2, before      -0.058      +0.020 fast
ECO 2, resized     +0.078      +0.020 fast
final              +0.078      +0.020 fast
================== =========== ===========

The first round resized 105 cells and put one buffer beside the far
port's driver; 1,339 nets were routed again. The second round resized 5
cells and routed 90 nets again, with no antenna violation left.

Sign-off
========

``signoff run signoff/ase_part.toml -j 4`` (its own ``--out``)::

  PASS  slack        42 of 42 items passed, 883 s
  PASS  mutants      2 of 2 items passed, 2033 s
  SIGNOFF PASS ase_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.064 ns, hold +0.041 ns, IR drop 0.073%, clock skew 0.455
ns, port skew 0.260 ns, clock slew 93 ps, 12.33 mW, 1,233,821 um2
(1316.16 x 937.44 um), and 28 of 30 mutants and 16 of 20 control mutants
caught. Against release 1.0's partition: setup +0.043 ns better, hold
the same, clock slew 22 ps higher (against 150 ps).

Flat timing
===========

``make flat-sta`` with this partition's final netlist and SPEF and the
top of run release-1 (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` set to
that run's files; the partition's pins are the same, its outline 0.48 um
narrower, which flat timing does not read)::

  mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  unannotated  unloaded  unconstrained  check_setup  result
  func   slow        0.078      0.000      0.127      0.000            0         0              0            0  pass
  func   fast        2.408      0.000      0.032      0.000            0         0              0            0  pass
  shift  slow        1.169      0.000      0.127      0.000            0         0              0            0  pass
  shift  fast        5.215      0.000      0.032      0.000            0         0              0            0  pass

Shift mode at the slow corner, -2.604 ns in run release-1, passes: the
reset paths into the units now start at the stage registers, and the
pin's path ends at their inputs. This is a mix of two runs and no
release figure; the top of run rc-2, which would pair with this
partition, did not route.

Outline trial
=============

A trial on a working tree of commit c362382 held the partition's die
width at release 1.0's 1316.64 um (two lines in
``flow/python/floorplan_part.py`` that set it after the derivation; not
committed), and ran the partition from synthesis to its final views
(``make final-part views-final-part``, 8 threads) and the top to global
route on those views (``make grt-top`` with ``PART_VIEWS_DIR`` set, 8
threads). Starting utilization on the floorplan is 52.0% (``make
utilization-part`` in the trial's folder; 52.1% in release 1.0).

* Partition, flow figures: global route -0.002 ns, ECO 1 before -0.674
  ns, final +0.049 ns setup at the slow corner and +0.035 ns hold at the
  fast corner. Its abstract is the same file as release 1.0's, byte for
  byte. ``signoff run`` (its own ``--out``): SIGNOFF
  PASS, 30 passed, setup +0.031 ns, hold +0.037 ns, IR drop 0.090%, clock
  skew 0.460 ns, port skew 0.235 ns, clock slew 80 ps, 12.26 mW,
  1,234,271 um2 (release 1.0's outline), mutants 28 of 30 and 16 of 20.
* Top: clock tree, then global route with overflow 0 after 19 extra
  iterations (as in release 1.0), no detoured net, 204 nets across the
  north band at x = 3150 um (as in release 1.0); slow corner -0.362 ns
  before repair, +0.209 ns setup and +0.102 ns hold after, fast-corner
  hold +0.053 ns. ``make final-top`` then routed it with 0 router
  violations; the flow's own final figures are +0.518 ns setup at the
  slow corner and +0.015 ns hold at the fast corner. No sign-off run,
  flat timing or own check was made on that top.

So holding the outline when the netlist changes by 20 cells keeps the
top's floorplan, and its global route, as signed off. What remains to
land the reset change is that setting, committed with commits dc55209
and c362382, and a release run from a clean checkout; the top's missing
margin at the arbiter stays a weakness either way.
