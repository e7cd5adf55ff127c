===========
Run records
===========

1. Run table
============

Each run of the flow that decided something is listed below with the
stage it reached. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.225 ns setup uncertainty, from placement-estimated
parasitics and an ideal clock. Hold before the clock tree is shown for
completeness and is repaired after it. Overflow is the global router's
total from a global route of that placement where a run measured it, and
no run has reached detailed routing. The commit column names the commit that holds each
run's inputs. Runs part-place-1 and part-place-2 ran on working trees
between commits, with the RTL of the commit named.

============ ======== ========== ======== ======== ========= ======== ========= ================ ==============
Run          Level    Stage      WNS (ns) TNS (ns) Hold (ns) Overflow DRC count Die (um)         Commit
============ ======== ========== ======== ======== ========= ======== ========= ================ ==============
part-place-1 ase_part placement  -0.189   -65.7    -0.393    not run  not run   1425.12 x 876.96 before dc72945
part-place-2 ase_part placement  -0.239   -198.4   -0.392    not run  not run   1322.88 x 876.96 dc72945
part-place-3 ase_part placement  -0.344   -1.98    -0.421    not run  not run   1237.44 x 937.44 2fce591
top-place-1  ase_top  placement  -1.304   -12.3    +0.204    99,186   not run   5007.36 x 997.92 5129bd1
top-place-2  ase_top  placement  -0.593   -9.75    +0.236    113,637  not run   5007.36 x 997.92 cb4809f
top-place-3  ase_top  placement  -0.497   -6.88    +0.221    not run  not run   5007.36 x 997.92 afba595
part-place-4 ase_part placement  -0.089   -0.116   -0.405    12,630   not run   1274.40 x 937.44 bfeabf1
part-cts-1   ase_part clock tree -0.480   -323     +0.033    not run  not run   1274.40 x 937.44 bfeabf1
top-place-4  ase_top  placement  -0.632   -9.88    +0.231    not run  not run   5155.20 x 997.92 bfeabf1
============ ======== ========== ======== ======== ========= ======== ========= ================ ==============

2. Records
==========

* ``part-place-1.rst``: first full-size partition at 8 lanes
* ``part-place-2.rst``: 4 lanes chosen from the cell counts
* ``part-place-3.rst``: taller strips for a 5:1 block, scan-enable share
* ``top-place-1.rst``: first placement of the top
* ``top-place-2.rst``: north-band enable copy and merge stage regions
* ``top-place-3.rst``: registered record grant, scan-enable repeaters
* ``part-place-4.rst``: cell names that keep their unit, and the clock tree
* ``top-place-4.rst``: the top on the views of part-place-4
