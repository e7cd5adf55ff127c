==============================
Anconara-ASE design review
==============================

1. Findings
===========

The plan was read against the requirements by reviewers who took no part
in it. Each finding gives the failing case, its severity, the fix taken
into the specification (or the reason for none), and the test or run that
covers it. Rows DR-21 to DR-26 came from a second reading of the plan.
A run named in the last column is a run of the testbench
(``+test=NAME``) or a flow run recorded under ``runs/``. A row whose column
says *open* has no test or run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - DR-1
     - serious
     - Horizontal macro strips leave about 310,000 um2 between the pin
       edges, so the logic zones run near 92% while one strip is nearly
       empty.
     - Macros rotated into four columns whose pins face two logic zones.
     - Run part-place-4: zones of 322.56 and 435.44 um at 52.1% utilization; own check ``check_floorplan.py`` (macro columns and pin sides). Global routing still overflows by 12,630, 10,970 of it over the B and R columns, so the congestion at the pin edges is open.
   * - DR-2
     - serious
     - Four separate configuration buses and full-width record buses
       overfill the south and north bands.
     - One broadcast 16-bit ``cfg_`` bus with ORed answers, records in four
       16-bit beats, 0.42 um horizontal tracks, through-nets held to half a
       band.
     - Runs top-place-1 to top-place-4 (pins by edge, 30.24 um bands) overflowed global routing (99,186 in top-place-1). The band heights are now set by the crossing nets (DR-31), and run top-route-2 routes with no overflow.
   * - DR-3
     - serious
     - With rows on 15.12 um one Metal1 rail in four lies under a reserved
       Metal5 track and cannot reach a strap.
     - Via stack to Metal4 and a short Metal4 jog to a strap of the same
       net, strap nets assigned so every rail reaches one.
     - Grid stage of runs part-place-3 and top-place-1: every rail connected (442 of 442 in the partition, 15 of 15 at the top), longest jog 0.84 um; ``compliance.py`` reserved-track occupancy on the placed partition.
   * - DR-4
     - serious
     - No Metal5 fill shape fits between reserved tracks.
     - A 0.8 um Metal5 strap in every gap outside the macros gives the
       density.
     - ``compliance.py`` Metal5 density (37.9% on the placed partition).
   * - DR-5
     - serious
     - A west column and a wide north band would leave the top's own
       region near 37% utilization.
     - Two bands of about 30 um, a west margin and channels of at most
       28.8 um, sized from synthesis.
     - ``check_floorplan.py`` utilization of the top's own region: 46.7% in top-place-1 and 45.5% in top-place-4, against 52%, so the region is now too large and is open.
   * - DR-6
     - serious
     - An image swap during a step followed by weight writes to the old
       image mixes weights inside one step.
     - Swaps apply at a step boundary, ``reg_ack`` waits for all four
       partitions, and the loader writes only the unused image.
     - ``+test=images`` (swap during steps, then back-to-back weight writes, against the model).
   * - DR-7
     - serious
     - A calibration write in the first cycle after a core reset lands in
       the 256-cycle clear.
     - ``reg_ack`` is held until every partition has cleared.
     - ``+test=resets_core`` (core reset alone, a write in the first cycle after it, read back).
   * - DR-8
     - serious
     - MAD of 0 after the clear divides by zero, and a quiet channel
       closes false events.
     - MAD floor, saturated quotient, fill count of 12, median seeded from
       the first sample and reseeded by a calibration write.
     - ``+test=frontend`` (constant and gain-0 channels, no event in the first 12 samples); ``make sim-x`` (four-state reset simulation).
   * - DR-9
     - serious
     - Random power-up weights classify events and send ejects before the
       host can load an image.
     - Decision-enable bit cleared by ``rst_core_n``, a sticky core-reset
       status bit.
     - ``+test=images`` (nothing leaves before enable); ``+test=resets_min`` (both resets from a random state).
   * - DR-10
     - minor
     - SRAM access time, 125 weight reads and loader writes left the
       planned step without margin.
     - Registered SRAM outputs, overlapped phases, loader writes only
       between steps, step planned at 145 cycles.
     - Bench figure ``event_step_cycles`` (250 at 4 lanes, limit 270); placed SRAM paths in runs part-place-3 and part-place-4.
   * - DR-11
     - minor
     - The size estimate left out the tie and hold cells at the macro
       pins.
     - Added to the estimate and the zone sizing.
     - Cells by unit in runs part-place-1 and part-place-2 (SRAM wrappers 66 to 68 cells each).
   * - DR-12
     - minor
     - A register-port reset in mid-transfer corrupts the held request or
       lets an old acknowledge complete the next one.
     - Held registers without reset, copied by the core on the
       synchronized request, and a minimum reset length that covers the
       longest core access.
     - ``+test=resets_reg`` (register reset in each cycle of a transfer).
   * - DR-13
     - minor
     - A core reset between a write and its acknowledge repeats the write,
       and halves paired by order then misalign.
     - Halves selected by an address bit and committed on the high half,
       no clear-on-read registers.
     - ``+test=resets_core`` (core reset in every cycle of a weight-word write, image read back).
   * - DR-14
     - minor
     - Reset assertion and scan shift move SRAM controls out of step with
       the macro clock and can write a wrong word.
     - Synchronous reset on SRAM-control and output registers, ``A_MEN``
       held low during shift.
     - ``+test=resets_core`` (both images read back after resets during loader writes); the scan shift simulation is open.
   * - DR-15
     - minor
     - Slots 520 to 1023 decode onto calibration or channel state.
     - Dropped and counted.
     - ``+test=frontend`` (every slot from 520 to 1023).
   * - DR-16
     - minor
     - The partition number in the high channel bits ejects the wrong
       channel.
     - Channel is ``{local, p}`` on both outputs.
     - ``+test=long`` (all 512 channels on both outputs, against the model).
   * - DR-17
     - minor
     - Unbounded sums and dwell do not fit their B word.
     - Sums over at most 64 samples, saturating dwell, score and count.
     - ``+test=long`` (64-sample sums, dwell, score and count saturation).
   * - DR-18
     - minor
     - At 4 lanes an all-event burst overflows the queue with no stated
       outcome.
     - The new event is dropped and counted and its accumulators restart.
     - ``+test=workload`` (every sample closes an event, ``EVENTS_DROPPED`` checked).
   * - DR-19
     - minor
     - A long ``rej_ready`` stall keeps the oldest requests, which then eject
       whatever molecule is in the pore.
     - The oldest request is dropped and counted.
     - ``+test=stall`` (``rej_ready`` low for four frames while every
       partition ejects at every sample: the request at the pins, one of
       each partition from the merge in ranked order, then each
       partition's four newest in order, and ``REJECTS_DROPPED`` exact);
       ``+test=backpressure`` (stalls and random back-pressure against the
       model).
   * - DR-20
     - minor
     - A gain change leaves median and MAD in old units.
     - A calibration write reseeds the channel's estimators.
     - ``+test=frontend`` and ``+test=workload`` (gain change while running).
   * - DR-21
     - serious
     - The state of an earlier molecule (hidden state, score past the
       threshold, saturated count) carries into the next molecule on the
       channel, which is then judged on old evidence.
     - A molecule ends with an eject, an unblock or an open-pore event, and
       the channel's next step starts from zero state, score and count.
     - ``+test=long`` (new molecule after an eject at count 127, after an unblock and after open-pore events,
       and an unblock on every local channel number while the channels one bit away stay started).
   * - DR-22
     - serious
     - A pore blocked at constant current never closes an event, so an
       unblock made only with a closed event never comes.
     - The front end sends the unblock while the event is open, at every
       sample once dwell passes the limit unless an unblock of the channel
       waits in the reject queue, and the dwell field reaches 255. A
       request that the full queue drops or that a clear decision-enable
       discards is therefore made again.
     - ``+test=long`` (blocked pore at constant current, unblock at limits 30 and 254, dwell held at 255); ``+test=stall`` (a request dropped by the full queue and one discarded with decisions off, both made again at each later sample, and repeats left out while one is queued).
   * - DR-23
     - serious
     - A broadcast weight word acknowledged on the first answer can be
       overtaken in a busy partition by the next word and lost there.
     - Each word is written to the four partitions in turn as addressed
       accesses, each answered after the SRAM write.
     - ``+test=images`` (128 words into the inactive image, each reaching partition 3 during a step, all partitions read back, then classification on the new image).
   * - DR-24
     - serious
     - A front-end write-back based on values read before a calibration
       write undoes the reseed and closes false events.
     - A host calibration access waits while the front end is between the
       read and the write-back of any channel.
     - ``+test=workload`` (calibration write 0 to 31 cycles after the channel's sample, reseed checked against the model).
   * - DR-25
     - serious
     - Steps run on unloaded or replaced weights leave hidden states and
       scores that later decisions build on.
     - Decision-enable in every partition stops steps and discards events;
       enable and each applied swap start every channel afresh.
     - ``+test=images`` (events before enable with image 0 unwritten, fresh steps after enable, after an off-on cycle and after a swap).
   * - DR-26
     - serious
     - An asynchronous reset assertion clears some bits of an output or a
       W address in the capturing cycle, giving a wrong channel or a
       corrupted word.
     - Both edges of each reset are synchronized, so every register enters
       reset on a clock edge on timed paths.
     - ``+test=resets_core`` (core reset at 16 phases around requests and records leaving the merge, every ``rej_valid`` beat checked); recovery and removal of the synchronized reset are timed in the SDC.
   * - DR-27
     - serious
     - With ``scan_en`` taken straight from the west pin, half the period
       (3.756 ns) is left at the pins of the top, and the signal must then
       cross about 4 mm to ``u_part3`` and that partition's enable tree of
       about 3,100 sinks. The two levels needed about 7.54 ns against
       7.287 ns, and the top missed its placement target on this path
       alone (-0.632 ns in run top-place-4).
     - ``scan_en`` is registered once in each clock domain beside the west
       pins (``u_scan_core``, ``u_scan_reg``), and only these stages drive
       scan flops and partitions, so the run and the tree get a whole
       period. Every chain sees ``scan_en`` one clock after the pin. The
       partition port has 3.6 ns outside and 3.0 ns inside (specification
       2.1 and 8.2).
     - Runs part-place-6 and part-route-2 cover the partition side, with
       no scan-enable pin among the 20 worst setup endpoints at placement
       or after the clock tree. The top side: run top-route-8, whose
       sign-off timing passes in shift mode at every corner, and
       ``make scan-sim-top`` on it, which shifts through all eight chains
       with every bit matched. ``make scan-sim-top`` also shifts and
       captures chain 7 on ``clk_reg`` alone around a change of
       ``scan_en`` (run rc-4).
   * - DR-28
     - serious
     - With the clock gates' test enable on ``scan_en``, a gate whose
       functional enable is low closes during capture, and ``scan_en``
       must meet the gates' SCE pins, which the tree clocks about 1.3 ns
       before the mean arrival. They missed by up to 0.59 ns after the
       partition's tree (run part-cts-1) and by 0.48 ns at the top (run
       top-place-4).
     - The test enable of every clock gate is ``test_mode``, held at 1 for
       a whole test session and constant at 0 in functional timing, so
       every gate is open in shift and in capture, and ``scan_en`` reaches
       only scan flops and SRAM wrappers. The enable logic of the gates is
       then not observed by capture (specification 2.1).
     - Run part-route-2 covers the timing, with no timed path to an SCE
       pin and the functional enable of a gate as the worst setup endpoint
       after the tree (-0.073 ns). The bench run ``+test=test_mode`` holds
       ``test_mode`` at 1 through idle cycles, traffic and resets, and a
       checker bound to every clock gate under ``make sim`` fails the run
       on any clock edge that does not reach the gated clock. The sign-off
       bench rejects the binding, so the same run also reads every event
       counter twice in test mode, and the two values must differ by the
       cycles between the two reads (interface section 7), which a closed
       counter gate fails. Other function in test mode is not compared,
       because the interface does not state it.
   * - DR-29
     - serious
     - Every net between zone 1 and zone 2 crosses the B and R columns in
       the south or north strip, where rows, rails and rail vias took
       Metal3 tracks and the control, queue and decision units were
       placed. Global routing of run part-place-4 overflowed by 12,630,
       10,970 of it over B and R, with 325 nets crossing.
     - No rows in the strips above and below B and R (a wall channel
       259.64 um wide), Metal3 at full capacity there, zone 1 for the
       front end and control and zone 2 for the classifier, queue and
       decision, each sized by cell area, and a global placement density
       of 0.72, which keeps the front end in zone 1 (specification 9.3).
     - Run part-place-5 (overflow 3,124 with a placement blockage in the
       strips, 0 with no rows there and Metal3 at full capacity), run
       part-place-6 (1315.68 x 937.44 um, 52.1%, zones of 344.16 and
       455.12 um, placed WNS -0.044 ns) and the global route of run
       part-route-2 (no overflow, 40.95% of capacity used).
   * - DR-30
     - serious
     - Global placement saw every pin of an R90 or R270 SRAM (W - H) / 2 =
       332.85 um from its placed position, so the tie cells and registers
       at each SRAM's pins were placed across the neighbouring macro column
       and their nets crossed the columns.
     - During global placement each rotated SRAM stands in as an upright
       master of its placed size with a pin at the placed centre of each
       of its pins, and the real master and orientation are put back
       before anything else reads the database. The stage stops with an
       error if a stand-in is left or a macro has moved. Paths through the
       SRAMs are not timed during global placement.
     - Run part-place-5: tie cells within 11 um of their pins (332 um
       before), placed HPWL from 1.86 m to 1.33 m, placed WNS from -0.089
       to 0.000 ns, global router usage from 94% to 50%. Run part-place-6
       places with the four stand-ins as well. No test checks the pin
       positions of the stand-ins (none yet).
   * - DR-31
     - serious
     - Bands of 30.24 um with rows only as many as their cells needed.
       Global placement spread the west units along 3 mm of the south
       band, which then carried 96 nets across on average and 158 at the
       peak against 126 horizontal tracks. Global routing of run
       top-route-1 overflowed by 170,571.
     - Bands of 105.84 um (south) and 90.72 um (north) filled with rows,
       the west units in regions from the west edge with the register port
       first and the control unit east of the first partition's stage, a
       region for each partition's distributor and configuration stage,
       merge regions at 0.35, Metal3 and Metal5 derated 10%. The block is
       4.69:1 and the top's own region 11.7% utilized (specification 9.5,
       9.6).
     - Run top-route-2: global route after the clock tree with no
       overflow (the trials and their overflow are listed there).
   * - DR-32
     - serious
     - With ``scan_en`` stated against ``clk_core`` only, the path from the
       pin to the clk_reg scan enable stage was timed as a crossing into
       clk_reg. The pin's input delay counts from the core tree's arrival
       of about 3.9 ns and is half a core period, so the crossing started
       at 7.66 ns against its bound of 7.512 ns (-1.749 ns in run
       top-route-1).
     - ``u_scan_reg`` takes the pin, which is also stated against
       ``clk_reg`` (half its period, specification 8.1), and the pairs that
       mix the two statements are cut (specification 8.3). No path joins
       ``u_scan_core`` and ``u_scan_reg``, and chain 7 sees ``scan_en`` one
       ``clk_reg`` edge after the pin.
     - Run rc-4: sign-off timing of the top, and ``make scan-sim-top``,
       whose chain 7 capture case fails on a netlist with the old
       connection. ``make scan-enable-check`` holds the pin's cone to the
       two stages, in place of the crossing bound that sign-off asks on the
       cut pairs (listed in ``signoff/pending``).
   * - DR-33
     - moderate
     - Top chains were runs of the location order, so a chain could begin
       or end 4.4 mm from its port. ``scan_in[2]`` and ``scan_out[6]``
       missed their functional budgets by up to 1.05 ns after the tree.
     - Top chains are dealt along the whole order, and a chain through
       partitions is cut into a head west of its first partition pin and
       a tail after its last one, so both ends lie near the west pins.
     - Run top-route-2 (placed WNS +0.099 ns); the scan shift simulation
       of the top measures all eight chain lengths.
   * - DR-34
     - serious
     - ``test_mode`` is constant under case analysis in both modes, so the
       resizer never buffers it. At the top it reached the clock gates
       with 5 to 38 ns of slew, and in the partition with up to 3.68 ns at
       78 clock gates.
     - A ``test_mode`` tree by location in each band of the top.
     - Run top-route-2 (no slew miss at global route). The partition's
       tree by location: sign-off's electrical check passes on run
       part-route-8, and the top's on run top-route-8.
   * - DR-35
     - moderate
     - No level buffered its ports, which sign-off requires of every port
       that switches, and ``scan_out[5]`` stayed an unbuffered 4.4 mm wire
       from a partition pin.
     - ``buffer_ports`` at the top, after which the resizer repairs such
       nets.
     - Run top-route-2 (``scan_out[5]`` buffered, +0.164 ns at placement).
       Sign-off's ``port_buffers`` item passes at the partition (run
       part-route-8) and at the top (run top-route-8).

2. Floorplan revision
=====================

The revised outline (a 5:1 strip with the partition at its 52% outline,
bands with rows only for their cells, Metal5 straps in 7 of the 9 gaps of
each 15.12 um of partition height, and through-nets over the partitions
on the free Metal5 tracks) was read against the requirements in the same
way. Rows FP-1 to FP-4 came with the revision and rows FP-5 to FP-11 from
its reading. Their cases and fixes are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - FP-1
     - serious
     - A taller partition (982.80 um) with about 42 um of bands gives a
       row of partitions longer than the 5:1 die allows, and the north
       band left cannot hold the merge (68,316 um2 of cells needs about
       131,000 um2 of rows at 52%).
     - The partition stays at its 52% outline (1316.64 x 937.44 um for the
       frozen netlist). The row sets the length (5324.16 um) and the
       die-area goal the height. Each band holds rows for its cells at
       52% and a routing strip with no rows.
     - ``die_area_um2`` goal at ``ase_top``; run top-place-6 (overflow 55
       at best with signals on Metal2 to Metal5); run top-route-5 (5324.16
       x 1079.82 um, 4.93:1, no overflow); the floorplan check's aspect
       ratio.
   * - FP-2
     - serious
     - Metal5 over the partitions does not relieve the stage-to-stage
       buses, which reach Metal5 over a partition only in a channel.
     - Stage-to-stage buses stay in the south band. Metal5 over the
       partitions carries only nets that pass a partition without a
       stage in it.
     - Run top-place-6: overflow by band and the nets across each channel
       and the west margin (at most 6 and 42 in trial F).
   * - FP-3
     - serious
     - With Metal5 only in pads under the TopMetal1 straps, a partition
       has about 1% Metal5, and no fill fits between reserved tracks.
     - Straps in 7 of the 9 gaps, 2 gaps (6 tracks) left to the top.
     - ``make compliance-part`` (Metal5 density in 800 um windows) and
       sign-off's IR drop on run part-route-7.
   * - FP-4
     - minor
     - The zone widths did not add up to the partition width.
     - The zones as laid out (344 and 455 um) are quoted.
     - Specification, floorplan derivation.
   * - FP-5
     - serious
     - With 0.80 um straps in 7 of 9 gaps a partition has 30.7% Metal5
       (37% away from the macros only), the whole block 26.8% and its
       worst 800 um window 24.5%, under the kit's 35% and 25%.
     - Straps widened to 1.00 um, 0.24 um from a reserved track's wire,
       which the wide-line spacing allows. About 37% per partition.
     - ``make compliance-part`` and ``make compliance-top`` (Metal5
       density, reported for the chip's fill) on runs part-route-7 and
       top-route-5.
   * - FP-6
     - serious
     - Bands of 60.48 and 66.14 um return to heights whose trials
       overflowed where the register port, control unit and first
       partition meet, and at the merge arbiter.
     - Global route judged before any detailed route. The trials of run
       top-place-6 confirm it (trial A: 8,138). Bands of 75.60 and
       66.78 um route once Metal1 carries signals in the bands and Metal5
       is not held back.
     - Run top-place-6 (trials A to K), run top-route-5 (trials 1 to 3).
   * - FP-7
     - serious
     - A 9.60 um channel has 22 vertical tracks after the top's derates,
       fewer than a merge path that climbs it (29 to 77 nets).
     - Not taken. In the trials no merge path climbed a channel, and at
       most 6 nets crossed a row of a channel (trial F). Channels of
       19.20 um remain the next step if paths are moved over the
       partitions.
     - Run top-place-6 (nets across each channel).
   * - FP-8
     - serious
     - 68 west pins stand above a 60.48 um south band, and the west
       margin then carries at least 72 nets on 70 tracks.
     - Not taken with the bands of 105.84 um. At 5:1 the west margin
       carried at most 42 nets across a row (trial F).
     - Run top-place-6.
   * - FP-9
     - minor
     - Straps over a macro's supply stripes fill the free gaps too, so a
       top track is free across a partition only where it is clear of
       all four macro columns.
     - The macro straps keep out of the free gaps as well. Every macro
       supply pin still connects (12 of 12).
     - The grid report of run part-route-7 (124 free gaps, macro pins
       connected); the partition's abstract.
   * - FP-10
     - minor
     - 5320.32 / 5 = 1064.064 um is off the manufacturing grid.
     - The trials used 1064.02 and 1080.74 um, on the grid.
     - Run top-place-6.
   * - FP-11
     - minor
     - The specification and the settings still described the first
       pass (bands, every gap strapped, no signal over a partition).
     - Settings and grid revised with the floorplan. The specification's
       sections 9, 10.1 and 12.1 give the outline of runs part-route-8
       and top-route-5.
     - Specification, sections 9 to 12.

3. Findings from the routed top
===============================

Runs top-route-6 and top-route-7 were read path by path and marker by
marker. Each finding below came from that reading, with its fix and the
run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - TR-1
     - serious
     - The arbiter's next-state gates joined the stage of most of their
       neighbours, so 209 of the merge's 389 top-level gates stood in the
       paths' last stages and the reject grant crossed the north band four
       times (setup -2.084 ns, run top-route-6).
     - The floorplan puts the input cone of every arbiter register, traced
       through the merge's top-level gates, in the arbiter's region (591
       cells).
     - Run top-route-7 (setup +0.405 ns after repair at global route) and
       run top-route-8 (sign-off setup +0.240 ns).
   * - TR-2
     - serious
     - The kit flow's layer values give Metal1 no capacitance and Metal5
       0.086 fF/um, and the clock wires took the technology LEF's
       0.09 fF/um, against 0.14 to 0.21 fF/um extracted, so global route
       read -0.442 ns where the extraction read -2.118 ns.
     - Layer values fitted to the routed top's extraction
       (``make layer-rc-top``) for the top's tree and global route.
     - Run top-route-7 (global route +0.405 ns, extraction +0.280 ns in
       the flow).
   * - TR-3
     - serious
     - After the balance, legalization moved one south branch's delay
       cells up to 330 um apart (1.5 ns between neighbouring branches,
       hold -0.365 ns), and the tree builder left leaf buffers 1,000 um
       from their registers (400 ps of clock slew).
     - Tree buffers further than 100 um from the middle of their loads
       move there, and the tree's cells are held in place once balanced.
     - Run top-route-8 (hold +0.055 ns, clock slew and port skew pass).
   * - TR-4
     - moderate
     - The partition's outer Metal1 rails reach 0.22 um past its south and
       north edges, and the bands' Metal1 routes ran 0.12 um from them
       (M1.b, M1.e).
     - A Metal1 obstruction 0.60 um deep outside each of those edges.
     - Sign-off's DRC on run top-route-8.
   * - TR-5
     - moderate
     - The top ECO read its constraints before the extraction, so the
       port budgets counted from another reference register and the
       ECO saw +0.26 ns where sign-off read +0.004 ns.
     - The top reads its constraints after the extraction in the ECO.
     - Run top-route-8 (ECO before 0.024 ns, after 0.084 ns; sign-off
       +0.240 ns).
   * - TR-6
     - minor
     - Sign-off's DRC at the top read the partition's GDS flat, with the
       kit's SRAM inside, whose own layout has a Metal1 pin shape 1 nm off
       the 5 nm grid (16,384 markers, run top-route-6), because the
       partition's own sign-off run was not in the top's build folder.
     - The top is signed off in the build folder of the partition's run,
       where sign-off takes the partition as a black box. The project's
       grid check reads the top and the partitions with the SRAM left out
       in any folder.
     - Sign-off's DRC on run top-route-8 (pass, 0 markers);
       ``make grid-check-top`` and ``make grid-selftest``.
   * - TR-7
     - moderate
     - The top's own scan flops shared the core scan enable stage's net
       with the partitions' repeater chain, so the resizer hung the chain's
       first repeater three fanout buffers deep (buf_2, buf_1, buf_2:
       1.29 ns), and flat timing missed by 0.022 ns into ``u_part3``'s scan
       enable tree, where each level met its own budget (run top-route-8).
     - The floorplan gives the top's scan flops a buffer of their own
       (``scan_local``), and the stage's net drives the chain directly.
     - Run top-route-9 (``make flat-sta``, functional mode, slow corner:
       +0.093 ns; the top's own path to ``u_part3/scan_en`` +0.49 ns).
   * - TR-8
     - moderate
     - In shift mode ``test_mode`` bypasses the reset synchronizers and the
       partitions' unit reset stages, so ``rst_core_n`` runs from the pin
       through 4 mm of the top and the partition's unit reset logic to
       clock gate enables: 9.976 ns against the bound of one core period
       (7.512 ns). The partition's shift constraints time its pin as a
       tester input (10 ns in the 40 ns period), so each level meets its
       share and only flat timing sees the path (-2.774 ns, run
       top-route-8).
     - A bound of the shift period less the tester's delay (30 ns)
       failed sign-off's limit on ``set_max_delay`` (at most 7.512 ns).
       Unit reset stages without bypass and outside the chains (commit
       dc55209, again in 6d1753f after the revert 9f9b2f3): the partition
       closes with them (run part-route-9), but the top did not route on
       the narrower partition that the new netlist gives (run rc-2), so
       the partition's width is held at release 1.0's (commit 6112964).
     - ``make flat-sta`` in run release-2 (release 2.0): pass in both
       modes at both corners, shift slow +1.207 ns (-2.604 ns in run
       release-1), hold +0.035 ns; both levels SIGNOFF PASS in the same
       run.
