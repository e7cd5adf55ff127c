===================================================================
part-place-5: upright stand-ins for the SRAMs, and the wall channel
===================================================================

Run part-place-4 left 12,630 of global routing overflow, most of it over
the B and R macro columns, and placed tie cells and SRAM drivers far from
the pins that they serve. A count of the tie cells against their loads
showed them a constant 332.85 um from the macro pins, which is half the
difference between the macro's width and height. The global placer of
this OpenROAD build reads the pins of an R90 or R270 macro as if the
macro stood upright, so every cell tied to an SRAM pin was pulled to the
wrong place.

Global placement now swaps each rotated SRAM for an upright stand-in of
the rotated outline, with its pins where the rotated macro has them
(``flow/scripts/macro_proxies.tcl``), and restores the masters, their
orientation and location before legalization. On the part-place-4
floorplan this gave:

============================= ============ ============ =========== ==========
Placement                     Tie to pin   HPWL (m)     Placed WNS  GRT usage
============================= ============ ============ =========== ==========
rotated macros (part-place-4) 332 um       1.86         -0.089      94%
upright stand-ins             11 um        1.33         0.000       50%
============================= ============ ============ =========== ==========

The remaining overflow lay in the strips above and below the B and R
columns, the only way from zone 1 to zone 2, where placed cells took the
Metal2 and Metal3 tracks that the crossing nets need. The floorplan now
has no rows in those strips (``floorplan(wall_channel)``), counted as
blocked area so that utilization stays at 52.1%, and the zones were
redrawn to put the front end and control in zone 1 and the classifier,
decision and queue in zone 2. Three ways of keeping cells out of the
strips were tried:

=================================== ========== ============
Keep-out of the strips              Overflow   Placed WNS
=================================== ========== ============
zone regions in global placement    not run    -2.7 to -11
placement blockage, density 0.62    5,838      not judged
placement blockage, density 0.72    3,124      not judged
no rows, Metal3 adjustment 0.15     544        not judged
no rows, Metal3 adjustment 0.00     0          -0.038
=================================== ========== ============

Regions pinned every unit of a zone and wrecked timing. A placement
blockage still let the legalizer fill the strips' edges. Without rows
and with Metal3 at full capacity, global routing with the clock tree
finished with no overflow (Metal2 56.6%, Metal3 43.3%, Metal4 31.5%).
The die is 1315.68 x 937.44 um, and placed timing at the slow corner is
-0.038 ns (TNS -0.041 ns) with a pre-tree hold of -0.689 ns.

The run was made on the working tree of commit dfafd23 with the
floorplan settings that commit cb193e5 holds. No picture was kept of it.
