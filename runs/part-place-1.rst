==========================================
part-place-1: first full-size partition
==========================================

The partition was synthesized at ``MAC_LANES`` = 8 from the complete RTL,
scan flops replaced, floorplanned at 52% starting utilization and placed.
The stages were run by ``make place-part THREADS=8``, with the RTL of the
front end before its rebuild for area.

Cells by unit at synthesis (slow library, buffers apart) are listed
below.

=================== ========= ===========
Unit                Cells     Plan
=================== ========= ===========
front end           12,848    6,500
(event detector)    6,545     1,400
classifier          14,823    6,400
each of 8 lanes     1,249
total               30,444    17,000
=================== ========= ===========

The outline came to 1425.12 x 876.96 um with zones of 313.92 and
594.80 um. Placed timing gave a WNS of -0.189 ns and a TNS of -65.7 ns.
Every failing endpoint was a scan-enable pin (``scan_en`` to SCE and to the
SRAMs' ``A_MEN`` gates, five to seven cells deep). The worst functional
path was -0.030 ns, from ``u_control/clear_count[8]`` to ``u_state/b_din[13]``,
21 cells deep, crossing from zone 2 to B's pins. Hold before the tree was
-0.393 ns on the SRAM ``A_DIN`` hold time.

The front end was then rebuilt around one shared multiplier with
sequential dividers and root, and the lane count was taken to 4, which
comes nearer 17,000 cells (run part-place-2).
