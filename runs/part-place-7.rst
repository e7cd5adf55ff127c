================================================
part-place-7: a lower density and a lighter tree
================================================

Detailed routing of run part-route-2 failed in tiles that the cells
filled to about 100% after global placement had left them at 64 to 86%.
This run tried two fixes together. The clock tree was given
``sg13g2_buf_8`` trunks and ``sg13g2_buf_4`` leaves, and global placement
a target density of 0.66 instead of 0.72.

With only the tree and leaf buffers named, the builder still took 471
``sg13g2_buf_16``, as the root of each of the 78 gated trees and as delay
buffers, so the root buffer became ``sg13g2_buf_8`` as well and
``sg13g2_buf_16`` left the list. The tree's cells then covered about
20,000 um2 instead of 40,779 um2, and the cell area after the tree was
460,765 um2 instead of 480,664 um2.

================================= ============ ============
Figure                            part-place-6 part-place-7
================================= ============ ============
placed WNS (ns)                   -0.044       -0.006
placed TNS (ns)                   -0.045       -0.015
zone means at global placement    0.64, 0.63   0.59, 0.60
zone peaks at global placement    0.86, 0.80   0.74, 0.80
setup WNS after the tree (ns)     -0.073       +0.067
hold WNS after the tree (ns)      +0.029       +0.030
global route overflow             0            3,311
================================= ============ ============

Zone means and peaks are the standard-cell area in 50 um tiles of each
zone over the tile area. Global routing overflowed in the strips and
over B and R, where the router had sent nets through cells of zero
capacity::

  violation type: Horizontal congestion
        srcs: net:_02391_ net:cal_rd_gain\[6\]
        comment: capacity:0 usage:2 overflow:2
        bbox = (676.8000, 561.6000) - (684.0000, 568.8000) on Layer -

At 0.72 the same floorplan had routed without overflow, so the lower
density sent more nets across the columns. How many more was not
counted. Two route settings were then tried on this placement:

=============================================== ========== =================
Route setting                                   Overflow   Note
=============================================== ========== =================
Metal1 in the wall channel, Metal3 at 0.15      4,844      Metal3 capacity
over the zones by region adjustment                        read as 7,293,724
Metal1 in the wall channel only                 1,911      1,844 cells over
                                                           the columns
=============================================== ========== =================

The region adjustment of Metal3 gave the layer 27 times its own capacity
in this build of the router, and was dropped. The next run went back to
a density of 0.72 with the lighter tree and Metal1 in the channel.
