=============================================
top-place-6: the top on a 5:1 outline
=============================================

The outline goal of the top is at most 5,750,000 um2, which with the row
of four partitions (5320.32 um) leaves at most 1080.8 um of height, and
so about 127 um of bands against the 196.56 um of run top-route-2. Ten
trials placed the top and ran its clock tree and global route, each in a
build folder of its own (``make place-top`` and ``make grt-top``, 4
threads), on stand-in views of the partition: the abstract of the placed
partition with the two free Metal5 gaps of each 15.12 um opened, and its
Liberty with the clock-tree arcs set to the specification's insertion
delays (1.903 to 2.688 ns slow, 0.838 to 1.135 ns fast). Timing across
the boundary is therefore an estimate. The global route stage stops on
overflow before its repair, so the slack is its first figure at the slow
corner, and hold is before its repair.

Two causes were found and fixed on the way:

* Rows filling a band let global placement spread the west units and the
  merge along it. Each band now has rows only for its units' regions, at
  a density of 0.59, and placement blockages over the rest. The placer
  counted the blockages against each region's free area and diverged
  (GPL-0304), so they are lifted during global placement.
* The top obstructed each reserved Metal5 track with the whole keep-out
  (0.62 um). The router then kept its own 0.21 um spacing from that, so a
  free gap held one usable track of three, and over a partition the
  global router saw no Metal5 capacity in most cells. Only the wire
  (0.20 um) is obstructed now (trial B to trial C).

============ ========================================== ============= ========================== =========================
Trial        Change                                     Die (um)      Overflow at global route   Setup WNS / TNS / hold
                                                                      (south / north / over      (ns)
                                                                      partitions)
============ ========================================== ============= ========================== =========================
A            bands 60.48 and 66.10 um, keep-out         1064.02,      8138 (1431 / 1470 / 5111)  -1.834 / -22.45 / -0.206
             obstruction                                5.00:1
B            bands 75.60 and 67.70 um                   1080.74,      not run (1157 at           placed -0.815
                                                        4.92:1        placement)
C            B, wire-only obstruction                   1080.74       282 (1 / 267 / 3)          -1.446 / -7.57 / -0.320
D            C, 12 north rows                           1080.74       406 (2 / 329 / 73)         -1.744 / -8.68 / -0.434
E            bands 60.48 and 82.82 um                   1080.74       1331 (673 / 0 / 658)       -1.769 / -8.63 / -0.256
F            C, last merge stages beside the arbiter    1080.74       55 (3 / 45 / 1)            -0.569 / -2.81 / -0.390
G            F, 16 north rows                           1080.74       108 (2 / 103 / 1)          -1.027 / -4.36 / -0.406
H            F, records assembled in the arbiter        1080.74       43 (3 / 40 / 0)            -1.328 / -6.46 / -0.273
I            H, 12 north rows                           1080.74       34 (3 / 29 / 0)            -1.015 / -8.72 / -0.167
J            I, arbiter region at 0.50                  1080.74       99 (6 / 84 / 9)            -1.067 / -4.11 / -0.359
K            F's rows and regions, bands 105.84 and     1134.00,      0                          -0.884 / -5.10 / -0.255
             90.72 um                                   4.69:1
============ ========================================== ============= ========================== =========================

Trial F was the best at 5:1. Its 35 overflowed routing cells lie in the
north band at x = 2606 to 2750 um, where the last stages of merge paths
0 and 1 meet, at the arbiter (x = 3024 um), and 3 in the south band
between the first partition's stage and the control unit. The nets are
the merge paths' data and valid and pop signals, repair buffers, the
north ``test_mode`` tree and the north clock leaves. Assembling records
in the arbiter (H, I) left less overflow but stretched the reject path
(``rej_channel`` at -1.86 ns placed). Only 4 nets used Metal5 over the
partitions. In trial F the west margin carried at most 42 nets across a
row (120 tracks) and the channels at most 6 (38 to 40 tracks).

The 5:1 outline therefore stays open with trial F as its best figure,
and the bands keep the heights of run top-route-2 with rows only for
their cells (trial K, commit c4a364f), which routed globally with no
overflow. Its worst paths, after repair at global route (-0.860 ns), end
at the far partitions' ``scan_in``, ``rst_core_n`` and ``scan_en`` pins
on the stand-in views, whose input arcs still hold the old partition's
reset and scan-enable trees. Routing those nets over the partitions on
Metal5 with repeaters in the channels was not tried.

The picture ``pictures/ase_top_place_9.png`` shows trial F placed: the
west units and the first partition's stages in the south band's rows
under ``u_part0``, the other partitions' stages under their pins, and
the merge stages and arbiter in the north band's rows, with the routing
strips empty.
