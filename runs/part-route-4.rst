========================================================
part-route-4: the ECO stage and the partition's sign-off
========================================================

The detailed route of run part-place-8 finished with no router
violations and no antenna violations in the router's own check, after
three antenna rounds (29.7 minutes at 8 threads). Extraction then
showed timing that global route had not::

  corner    setup WNS    setup TNS   hold WNS     hold TNS
  slow         -0.649       -1.747      0.059        0.000
  fast          0.939        0.000     -0.046       -0.280

The worst paths had single weak gates driving long routed nets, for
example ``u_classifier/_1883_`` (``sg13g2_a21oi_1``) driving 0.216 pF in
2.18 ns. A scripted ECO stage (``make eco-part``) now repairs slew, setup
and hold on the extracted routes, legalizes the new and resized cells and
any late diode that stands on a blocked layer, and routes again every net
whose pins, cells or places changed. Two faults of the ECO were found on
the way: extraction in the same session left wires that the router
could not read (``DRT-1010 Unsupported non-orthogonal wire``), so it runs
in a session of its own, and the global router, started after the
repairs, gave the 35 new nets no guides, so they were never routed.

After the first ECO (1,447 nets routed again, 18.9 minutes) the flow's
own figures were a setup WNS of -0.617 ns and hold of +0.070 and
+0.028 ns. ``signoff run signoff/ase_part.toml`` then gave:

============== ================================================================
Check          Result
============== ================================================================
drc            pass (kit deck, SRAMs not checked inside)
ir, power      pass, 11.5 mW
grid, macros   pass
equiv, rtl     pass
bench, gatesim pass
coverage       pass
mutants        pass
slack          setup -1.101 ns at the slow corner, 91 endpoints; hold +0.023 ns
clocks         port skew 0.535 ns against 0.5, clock slew 274 ps against 150 ps
               at the typical corner
electrical     slew up to 3.67 ns against 2.507 ns, load 392 fF against 300 fF,
               80 ports with no buffer
antenna        8 nets over the ratio of 200, up to 374
routing, lvs,  35 nets open, the ECO's new nets
parasitics
structure      ``rej_action[1]`` constant, now allowed with its reason
record         no row yet in ``runs/signoff.csv``
============== ================================================================

Sign-off reads the slow corner with 1.12 times the nominal capacitance of
the kit's extraction rules, which the flow's own report does not, so the
ECO now keeps 15% of slew and load and 0.30 ns of setup in hand. The
clock-gate enables on ``test_mode`` are a fan-out that no stage buffers,
and several of the slew misses are at their ``SCE`` pins. The clock trunks
run 93.3% of their length on Metal3 and Metal4 (``make compliance-part``),
against 95%, with 199 trunk nets below the share, mostly through the
Metal2 stubs at the tree buffers. The gate-level shift simulation passed
on all four chains of this database (744 flops each).
