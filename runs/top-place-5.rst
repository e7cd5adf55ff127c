===================================================
top-place-5: the scan enable stages and top chains
===================================================

The top was placed on the views of run part-place-8 (partition
1315.68 x 937.44 um) with ``scan_en`` registered once in each clock
domain beside the west pins (``u_scan_core``, ``u_scan_reg``) and the
top's own scan flops stitched into its eight chains. The block is
5320.32 x 997.92 um (5.33:1), and the top's own region is 44.1%
utilized (115,254 um2 of cells in 261,441 um2 of rows).

The chains came out as printed by the place stage::

  Scan chains: 8, lengths 1745, 1745, 1746, 1745, 2232, 2232, 1746, 84

Chains 4 and 5 pass through three partition chains each, as the RTL
wires them, so they take no top flops. Chain 7 holds the 84 flops of the
``clk_reg`` domain.

========================= ============ ============
Figure                    top-place-4  top-place-5
========================= ============ ============
placed WNS (ns)           -0.632       -0.243
placed TNS (ns)           -9.88        -8.247
hold WNS (ns)             +0.231       +0.231
worst endpoint            ``u_part3``  ``u_merge``
                          ``scan_en``  ``rec_data``
own region utilization    45.5%        44.1%
========================= ============ ============

No scan enable path is among the worst any more. The worst endpoints are
the merge's record data registers at -0.24 ns, within the placement
target of -0.38 ns. The own region stays more than 5 points under 52%,
and the block is wider than the 5:1 strip because the partition grew.
Neither was changed in this run.

.. image:: pictures/ase_top_place_5.png
   :width: 700
