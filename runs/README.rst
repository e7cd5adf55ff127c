===========
Run records
===========

1. Run table
============

Each run of the flow that decided something is listed below with the
stage it reached. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.225 ns setup uncertainty, from placement-estimated
parasitics and an ideal clock. Hold before the clock tree is shown for
completeness and is repaired after it. Area is the die area. Overflow and
DRC count come from global and detailed routing. Overflow is the global
router's total after placement where a run measured it.

============ ========= ========= ========= ========= ========= ========= ============== ==========================
Run          Level     Stage     WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC count      Area (um2)
============ ========= ========= ========= ========= ========= ========= ============== ==========================
part-place-1 ase_part  placement -0.189    -65.7     -0.393    not run   not run        1,249,773 (1425.12 x 876.96)
part-place-2 ase_part  placement -0.239    -198.4    -0.392    not run   not run        1,160,113 (1322.88 x 876.96)
part-place-3 ase_part  placement -0.344    -1.98     -0.421    not run   not run        1,160,025 (1237.44 x 937.44)
top-place-1  ase_top   placement -1.304    -12.3     +0.204    99,186    not run        4,996,945 (5007.36 x 997.92)
top-place-2  ase_top   placement -0.593    -9.75     +0.236    113,637   not run        4,996,945 (5007.36 x 997.92)
top-place-3  ase_top   placement -0.497    -6.88     +0.221    not run   not run        4,996,945 (5007.36 x 997.92)
============ ========= ========= ========= ========= ========= ========= ============== ==========================

2. Records
==========

* ``part-place-1.rst``: first full-size partition at 8 lanes
* ``part-place-2.rst``: 4 lanes chosen from the cell counts
* ``part-place-3.rst``: taller strips for a 5:1 block, scan-enable share
* ``top-place-1.rst``: first placement of the top
* ``top-place-2.rst``: north-band enable copy and merge stage regions
* ``top-place-3.rst``: registered record grant, scan-enable repeaters
