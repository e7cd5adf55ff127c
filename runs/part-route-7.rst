=======================================================================
part-route-7: the partition rebuilt with its electrical and clock fixes
=======================================================================

Run part-route-7 rebuilt the partition from synthesis with ``make
final-part`` (8 threads) on the unit reset registers of commit 6a2271f
and the partition changes of commits b348133, 8e2ae45, f40d010 and
5cc0fd2, each a cause found in run part-route-6:

================================ ==================================== ===========================================
Miss in part-route-6             Cause                                Change
================================ ==================================== ===========================================
setup -0.083 ns, ``rst_core_n``  the port drove every unit's reset    a reset register for each unit, placed on
into ``b_din[8]``                through one tree                     the reset port (``ase_reset_stage``)
slew 4.22 ns at the clock gates  ``test_mode`` had no buffer tree     a tree by location (88 sinks, 19 buffers)
81 ports without buffer          no port buffers in the partition     ``buffer_ports``: 46 input, 47 output
``A_DOUT[11]`` at 131 fF         the capture registers stood up to    the 256 capture registers placed on their
                                 300 um from the SRAM pins            pins; no SRAM output needed a buffer
clock slew 256 ps on 41 sinks    a setting register gate drove        a clock gate whose registers spread over
                                 registers 460 um apart               150 um is copied beside each group (21
                                                                      gates, 89 copies)
5 antenna ratios up to 341       the ECO routed 2,946 nets again      the ECO repairs antennas as detailed
                                 without antenna repair               routing does
Metal5 1% short of the plan      every gap strapped, none left to     7 of 9 gaps strapped, 1.00 um wide, 124
                                 the top                              gaps free; the abstract blocks Metal5 only
                                                                      where the partition has shapes
================================ ==================================== ===========================================

The floorplan came out at 1316.64 x 937.44 um (1,234,271 um2, 52.1%),
one site pair wider than before for the new cells. The grid connects all
498 rails and 12 macro supply pins, with 1,251 Metal5 straps.

Placement and clock tree passed: placed WNS +0.005 ns, after the tree
-0.029 ns at the slow corner and +0.033 ns hold.

Global routing needed four attempts:

=========== ================================================ ========================================
Attempt     Flow                                             Global route
=========== ================================================ ========================================
1           as placed                                        overflow 360 (Metal3 313), 8 nets over
                                                             B and R at mid-height
2           the unit reset registers on the port             overflow 211, 4 nets across the columns
3           nets across the columns buffered into the        after 1 to 3 rounds: 108 to 189 left on
            strips, Metal3 at 15% and 10% derating           Metal3 at the corners of B and the strips
4           Metal3 at 5% derating                            no overflow in the first round, no
                                                             crossing buffer
=========== ================================================ ========================================

Over B and R neither Metal1 nor Metal3 is free (the SRAM's abstract
blocks both), so a net between the zones must run round the columns
through a strip. A small island of ``u_front_end/u_state`` logic that
global placement put in zone 2 beside R, the front end's reset gates at
mid-height in zone 2, a level of the clock tree and the scan-enable
tree's root net had their pins on both sides at mid-height, and the
router routed them straight across with overflow. The unit reset
registers now stand on the reset port, and a net named at overflow
along the columns gets a buffer in the nearer strip.

In attempt 4 the first timing at global route read -3.624 ns (TNS
-385 ns) before repair. The worst paths ran through chains of buf_1
fan-out buffers that the resizer had built at placement: seven levels
on a unit's reset net, and a ``sg13g2_nand3_1`` driving 287 fF::

  u_control/data_high[10]$_DFF_P_/D    9.04   12.67   -3.62 (VIOLATED)
  u_front_end/u_state/b_addr[2]$_SDFF_PN0_/D    9.26   12.39   -3.13 (VIOLATED)

Commit 2cb1b25 gives each unit reset net a tree by location (4 trees,
697 sinks, 178 buffers; placed WNS +0.014 ns). In attempt 4 the
incremental route after ``repair_design`` had not ended after 15
minutes, and the stage was stopped.

Attempt 5 ran the placement, clock tree and route stages of commit
2cb1b25 by hand (``openroad`` on ``detail_place.tcl``, ``cts.tcl`` and
``route.tcl``, 6 and 8 threads) from attempt 4's global placement, with
the route stage's first global route no longer allowed to end in
overflow. The clock tree ended at the slow corner with hold repaired
(330 buffers), and global routing ended with no overflow in the first
round (41.08% of the resources used). Its first timing read -3.938 ns
(TNS -534 ns), again on weak drivers of long nets in the control unit's
read multiplexer (``u_control/_23193_``, a ``sg13g2_nand3_1`` with
296 fF and 4.0 ns of slew). ``repair_design`` then ran for over 25
minutes, each repaired net being routed again by the global router
(``RepairDesign::repairNet`` to ``updateDirtyRoutes`` and the maze
search in a stack sample), and the run was stopped there.

Not reached in this run: detailed routing, the ECO, GDS, the views and
``signoff run``. The nearly full Metal3 at 5% derating is the likely
reason for the slow repair routes, and was not tested apart from the
other changes.
