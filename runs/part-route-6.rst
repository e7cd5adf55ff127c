==================================================
part-route-6: an ECO that resizes on routed wires
==================================================

Run part-route-5's slack fell in its own ECO. The flow read -0.649 ns
at the slow corner on the extraction after detailed routing (nominal
rules) and -1.135 ns after the ECO. The ECO's log gives the cause::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0038] Inserted 8 buffers in 30 nets.

``repair_design`` and ``repair_timing`` drop the extracted parasitics
of every net they touch and time it by the wire-load model. They then
put ``sg13g2_buf_1`` fan-out buffers on nets of about 300 fF: in
sign-off's worst paths ``fanout5720`` (buf_1, 294 fF, 1.86 ns of slew)
reaches loads 450 um apart, and ``fanout5727`` (buf_1, 313 fF) sits in
the ``scan_en`` tree. Weak single-size drivers on long routed nets
(``sg13g2_nand3_1`` with 239 fF and 3.2 ns of slew) made up the rest.

The ECO stage (``flow/scripts/eco.tcl``, ``eco_sizing.tcl``) was
rewritten. It no longer calls the resizer's repairs. It reads the
routed extraction scaled for each corner (slow 1.11, fast 0.89, the
factors of the top), and with ``replace_cell``, which keeps each net's
extraction, it:

* upsizes the clock buffers whose sinks have more than 0.19 ns of slew
  at the slow corner (13 buffers, the setting registers' gated
  branches);
* upsizes the drivers of nets over their slew or load limit (42 cells);
* in rounds, upsizes the slowest stage of each failing path that has a
  stronger size, and undoes a round that worsens the worst slack
  (round 10 was undone);
* puts a ``sg13g2_buf_8`` at the output of 17 weak drivers that have no
  stronger size;
* repairs hold with buffers (24 inserted).

It ran on part-route-5's routed database (``5_route.odb`` of commit
52360ac) with the scripts of commit c82a57e, by hand in a build folder
of its own, since the partition's earlier stamps no longer match the
current files (a clean ``make`` rebuilds the partition from synthesis).
Legalization is left free: with every unchanged cell locked, a trial
moved resized cells up to 322 um and kept two diodes where the
placement check refused them; free, the largest move was 37.4 um.

================== ============================ ============================
Figure             part-route-5                 part-route-6
================== ============================ ============================
flow, slow, before -0.649 ns (nominal)          -1.310 ns (scaled 1.11)
flow, slow, sized  not measured                 -0.116 ns (scaled)
flow, slow, final  -1.135 ns (nominal)          -0.101 ns (scaled)
cells changed      12 resized, 8 buffers,       200 resized, 17 buffers,
                   69 hold buffers              24 hold buffers
nets routed again  1,447                        2,946 (0 violations)
ECO run time       23.6 min                     66.2 min (8 threads)
================== ============================ ============================

``signoff run signoff/ase_part.toml --record`` on the result: SIGNOFF
OPEN, 24 checks passed; open antenna, slack, clocks and electrical.

================== ============================ ============================
Check              part-route-5                 part-route-6
================== ============================ ============================
setup, slow        -1.453 ns, 125 endpoints     -0.083 ns, 12 endpoints
hold               +0.024 ns                    +0.012 ns
port skew, slow    0.539 ns (fail)              pass
clock slew, typ    273 ps on 41 sinks           256 ps on 41 sinks
signal slew, slow  3.68 ns on 73 pins           4.22 ns on 72 pins
SRAM output load   142 fF                       131 fF
antenna            6 nets, up to 343            5 nets, up to 341
power              11.5 mW                      11.5 mW
clock trunks       93.5% on Metal3 and up       92.9%
================== ============================ ============================

The worst setup path now runs from ``rst_core_n`` into
``u_front_end/u_state/b_din[8]``. The worst slew is the ``test_mode``
port's unbuffered fan-out to the clock gates' test enables, which the
ECO does not reach, since a port drives it. The clock slew misses are
the gated setting-register branches, whose buf_16 still drives wires
across the partition. These stand in ``signoff/pending``.
