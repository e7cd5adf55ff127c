=====================================================================
part-route-8: units in their zones, nothing across the columns
=====================================================================

Run part-route-8 rebuilt the partition with ``make`` (8 threads) from
the floorplan on. Its first global route read a worst setup slack of
-3.938 ns in run part-route-7. A net traced from that report showed the
cause::

  u_front_end/u_state/_614_/Y (sg13g2_a21oi_1)   0.199 pF   2.025 ns
  driver at x 774.72 um (zone 2), load b_addr[2] at x 444.48 um (zone 1),
  both at mid-height: guides up to y 871 um and back, 2,448 um for an
  HPWL of 358 um

Global placement had no zone regions, so front end and control logic
(``u_state``, the control unit's read multiplexer) spread into zone 2.
Over B and R neither Metal1 nor Metal3 is free, so the router takes such
a net round the columns through the north or south strip, while the
placement estimate and every repair before global routing saw a straight
wire. The clock tree had the same fault: the tree builder placed buffers
over the columns, legalized to their edges, and joined the zones at
mid-height, so the tree came out of balance once routed.

The run went through five versions of the flow, each judged at global
route (slow corner, before repair at global route):

===== =========================================== ========== ========= ======== ===========
Step  Change                                      Placed WNS CTS WNS   GRT WNS  GRT skew
===== =========================================== ========== ========= ======== ===========
1     zone regions, crossing buffers at placement -0.068     -0.149    -1.611   1.51 ns
2     step 1 and crossing buffers on clock nets   -0.068     -0.493    -2.054   2.25 ns
3     a clock root buffer for each zone           -0.068     -0.126    -1.155   0.82 ns
4     fanout trees split by column side, root at  -0.026     -0.311    -0.992   0.82 ns
      the driver, crossing buffers after the
      trees and after repair
5     global placement density 0.62 and           -0.019     +0.097    -0.707   0.82 ns
      routability-driven
===== =========================================== ========== ========= ======== ===========

Step 2 missed the worst clock nets: the crossing step ran before the tree
was legalized, when those buffers still stood over the columns. Step 3
gives each zone a root buffer on the clock port (zone 2's in the south
strip beyond R), so the builder grows two local trees and balances them,
and no clock net crossed the columns at mid-height afterwards (0 crossing
buffers needed on the tree). In step 3 the worst path was the scan-enable
tree (``tree_scan_en_128`` drove B's and R's capture registers from
zone 2, 0.42 pF, 1.5 ns), whose halving by count put both columns'
capture registers behind one buffer. In step 4 the repair after the
antenna repair at global route stopped with ``GRT-0232`` (routing
congestion too high) in the classifier, packed at the 0.72 density
target, which had only served to keep the front end out of zone 2.

With step 5 global routing ended without overflow in the first round
(42.2% of resources), repair at global route took 1.4 minutes, and the
stage was judged at -0.106 ns setup (TNS -0.334 ns) and +0.087 ns hold at
the slow corner, +0.032 ns hold at the fast corner, so detailed routing
started.

Detailed route and the first ECO
================================

Before detailed routing every clock trunk guide on Metal1 or Metal2
outside the net's pin cells moved two layers up (1,870 guides on 604
trunk nets). Detailed routing ended with 0 router violations after three
antenna rounds in 25.2 minutes. The ECO on the extracted routes (scaled
as sign-off reads them) started at -0.894 ns at the slow corner,
resized 125 cells to reach -0.065 ns, put 46 hold buffers in and routed
1,392 nets again with 0 violations (25.7 minutes). The only path left was
``scan_out[1]``: scan chain 1 ends on a queue flop in zone 2, about
700 um from the south pin's buffer, and its Q drove the whole wire
(-0.094 ns before the ECO). The ECO now puts a buffer beside the driver of
such a port (commit 0fdede1).

Sign-off of that database (``signoff run signoff/ase_part.toml``, 4 jobs,
2,137 s) passed 25 checks, among them DRC, LVS, antennas, IR drop,
electrical and clocks, which closes the rows of run part-route-6 for
slew, load, clock slew and antennas::

  OPEN  slack        40 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.13902 ns, u_front_end/u_state/step_q[3]$_DFF_PN0_/Q
             to u_front_end/u_state/b_addr[4]$_SDFF_PN0_/D; 7 of 9562 endpoints
        fail output_setup/func/slow_1p08V_125C: -6.4e-05 ns, u_queue/g_entry[0].value[29]$_DFF_P_/Q
             to scan_out[1]
  FAIL  record       power_mw: 12.309, recorded as 11.525

The worst path runs through ``u_front_end/u_state/_557_``, a
``sg13g2_nor2_1`` on 110 fF (1.17 ns), a net that the ECO had routed
again after it sized the path on the old parasitics. The flow's own
final report read -0.103 ns there, so sign-off's extraction is 36 ps more
pessimistic. The ECO now runs in two rounds, the second on the first
round's routes and extraction, both sizing to +0.05 ns (commit 9d496a3).

Compliance on the routed partition (``make compliance-part``): padding
4,056 of 4,056 cells clear, no shape on a reserved track, Metal5 36.4%
(windows 33.1% to 37.3%), and clock trunks 95.1% on Metal3 and above in
all with 245 of 604 trunk nets each below 95%, almost all of them nets
of a few um between a clock gate and the first buffer of its subtree or
between delay buffers, joined on Metal2 inside their pin cells. Two more
ways were tried on a copy of the database and dropped: guides with no
Metal2 in the pin cells stopped the detailed router (``DRT-0218``, guide
not connected), and routing the trunks again on Metal3 and Metal4 only
left 355 violations after four iterations (20 minutes an iteration).

Second ECO round and sign-off
=============================

The ECO stages ran again from the detailed route with the second round
(``make final-part``, commit f3531b2, whose partition inputs are those of
the commit that records this run). The first round read -0.894 ns,
resized 140 cells to -0.065 ns, put a buffer beside the queue flop that
ends chain 1, and routed 1,503 nets again. The second round, on the first
round's routes and extraction, read -0.050 ns, resized 17 cells to
-0.003 ns and routed 191 nets again with 0 violations in 9.9 minutes.
The final stage reads -0.007 ns setup and +0.144 ns hold at the slow
corner, +0.030 ns hold at the fast corner.

Sign-off of the final database (``signoff run signoff/ase_part.toml -j 10
--record``) gave SIGNOFF PASS with 29 checks passed, and recorded its
figures in ``runs/signoff.csv``::

  SIGNOFF PASS ase_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  output_setup/func/slow_1p08V_125C  0.020822 ns, u_queue/g_entry[0].value[29] to scan_out[1]
  setup/func/slow_1p08V_125C         0.039694 ns, rec_ready to u_decision/record_head[55]
  hold/func/fast_1p32V_m40C          0.041218 ns, u_front_end/u_state/a_addr[6] to A_ADDR[6]
  drc 0 violations (862 rules), IR drop 0.092% (1.10 mV), router violations 0

=================== ============== ============== ==============
Figure              part-route-6   first round    both rounds
=================== ============== ============== ==============
setup (slow)        -0.083 ns      -0.139 ns      +0.021 ns
hold                +0.012 ns      passes         +0.041 ns
slew, load misses   72 pins        0              0
clock slew misses   41 sinks       0              0
antenna misses      5 nets         0              0
DRC, LVS            0, clean       0, clean       0, clean
=================== ============== ============== ==============

On the final database the shift simulation passed all four chains (745,
745, 745 and 746 flops, ``make scan-sim-part``), and ``make
compliance-part`` gave padding and reserved tracks clean, Metal5 36.4%,
and clock trunks 95.1% in all with 247 of 604 trunk nets each below 95%.
A name from the first ECO round's port buffer began with a digit, which
the shift simulation's Verilog reader refused (commit f3531b2 renamed it).
