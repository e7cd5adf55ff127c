==================================================
top-route-1: the top's clock tree and global route
==================================================

The top of run top-place-5 was given its clock tree and a global route
(``make cts-top grt-top``). The routed partition's views did not exist
yet, so the tree was balanced against views written from the
partition's clock-tree database with placement parasitics, whose
insertion delay is 1.80 to 2.40 ns at the slow corner and 0.87 to 1.12 ns
at the fast corner. The figures are estimates on those views.

================================ ============== ============== ==============
Stage                            Setup slow     Hold slow      Hold fast
================================ ============== ============== ==============
tree built, before repair        -2.004         -0.181         -0.086
after repair (``4_cts``)         -1.749         +0.155         +0.051
global route, first pass         -4.866         -0.016         -0.264
================================ ============== ============== ==============

The top's own ``clk_core`` registers arrive at 3.658 to 3.867 ns, and the
partitions' clock pins at 1.570 to 1.609 ns, or 3.374 to 4.013 ns with
their insertion delay. The tree has 32 trunk and branch buffers and 194
``sg13g2_buf_2`` delay cells. By route guides, 90.7% of the trunk length
lies on Metal3 and above, which is not a measurement of routed wire.

The one setup miss after the tree was ``scan_en`` into ``u_scan_reg``,
whose input delay counts from the core tree's arrival of about 3.9 ns
while the crossing bound of 7.512 ns ignores clock latency. A false path
and a bound of one ``clk_reg`` period were both tried in the SDC, and the
sign-off command refused both (a crossing needs a bound, of at most
7.512 ns), so the path stays bounded like every crossing and is open.

Global routing overflowed by 170,571 (Metal2 43,361, Metal3 111,652,
Metal4 12,920, Metal5 2,638) and stopped the stage. In the south band the
nets' horizontal spans add up to 666,428 um against 435,734 um of track
length after the layer derates, and the router detoured over the
partitions, where no capacity is left. The placer had spread
``u_regport`` from x = 1,425 to 4,355 um although its ``reg_rdata`` pins
are on the west edge, and ``u_control`` from 1,459 to 4,022 um. Detailed
routing, extraction, filler cells and the GDS of a routed top were not
run. The finishing stage and the GDS merge of the four partitions were
run on an unrouted copy only.

A trial then held the register port, control, loader, reset
synchronizers and scan enable stages in the west part of the south band,
and each partition's distributor and configuration stages near its pins,
on the routed partition's views (run part-route-4). Measured as nets
crossing a point of the band, the south band carries 92 to 96 on average
and up to 247, against 126 horizontal tracks (72 on Metal3, 54 on
Metal5) or about 82 after the route derates, and the distributor and
configuration bus chains alone span about 235,000 um whatever the
placement:

=============================== ============== ==============
Figure                          top-place-5    west region
                                settings       trial
=============================== ============== ==============
global route overflow, 10 iter. 118,425        103,195
placed WNS (ns)                 -1.201         -1.201
nets crossing the south band    96 / 158       92 / 247
(mean / max)
delay cells after the tree      195            422
setup WNS after the tree (ns)   -1.917         -8.472
=============================== ============== ==============

The trial's full global route overflowed by 200,457, and its clock tree
was much worse, so the settings were put back. On the routed partition's
views the top's placed WNS is -1.201 ns, on ``scan_out[5]``, an
unbuffered 4.4 mm net from ``u_part3`` to the west pins. The bands are
too thin for the demand on average, so placement alone cannot make the
top route. Taller bands, a west column, or fewer wires along the strip
(the stage chains, or records assembled before the arbiter) are the
choices left, and none was tried.
