=========================================
Anconara-ASE integration notes
=========================================

1. Block
========

``ase_top`` is the adaptive-sampling engine of the 512-channel readout
chip, delivered as one hard block in IHP SG13G2 with four hardened
partitions (``u_part0`` to ``u_part3``, master ``ase_part``) merged into its
GDS. It runs on ``clk_core`` at 133.12 MHz and ``clk_reg`` at 50 MHz. The
samples enter on the south edge, reject requests and records leave on the
north edge, and the register port, clocks, resets and test ports use the
west edge.

The views are written by ``make handoff`` from the final databases of both
levels into ``build/handoff/``, as listed below. The command brings both
levels up to date through their own stages and rebuilds nothing whose
inputs are unchanged. ``MANIFEST.sha256`` in the same folder holds the hash
of every file.

============================ ================================================ ==================================
File                         Content                                          Written by
============================ ================================================ ==================================
``gds/ase_top.gds``          the block, partitions and kit cells merged       ``make final-top``
``gds/ase_part.gds``         the partition alone                              ``make final-part``
``lef/ase_top.lef``          abstract of the block                            ``write_abstract_lef`` on the top
``lef/ase_part.lef``         abstract of the partition, as the top used it    ``make views-part``
``lib/ase_top_CORNER.lib``   timing view of the block, slow, typ and fast     ``write_timing_model``, one corner
                                                                              a session
``lib/ase_part_CORNER.lib``  timing view of the partition                     ``make views-final-part``
``netlist/LEVEL.v``          final netlist, and ``LEVEL_power.v`` with        ``write_verilog`` at the final stage
                             supply pins
``spef/LEVEL_CORNER.spef``   extracted parasitics, typ as extracted, slow     final stage of each level
                             and fast scaled by 1.11 and 0.89
``sdc/LEVEL_MODE.sdc``       constraints of each level in ``func`` and        ``constraints/``
                             ``shift``
============================ ================================================ ==================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C, the SRAM view at -55 C). The block's timing view holds
the partitions through their own views. An entry that reads "release"
takes its figure from the release run's final databases, and names the
command and the report that give it.

2. Outline and origin
=====================

The outline is a strip with four partitions in a row between a south band
and a north band. Its sizes come from the floorplan settings of the top
(specification, section 9.5) and are listed below.

====================== ======================================= =================================
Item                   Value                                   Source
====================== ======================================= =================================
outline                5324.16 x 1079.82 um (4.93:1),          run rc-4, floorplan report;
                       5,749,135 um2                           lef/ase_top.lef SIZE
origin                 lower-left corner at (0, 0)             LEF ``ORIGIN 0 0``
placement grid         x on 0.48 um, y on 15.12 um             reserved tracks and rows of the
                                                               block continue the chip's
orientation            R0                                      samples south, outputs north
partition origins      x = 28.80, 1355.04, 2681.28, 4007.52;   run rc-4, floorplan report
                       y = 75.60
partition outline      1316.64 x 937.44 um (1,234,271 um2)     specification, section 9.1
====================== ======================================= =================================

The block's origin must lie on a multiple of 15.12 um in y in the chip
(3.78 um rows and the 1.68 um reserved pitch), so that the block's
reserved Metal5 tracks are the chip's.

3. Pins
=======

Pins are rectangles 0.84 um long into the block, one row on each edge, as
listed below (specification, section 9.7).

====== ============================================== ===== ======== ========== ========================================
Edge   Ports                                          Pins  Layer    Pitch (um) Position
====== ============================================== ===== ======== ========== ========================================
south  ``smp_``                                       23    Metal4   1.92       centred under the sample pins of
                                                                                ``u_part0``
north  ``rej_``, ``rec_``                             79    Metal4   1.92       centred midway between the output
                                                                                pins of ``u_part0`` and ``u_part3``
west   ``clk_core``, ``clk_reg``, ``rst_core_n``,     105   Metal3   0.84       ``clk_core`` first at y = 37.80 um,
       ``rst_reg_n``, ``reg_``, ``scan_``, ``test_``                            the rest 87.36 um upward
====== ============================================== ===== ======== ========== ========================================

The exact coordinates are those of ``lef/ase_top.lef``. The port list and
protocols are given in the interface document, section 1.1. No pin lies
on the east edge.

4. Layers and reserved tracks
=============================

4.1 Layers
----------

The block uses the layers listed below. Metal1 to Metal5 and TopMetal1
and TopMetal2 are all taken inside the outline, so the chip crosses the
block only on the reserved Metal5 tracks.

=========== ========================== ======================================================
Layer       Partition                  Top
=========== ========================== ======================================================
Metal1      rails, signals             rails, signals
Metal2      signals                    signals
Metal3      signals, clock             signals, clock, west pins
Metal4      signals, clock, pins       signals, clock, south and north pins
Metal5      grid straps                signals and grid stubs, outside the reserved tracks
TopMetal1   grid, supply pins          grid pairs in the margin, channels and bands
TopMetal2   not used                   supply straps, the block's supply pins
=========== ========================== ======================================================

Horizontal layers have tracks at 0.42 um and vertical layers at 0.48 um,
both from the block's origin.

4.2 Reserved Metal5 tracks
--------------------------

Every fourth Metal5 track from the origin is reserved for the chip's nets
along the strip. The geometry is listed below (specification,
section 12.2).

==================================== ==================================
Item                                 Value
==================================== ==================================
reserved pitch                       1.68 um, first track at y = 0
reserved tracks in the outline       643 at 1079.82 um of height
keep-out of each track               0.62 um (0.20 um wire, 0.21 um
                                     spacing each side)
free width between keep-outs         1.06 um
block shapes on a reserved track     none at either level
==================================== ==================================

The chip may route a wire of 0.20 um on every reserved track over the
whole length of the block. ``lef/ase_top.lef`` leaves every reserved track
open, which the hand-off checks (``flow/python/abstract_tracks.py``), while
the block's own databases carry keep-outs there.

4.3 Metal5 between the reserved tracks
--------------------------------------

Each 15.12 um of height holds 9 gaps between reserved tracks. Over a
partition, outside its macros, the partition grid straps 7 of them with
0.80 um of Metal5 and leaves 2 gaps (6 tracks) to the top's signals,
about 370 tracks over a partition. Over a macro, Metal5 straps lie only
above the macro's own Metal4 supply stripes. In the bands, the west
margin and the channels, Metal5 carries the top's signals and the grid's
stubs under TopMetal1. The Metal5 density that results is listed below.

=============================== ==============================================================
Item                            Value
=============================== ==============================================================
partition Metal5 density        36.4% overall, 33.1% to 37.3% in 800 um windows (run rc-4,
                                ``make compliance-part``)
top Metal5 density, outside the 0.8% overall, 0.0% to 1.5% in windows (run rc-4,
partitions                      ``make compliance-top``)
=============================== ==============================================================

No Metal5 fill fits between reserved tracks, so the density comes from
the grid and the signals alone and cannot be raised at chip level.

5. Supply
=========

The supply pins are full-length TopMetal2 straps 6.00 um wide along the
strip, VDD and VSS in turn every 15.12 um, the first at y = 7.56 um. Each
crosses the partitions' TopMetal1 pins with TopVia2 cuts. The chip's grid
connects to these straps on TopMetal2 at the west and east edges, with
straps of the same net, width and position, because no layer lies above
TopMetal2 to reach them from over the block.

The static IR-drop limit of 3% per rail is shared between the levels, as
listed below (specification, section 11.3). Each level is measured at the
typical corner with ideal supplies at its own pins, so the chip's grid
must deliver the supply at the TopMetal2 pins.

============ ======= =========== ============================================ ==================================
Level        Share   At 1.20 V   Measured from                                Result
============ ======= =========== ============================================ ==================================
``ase_part`` 2.0%    24 mV       its TopMetal1 supply pins                    0.082% (0.98 mV, run rc-4,
                                                                              ``signoff run``)
``ase_top``  1.0%    12 mV       its TopMetal2 pins to its rails and the      0.235% (2.82 mV)
                                 partitions' TopMetal1 pins                   (run rc-6, ``signoff run``)
============ ======= =========== ============================================ ==================================

The block's power in the workload's steady phase, in which every sample
closes an event at the full input rate, is 137.0 mW at the typical
corner (``make power``, ``build/power/power.txt``, run rc-6), of
which 6.5 mW is the SRAMs'. It is an estimate, because the
activity is the RTL's and the logic between registers takes propagated
activity, and the SRAM share rests on the kit's SRAM Liberty model.

6. Clocks
=========

``clk_core`` and ``clk_reg`` are asynchronous to each other. Each enters on
its west pin, and ``clk_core`` runs as a trunk along the south band to a
tap beside each partition's clock pin (specification, section 10.2). The
top's tree is balanced to the partitions' insertion delay at the slow
corner. The figures below are rising arrivals from the clock pin,
midway between early and late, at the slow and fast corners on the
extracted parasitics.

=============================================== ================================== ==================================
Item                                            Slow corner (ns)                   Fast corner (ns)
=============================================== ================================== ==================================
``clk_core`` at the partitions' clock pins      2.222 to 2.343                     0.904 to 0.962
``clk_core`` at the partitions' sinks, from     3.805 to 4.590, means 4.137 to     1.525 to 1.845, means 1.656 to
their views                                     4.258                              1.714
``clk_core`` at every sink, the top's and the   2.222 to 4.590, skew 2.368         0.904 to 1.845, skew 0.941
partitions'
``clk_core`` port registers, mean and skew      4.215, skew 0.163                  1.710, skew 0.064
(``smp_`` 4.238, ``rej_`` 4.148, ``rec_`` 4.223
at the slow corner)
``clk_reg`` registers, mean and skew            1.096, skew 0.078                  0.432, skew 0.011
partition alone, registers                      1.688 to 2.352, mean 2.107,        0.651 to 0.914, skew 0.263
                                                skew 0.664
partition alone, port registers                 mean 2.128, skew 0.193             mean 0.841, skew 0.078
=============================================== ================================== ==================================

The partition's rows come from ``make clock-report-part`` on the final
database of runs rc-4 to rc-6, and the top's rows from ``make
clock-report-top`` on that of run rc-6 (``build/measure/clock_LEVEL.txt``).
A partition's sinks are the arrival at its clock pin plus the least and
greatest tree path of its view. Sign-off's own figures for the top in run
rc-6 are a clock skew of 0.377 ns, a port skew of 0.168 ns and a
clock slew of 99 ps.

Port budgets count from the mean clock arrival at the port registers
(section 9), so the chip must deliver each clock to its pin with the
insertion delay of the table in its own budget.

7. Resets
=========

Both resets are active low and asynchronous at the pins. Each is
synchronized at the top by two stages on its own clock, in assertion and
release alike. The lengths below are the minimum (specification,
section 2.2).

============== ============================ =====================================================
Reset          Minimum assertion            Effect
============== ============================ =====================================================
``rst_core_n`` 4 ``clk_core`` cycles        core logic reset, outputs idle, ``reg_ack`` held
                                            low until the top is ready (``STATUS`` bit 1)
``rst_reg_n``  1,000 ``clk_reg`` cycles     register port reset, no request accepted
               (20 us)
============== ============================ =====================================================

Both clocks must run during reset. The resets may be applied in either
order and alone. A sample may arrive in the first ``clk_core`` cycle after
``rst_core_n`` ends. It is dropped and counted until the top is ready
(``STATUS`` bit 1), which it becomes after reading every partition's
``STATUS`` once the partitions' 256-cycle clears have ended. The first
register access may start in the first ``clk_reg`` cycle after
``rst_reg_n`` ends. An access that the core finished just before a core
reset reached it still sends its acknowledge, so ``reg_ack`` can rise up
to five ``clk_reg`` cycles after ``rst_core_n`` falls and then fall with
``reg_req`` still high. The reset clears that access's effect. After power-up the host loads a weight image and then
sets the decision-enable bit (interface document, section 5.1), and no
request or record leaves before.

8. Test
=======

The block has full scan. Every register is a scan flip-flop except the
synchronizer stages, the two scan enable stages and the five unit reset
stages of each partition. The chains are listed
below, with the lengths that the shift simulation measured on the final
netlists (``make scan-sim-top``, run rc-4).

======= ============= =================== ======================================================
Chain   Clock         Length              Contents
======= ============= =================== ======================================================
0 to 3  ``clk_core``  1746, 1746,         top flops, then chain n of ``u_part0`` and ``u_part1``
                      1747, 1746
4, 5    ``clk_core``  2232, 2232          three partition chains of ``u_part2`` and
                                          ``u_part3`` each, no top flops
6       ``clk_core``  1747                top flops, then chain 2 of ``u_part2`` and ``u_part3``
7       ``clk_reg``   84                  register port flops
======= ============= =================== ======================================================

Each partition has 4 chains of 744 flip-flops. ``scan_en`` is registered
once in each domain beside the west pins (``u_scan_core``, ``u_scan_reg``),
so every chain sees it one clock of its own domain after the pin, in both
directions. Both stages take the pin, so the tester meets the setup and
hold of each clock for ``scan_en`` (half of each period, specification
section 8.1), and chain 7 can be shifted and captured with ``clk_reg``
alone.
``test_mode`` must be 1 for the whole test session. It opens every clock
gate and bypasses both reset synchronizers, so the tester drives the
top's resets directly and holds them inactive through shift. The
partitions' unit reset stages are not bypassed and stand outside the
chains: the partitions follow ``rst_core_n`` one ``clk_core`` edge later,
so the tester gives at least one ``clk_core`` edge with ``rst_core_n``
high before the first shift edge. Shift runs at
25 MHz (40 ns) on both clock pins, and the SRAMs are disabled while
``scan_en`` is 1.

9. Constraints
==============

The constraints to use in each mode are listed below. Each sets the
block's port budgets against the mean clock arrival at its port
registers through ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``, which the
tool session must provide, and ``::clock_tree_built`` must be 1 once the
clock is propagated.

======= ================================== ===========================================================
Mode    File                               Use
======= ================================== ===========================================================
func    ``sdc/ase_top_func.sdc``           normal operation, ``test_mode`` held at 0
shift   ``sdc/ase_top_shift.sdc``          scan shift, ``scan_en`` and ``test_mode`` at 1, both clocks
                                           at 40 ns
======= ================================== ===========================================================

The port budgets are 2.6 ns into ``smp_``, 3.4 ns on ``rej_``, 3.0 ns on
``rec_`` and 10 ns on ``reg_``, in and out, with ``sg13g2_buf_4`` driving
every input and 20 fF on every output. The resets and the paths between
``clk_reg`` and ``clk_core`` are bounded to 7.512 ns rather than cut
(specification, section 8.3), in ``shift`` too. In ``shift`` the bypassed
``rst_core_n`` ends at the partitions' unit reset stages, and flat timing
meets the bound in ``shift`` at both corners (slow corner +1.467 ns, run
rc-6). In ``func`` flat timing reads +0.102 ns at the slow corner (run
rc-6). The tester holds the resets steady through shift and
gives one ``clk_core`` edge with ``rst_core_n`` high before the first
shift edge (section 8). The partition's files (``sdc/ase_part_*.sdc``)
are needed only to time the partition alone.

10. Own measures
================

The measures below are made by the project's own scripts on the
databases of each level (the floorplan for the starting utilization, the
final database otherwise) and are not part of the sign-off command.

================================ =========================================== =========================================
Measure                          Command                                     Report
================================ =========================================== =========================================
starting utilization on the      ``make utilization-part``,                  ``build/measure/utilization_LEVEL_STAGE.txt``
rows, 52% target                 ``make utilization-top``                    (run rc-6: 52.0% and 51.9% at the
                                                                             floorplan; 60.3% and 64.9% final)
clock insertion delay and skew   ``make clock-report-part``,                 ``build/measure/clock_LEVEL.txt``
                                 ``make clock-report-top``                   (section 6)
power from the workload          ``make power``                              ``build/power/power.txt`` (run rc-4)
reserved tracks in the abstract  ``make handoff``                            log of ``lef/ase_top.lef``
================================ =========================================== =========================================

Each script stops with an error on an input it cannot measure, which
``make utilization-selftest``, ``make clock-report-selftest`` and
``make power-selftest`` show on damaged copies.

11. Not checked
===============

The following are not checked by this block and are left to chip
integration:

* the chip's grid to the block's TopMetal2 pins, and its own IR drop up
  to them;
* the chip's nets on the reserved tracks, their density share and their
  coupling to the block's Metal5;
* Metal5 density across the boundary of the block;
* timing of the block in a chip context other than the port budgets of
  section 9, and clock arrival at the pins beyond the insertion delay of
  section 6;
* power from gate-level activity, since the power figure rests on RTL
  activity;
* antenna effects of chip wires that end on the block's pins, since the
  abstract carries no antenna values.
