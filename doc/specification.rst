=====================================
Anconara-ASE specification
=====================================

1. Design
=========

Anconara-ASE is the adaptive-sampling engine of a 512-channel nanopore
readout chip. It receives the converter bank's time-multiplexed sample
stream, tracks every channel's baseline and noise, cuts each channel's
signal into events, classifies the event sequence with a small gated
recurrent network, and asks the bias controller to eject a molecule that
is off target. It is built in IHP SG13G2 at 133.12 MHz as two levels:
four identical hardened partitions (``ase_part``, 128 channels each) and a
top (``ase_top``) that holds the slot distributor, the register port, the
weight loader and the output merge.

Each partition holds four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros (A, B,
R and W), 16 in the block. Arithmetic in this document is integer
arithmetic. ``//`` is division rounded towards minus infinity, ``>>>`` is
an arithmetic right shift, ``trunc`` rounds towards zero, and
``clamp(v, lo, hi)`` limits ``v`` to the closed range. The reference model
(``model/ase_model.py``) implements sections 4 to 7 bit for bit.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

The block has two clocks and two sign-off modes, listed below.

=============== ======================================== ==================================
Name            Value                                    Use
=============== ======================================== ==================================
``clk_core``    7.512 ns (133.12 MHz, 64 x 2.08 MHz)     partitions and most of the top
``clk_reg``     20 ns (50 MHz), asynchronous to core     register port front only
``func``        both clocks at the values above          normal operation
``shift``       both clock ports at 40 ns (25 MHz)       ``scan_en`` = 1, ``test_mode`` = 1
=============== ======================================== ==================================

Scan capture uses the functional clocks and is not a separate sign-off
mode. Every register is a scan flip-flop except synchronizer stages and the
two scan enable stages. ``scan_en`` is registered once in each clock domain
beside the top's west pins (``u_scan_core``, ``u_scan_reg``), and only the
stages' outputs reach scan flip-flops and partitions, so every chain sees
``scan_en`` one clock after the pin in both directions. The pin's half
period cannot also carry the 4 mm run to the farthest partition and that
partition's enable tree (8.2). The stages reset to 0 with their domain.
Clock gates are test-enabled cells whose test enable is ``test_mode``,
so every gate is open throughout a test session, in shift and capture.
``scan_en`` therefore reaches only the scan flip-flops and the SRAM
wrappers, and functional timing never sees it at a clock gate. The
enable logic of the gates is not observed by capture.

2.2 Resets
----------

Both resets are active low. Each is synchronized to its own clock at the
top, assertion and release alike, by two plain flip-flop stages
(``u_rst_core`` for ``clk_core``, ``u_rst_reg`` for ``clk_reg``). Every register
of a domain therefore enters and leaves reset on a clock edge, on paths
that are timed, and no register can capture a partly cleared value. The
synchronized ``rst_core_n`` is sent to the partitions. There it enters one
register stage for each unit (``u_reset_front_end``, ``u_reset_queue``,
``u_reset_classifier``, ``u_reset_decision`` and ``u_reset_control``), so the
port drives only these five registers and every unit's reset tree starts
from a register. The top's own logic follows the pin by two or three
clock cycles in both directions, and the partitions by three or four. In
``test_mode`` the top's synchronizers are bypassed so that the tester
controls reset directly. The partitions' unit stages are not bypassed and
are not in the scan chains: they pass the pin on one core cycle later in
every mode, so the reset paths into the units start from a register in
shift too, and the tester holds ``rst_core_n`` high through shift. Registers that drive SRAM controls and output ports also
reset synchronously, and the SRAM wrapper holds ``A_MEN`` low while
``scan_en`` is 1.

A reset of one domain alone leaves the other running. The outcome is
given below.

================ ================================================================
Reset            Effect
================ ================================================================
``rst_core_n``   All core logic returns to its reset state. ``rej_valid`` and
                 ``rec_valid`` are low, ``reg_ack`` is held low and samples are
                 dropped. An access that the core finished just before the
                 reset reached it is the exception: its acknowledge still
                 crosses, so ``reg_ack`` can rise up to five ``clk_reg`` cycles
                 after ``rst_core_n`` falls and then fall with ``reg_req`` still
                 high, and the reset clears that access's effect. When the
                 reset ends, every partition clears A, B and R (256 cycles).
                 Until the top is ready (``STATUS`` bit 1), which it becomes
                 after it has read every partition's ``STATUS``, samples are
                 dropped and counted in ``SAMPLES_DROPPED`` and register
                 requests wait.
                 The decision-enable bit is cleared, so no request or record
                 leaves until the host sets it again. W keeps its contents. The
                 register port domain sets its sticky ``core_reset_seen`` bit.
                 An access that the reset cut short is executed again from the
                 held address and data once the core is ready.
``rst_reg_n``    The register port's request, acknowledge and status registers
                 return to reset. ``reg_ack`` is low and no request is accepted
                 while it is asserted. The held address and data have no reset.
                 A core access already started runs to its end, and its
                 acknowledge is discarded.
================ ================================================================

The partitions leave reset one cycle after the top. Nothing in the top
depends on the two leaving together, because the top becomes ready only
after it has read every partition's ``STATUS`` over the ``cfg_`` bus, and
the address beat of the first read reaches partition 0's control unit
three cycles after the top's release, two cycles after the partition's.

The minimum reset lengths follow from the synchronizers, the clear and
the longest core access.

============== ============================== ==========================================
Reset          Minimum assertion              Derivation
============== ============================== ==========================================
``rst_core_n`` 4 ``clk_core`` cycles          a low level that the first synchronizer
                                              stage may miss once, then at least two
                                              edges of internal reset for the
                                              synchronous-reset registers; the unit
                                              stages delay the partitions' reset by
                                              one cycle without shortening it
``rst_reg_n``  1,000 ``clk_reg`` cycles       longest core access (2,400 ``clk_core``
               (20 us)                        cycles, 18.0 us, interface section 4) plus the
                                              reset and acknowledge synchronizers
============== ============================== ==========================================

Both clocks must run during reset. The first access may be issued in the
first ``clk_reg`` cycle after ``rst_reg_n`` ends, and a sample may arrive in
the first ``clk_core`` cycle after ``rst_core_n`` ends. Because no core
register is clear-on-read, repeating an access after a core reset is
harmless.

3. Sample stream and channel numbering
======================================

The converter sends one sample every 64 ``clk_core`` cycles on ``smp_valid``,
``smp_slot[9:0]`` and ``smp_data[11:0]`` (unsigned code). A frame holds
slots 0 to 519 in order and lasts 33,280 cycles (4 kHz).

======================== ================================================
Slot ``s``               Meaning
======================== ================================================
0 to 511                 channel ``s``: partition ``s[1:0]``, local ``s[8:2]``
512 to 519               calibration reference: partition ``s[1:0]``, index ``s[9:2]`` (128 or 129)
520 to 1023              dropped and counted in ``SLOTS_OUT_OF_RANGE``
======================== ================================================

A partition's sample index is ``s[9:2]`` in every case. Channel numbers on
both outputs are ``4 * local + p`` (``{local[6:0], p[1:0]}``).

The design relies on two spacing rules, which the converter meets by a
wide margin.

* A partition receives at most one sample every 256 cycles. A sample that
  arrives while the partition's front end is still busy with the previous
  one is dropped and counted in ``SAMPLES_DROPPED`` of that partition. A
  calibration sample does not make the front end busy, and it is dropped
  and counted like any other when it arrives while the front end is busy.
* Two samples of one channel are at least 2,048 cycles apart (the frame
  gives 33,280). This keeps a channel's classification and score write
  ahead of its next sample.

4. Partition front end
======================

4.1 Calibration
---------------

The intake captures the latest samples of calibration indices 128 and 129
as ``ref_low`` and ``ref_high`` (both 2048 after reset). The reference
offset and the calibrated sample are

.. code-block:: text

   ref_off = ((ref_low + ref_high) >> 1) - ref_target        (signed)
   d       = x - offset - ref_off
   y       = clamp((d * gain) >>> 8, -4096, 4095)            (13-bit signed)

where ``x`` is the 12-bit sample, ``offset`` (12 bits, unsigned) and ``gain``
(10 bits, unsigned, 256 = 1.0) are the channel's calibration in B, and
``ref_target`` is the partition's ``REFERENCE`` register.

4.2 Normalization
-----------------

Each channel keeps a median ``med`` (13-bit signed), a median absolute
deviation ``mad`` (12-bit unsigned) and a fill count ``fill`` (0 to 12) in
B. The effective floor is ``floor = max(mad_floor, 1)``. For each sample:

.. code-block:: text

   if fill == 0:                       # first sample after clear or calibration write
       med = y ; mad = floor ; z = 0
   else:
       n   = (y - med) * 64
       z   = clamp(trunc(n / mad), -512, 511)                (10-bit signed)
       med = clamp(med + med_step * sign(y - med), -4096, 4095)
       dev = abs(y - med_old)
       mad = clamp(mad + mad_step * sign(dev - mad), floor, 4095)
   fill = min(fill + 1, 12)

The quotient uses the median and MAD from before the update.
``med_step`` and ``mad_step`` (4 bits each) and ``mad_floor`` are
partition settings. Because ``mad`` is never below 1, the division is
always defined, and a quiet or gain-0 channel gives ``z = 0``.

4.3 Sample window and event detection
-------------------------------------

A holds each channel's last 12 normalized samples as a ring with a write
pointer ``ptr`` (0 to 11). The sample is written at ``ptr`` and the pointer
advances. After the write, ``z[k]`` is the sample ``k`` places back
(``z[0]`` is the new one), and

.. code-block:: text

   S1 = sum(z[6..11])   Q1 = sum(z[6..11]^2)      (older window)
   S2 = sum(z[0..5])    Q2 = sum(z[0..5]^2)       (newer window)
   D  = S2 - S1
   V  = (6*Q1 - S1^2) + (6*Q2 - S2^2)
   boundary = (fill == 12) and (6 * D^2 >= thr * (V + vfloor))

Here ``fill`` is the count after this sample, ``thr`` is ``DETECT.threshold``
(8 bits, the squared t threshold) and ``vfloor = max(DETECT.var_floor, 1)``.
The test is the squared t-statistic of the two six-sample windows,
``t^2 = 6 * D^2 / V``, compared without a root or a division. The floor
keeps a flat channel from closing events at a non-zero threshold, and a
threshold of 0 closes an event at every sample once the window is full.

4.4 Event accumulation and unblock
----------------------------------

B holds the open event's sum ``ev_sum`` (16-bit signed), sum of squares
``ev_sq`` (21 bits), dwell ``dwell`` (8 bits, saturating at 255), and the
channel's event count ``count`` (7 bits, saturating at 127) and score
``score`` (12-bit signed). For each sample:

.. code-block:: text

   q = (z >>> 2)^2
   if boundary:
       close the event (ev_sum, ev_sq, dwell)            (section 4.5)
       ev_sum = z ; ev_sq = q ; dwell = 1
   else:
       if dwell < 64: ev_sum += z ; ev_sq += q
       dwell = min(dwell + 1, 255)

The sums cover at most the first 64 samples of an event. If
``DECISION.dwell_limit`` is between 1 and 254, every sample that leaves
the event open with ``dwell`` above ``dwell_limit`` makes an unblock
request for the channel, unless an unblock request of the same channel
still waits in the partition's reject queue. The front end sends it
straight to that queue, without the feature queue or the classifier, so a
pore blocked at a constant current is released even though its event
never closes. An event thus makes its first request at the sample that
takes ``dwell`` to ``dwell_limit + 1`` and one more at each later sample
until it closes, and the 8-bit dwell field, which stops at 255, stays
above every limit. A request that the full queue drops (interface
document, section 3.1) or that a clear decision-enable discards (section
5.6) is therefore made again at the channel's next sample. A limit of 0
or 255 makes no request. Every unblock request also ends the molecule
(section 5.5).

4.5 Event features
------------------

A closed event gives three INT8 features, with ``n = min(dwell, 64)``:

.. code-block:: text

   m4    = ev_sum // (4 * n)
   mean  = clamp(m4, -128, 127)
   var   = max(0, ev_sq // n - m4 * m4)
   dev   = min(127, isqrt(var))
   dwell8 = min(dwell, 127)

A closed event with ``mean > DETECT.open_level`` (signed, 127 after reset,
which turns the test off) is an open-pore event. The pore has no
molecule, so the event is not classified. It is counted in
``OPEN_EVENTS`` and ends the molecule (section 5.5).

Any other event, if the feature queue (4 entries) has room, enters it
with its local channel, the three features, the channel's ``score``, and
the event count after ``count = min(count + 1, 127)``, which is written to
B. If the queue is full, the event is dropped, counted in
``EVENTS_DROPPED``, and ``count`` is unchanged. While decision-enable is
clear (section 5.6), closed events are discarded without a count. The
accumulators restart in every case.

4.6 Calibration writes
----------------------

A host write of a channel's calibration sets ``offset`` and ``gain`` and
clears ``fill`` in one masked write, so the next sample reseeds the median
and MAD and event detection waits for 12 new samples. The window, pointer,
accumulators, count and score are kept.

The front end reads a channel's B words, computes, and writes back
median, MAD and fill some 20 cycles later. A host calibration access is
held while the front end is between the read and the write-back of any
channel, and runs only between two samples of the partition. A write-back
made from values read before a calibration write therefore never follows
it, and the reseed always stands.

5. Classifier
=============

5.1 Network
-----------

The classifier is a gated recurrent unit with three inputs
(``x = (mean, dev, dwell8)``), 16 hidden units ``h`` and one output. Weights
and biases are INT8 with 5 fraction bits, ``h`` has 7 fraction bits, and
the gates have 7 fraction bits (0 to 128). For a unit ``j`` of a gate
``g`` in ``r``, ``z`` and ``n``:

.. code-block:: text

   acc_g[j]  = 128 * b_g[j] + sum_i W_g[j][i] * x[i] + sum_k U_g[j][k] * h[k]     (r, z)
   acc_in[j] = 128 * b_in[j] + sum_i W_n[j][i] * x[i]
   acc_hn[j] = 128 * b_hn[j] + sum_k U_n[j][k] * h[k]
   p(acc)    = acc >>> 5
   hsig(v)   = clamp((v >>> 2) + 64, 0, 128)
   htanh(v)  = clamp(v, -127, 127)
   r[j]  = hsig(p(acc_r[j]))
   z[j]  = hsig(p(acc_z[j]))
   n[j]  = htanh(p(acc_in[j]) + ((r[j] * p(acc_hn[j])) >>> 7))
   h'[j] = n[j] + ((z[j] * (h[j] - n[j])) >>> 7)
   acc_o = 128 * b_o + sum_j w_o[j] * h'[j]
   delta = clamp(acc_o >>> 9, -128, 127)

Every accumulator is 24-bit signed and cannot overflow for INT8 operands.
Each MAC lane holds an 8 x 8 signed multiplier, a product register and a
24-bit accumulator that closes in one cycle. ``MAC_LANES`` is 8 (4 is also
supported); lane ``l`` computes units ``l`` and ``l + 8`` (with 4 lanes, units
``l``, ``l + 4``, ``l + 8`` and ``l + 12``).

5.2 Weight image
----------------

W holds two images, image ``i`` at words ``128 * i`` to ``128 * i + 124``.
Each word holds eight INT8 values, byte ``b`` (bits ``8b + 7`` to ``8b``)
for unit ``8u + b`` of unit group ``u``. The 125 words of an image are laid
out as follows.

=============== =============================== ================================
Words           Contents                        Index
=============== =============================== ================================
0 to 17         input weights ``W``             ``6g + 3u + i`` (g: r=0, z=1, n=2)
18 to 113       recurrent weights ``U``         ``18 + 32g + 16u + k``
114 to 121      biases                          ``114 + 2v + u`` (v: r=0, z=1, in=2, hn=3)
122, 123        output weights ``w_o``          ``122 + u``
124             output bias ``b_o``             byte 0 (bytes 1 to 7 unused)
=============== =============================== ================================

An image holds 993 values in 125 words. Words 125 to 127 of each image
are not read.

5.3 Event step
--------------

A step takes one event from the feature queue. It reads the channel's
``h`` from R words ``2c`` and ``2c + 1`` (unit ``j`` in word ``2c + j / 8``, byte
``j mod 8``), reads the 125 words of the active image once each, and
computes the r and z groups (4 groups of 19 MACs), the n groups with
their input and recurrent parts apart (2 groups of 19 MACs), ``h'`` and
the output. A step takes at most 145 cycles at 8 lanes and 265 at 4
lanes, from leaving the queue to its reject request, record and score
write. Weight writes and reads from the host use W only between steps.

5.4 Score and decision
----------------------

For each classified event:

.. code-block:: text

   score' = clamp(score + delta, -2048, 2047)
   eject  = (count >= min_events) and (score' <= eject_threshold)

The step writes ``score'`` and the count to B and ``h'`` to R. If ``eject`` is
set, it writes a score of 0, a count of 0 and an ``h`` of zeros instead, and
makes an eject request for the channel. Every classified event gives a
record.

5.5 Molecule boundaries
-----------------------

Each molecule is judged on its own events. A molecule ends with an eject
request, with an unblock request, or with an open-pore event on its
channel. Each partition keeps a fresh bit for each of its 128 channels,
set by the unblock request or the open-pore event of that channel, and
for every channel at once by ``rst_core_n``, by setting decision-enable,
and by an image swap when the partition applies it. Every ``CONTROL`` write
with bit 0 at 1 sets all fresh bits, even when the bit was already 1. An
``IMAGE`` write of the image already in use is no swap and sets none. A step whose
channel's fresh bit is set clears the bit and starts from ``h = 0``,
``score = 0`` and a count of 1 for this event, in place of the values read
from R and forwarded from B. An eject already writes zeros to the
channel's state.

Because two events of one channel are at least 2,048 cycles apart and an
event waits at most 4 steps in the queue (1,325 cycles at 4 lanes), an
unblock or open-pore event never overtakes an older event of the same
channel.

5.6 Decision enable
-------------------

Each partition has its own copy of decision-enable (``CONTROL`` bit 0, 0
after ``rst_core_n``), which the top writes to every partition when the host
writes its ``CONTROL`` register. While it is clear, the front end runs
(calibration, normalization, detection and accumulation), but closed events
and unblock requests are discarded, no step runs, the feature queue is
emptied, and all fresh bits are set. A step that is running when the bit
clears finishes, and its request and record are discarded. An open event
whose dwell passed the limit while the bit was clear makes its unblock
request at its first sample after the bit is set (section 4.4). Decisions and
recurrent state therefore rest only on steps run with the enabled image.

6. Top level
============

The ports, the register and configuration protocols, the output formats,
the register maps and the outcome of contending requests are given in the
Anconara-ASE interface document.

6.1 Slot distributor
--------------------

The samples are registered at the south pins. Slots 520 and above are
dropped and counted. The sample then travels along the south band with
one register stage at each partition, and the partition whose number
matches ``s[1:0]`` sees ``smp_valid``. After ``rst_core_n``, samples are dropped
and counted in ``SAMPLES_DROPPED`` until the top is ready (``STATUS`` bit 1),
which it becomes after it has read every partition's ``STATUS``. A partition
answers that read only once its clear is done.

6.2 Merge
---------

The merge collects each partition's requests and records in the north
band through three register stages, assembles the record beats, and
arbitrates each output round-robin over the four partitions. Both outputs
are registered at the north pins. While decision-enable is clear, the
merge accepts and discards everything the partitions send, so no request
or record leaves. A path holds at most one reject request and takes the
next only after it has left and while the pins are not stalled, so a
long stall of ``rej_ready`` leaves the waiting requests in the partition
queues, which keep the newest. The order and the stall rule are given
in the interface document (sections 3.1 and 3.3).

7. Latency and throughput
=========================

The reject latency is counted from the ``smp_`` pins to the ``rej_`` pins, for
the sample that closes the deciding event, without contention.

========================================================= ========= =========
Segment                                                   8 lanes   4 lanes
========================================================= ========= =========
input register, distribution, partition intake            at most 6 at most 6
front end to the feature queue                            24        24
event step to the decision                                145       265
partition output, merge (3 stages), arbiter, output reg   at most 8 at most 8
total, against 190 and 310                                183       303
========================================================= ========= =========

A partition takes one sample every 256 cycles. At 8 lanes a step (145)
fits in that interval, so the classifier keeps pace when every sample
closes an event.

8. Timing budgets
=================

8.1 Top ports
--------------

The top's port budgets are the specification's and count from the mean
clock arrival at the port registers.

================================== ================ =================
Ports                              Input (ns)       Output (ns)
================================== ================ =================
``smp_``                            2.6
``rej_``                            3.4              3.4
``rec_``                            3.0              3.0
``reg_``                            10.0             10.0
``scan_``, ``test_`` (``func``)     50% of period    50% of period
every port in ``shift``             10.0             10.0
================================== ================ =================

``scan_in[7]`` and ``scan_out[7]`` count from ``clk_reg`` and the other scan
and test ports from ``clk_core``. ``scan_en`` meets a register stage in each
domain (section 2.1), so its budget is stated against both clocks.

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.
Setup uncertainty is 0.225 ns and hold uncertainty 0.05 ns, with 5% early
and late derates on cells and nets.

8.2 Partition ports
--------------------

Every functional partition port meets a register of the top in the band
next to it, so each pair of budgets shares one usable period, 7.512 ns
less the setup uncertainty, or 7.287 ns. Each side's need is estimated at
the slow corner with the late derate from a clock-to-output of 0.30 ns, a
setup of 0.41 ns, 0.13 ns a gate, 0.30 ns per mm of buffered wire and
0.30 ns of clock-tree mismatch between a band register and the port
registers. The outside delay of the partition's SDC is the top's need plus
half of what is left, rounded down to 0.1 ns. The derivation is given in
the table below.

================================== ========== ============== ===========
Partition ports                    Top need   Partition need Outside
================================== ========== ============== ===========
``smp_``, ``cfg_`` inputs           0.80       1.10           3.4
``rej_ready``, ``rec_ready``        0.80       1.55           3.2
``cfg_rvalid``, ``cfg_rdata``       1.04       0.60           3.8
``rej_``, ``rec_`` outputs          1.20       0.45           4.0
``rst_core_n``                      1.80       1.37           3.8
``scan_en``                         2.91       3.00           3.6
``test_mode``, ``scan_in``          5.10       2.05           5.1
``scan_out``                        5.26       0.60           5.9
================================== ========== ============== ===========

The top's needs are the band register, up to 0.6 mm of band wire to the
south pins or 0.3 mm to the north pins, the OR of the answers or the three
gates ahead of a merge stage, and the tree mismatch. The synchronized core
reset runs about 4 mm from the west margin to the farthest partition, and
the test inputs take half the period at the top's pins before the same
run. ``scan_en`` leaves the top's register stage beside the west pins
(section 2.1), whose run to the farthest partition took 2.31 ns in run
top-place-4. Inside the partition, configuration beats travel 0.9 mm to the
control unit in the north strip, the ready inputs feed the queues' pop
logic, and reset and scan enable need a buffer tree of four or five levels.
The scan-enable tree for about 3,100 sinks took 2.6 ns at global route in
run part-route-1, and the scan flop's setup adds 0.4 ns. Minimum delays
are 0. In ``shift`` every partition port has 10 ns.

8.3 Crossings
--------------

Both reset pins enter their synchronizers as data and are bounded to one
core period (7.512 ns) with the clock latency ignored, in ``shift`` too,
where ``test_mode`` bypasses the synchronizers. The partitions' unit reset
stages have no bypass, so in ``shift`` the pin's path ends at those
registers and the reset paths into the units start from them. With the
stages bypassed as well, flat timing missed the bound in ``shift`` by
2.604 ns from the pin through the partitions' unit reset logic (run
release-1), where each level met its own share, and a bound of the shift
period less the tester's delay (30 ns) is beyond the limits, which hold
every ``set_max_delay`` to one core period. Without that bypass flat
timing meets the bound in ``shift`` at both corners (run rc-6: slow
corner +1.467 ns). Paths between
``clk_reg`` and ``clk_core`` are bounded in the same way in both directions,
not cut. The two statements of ``scan_en`` (section 8.1) make no crossing.
Each scan enable stage is timed against its own clock's statement, and
the pairs that mix the statements are cut, because the pin has no
``clk_core`` timing towards ``u_scan_reg`` and no ``clk_reg`` timing towards
``u_scan_core``. The core copies the held address and data at least one core
period after the request synchronizer's first stage can see the request,
so the bound keeps the bus settled before the copy. The read data is held
while the acknowledge is high and obeys the same bound. No hold check
applies to these paths, because no common clock edge defines one.

9. Floorplan
============

9.1 Partition outline
---------------------

Each partition holds its four SRAMs, so the block has 16. The macros
stand as columns, each rotated to 118.78 um wide and 784.48 um tall. The
partition height is one column with a strip of at least 76.0 um at each
end, rounded up to the 15.12 um grid on which the top places partitions
(section 9.5). This gives 62 x 15.12 = 937.44 um, or 248 rows of 3.78 um,
with strips of 75.60 um in the south and 77.36 um in the north.

Starting utilization is the standard-cell area after scan insertion over
the row area, which is the core less the macros, their halos and the wall
channel (section 9.3). The width is the smallest multiple of the 0.48 um
site that gives 52% for the cell area of the netlist, unless the
floorplan holds it (``floorplan(die_width)``): it is held at 1316.64 um,
the width of release 1.0, because the frozen netlist without the unit
reset registers in the chains gives one site less, and that shift of the
top's north band made the top's global route detour clock nets (run
rc-2). The flow stops if a held width lies below the derived one or more
than 1.44 um above it. The derivation below uses the frozen netlist as
the floorplan of run release-2 laid it out.

=============================== ================================ ==============
Item                            Derivation                       Value
=============================== ================================ ==============
cell area                       netlist after scan insertion     409,145 um2
row area at 52%                 409,145 / 0.52                   786,817 um2
macro columns with halos        792.04 x 516.40                  409,009 um2
wall channel                    259.64 x 145.40                  37,752 um2
core area                       sum of the three above           1,233,578 um2
width derived                   1,233,578 / 937.44 = 1315.90,    1316.16 um
                                rounded up to the site
width held                      ``floorplan(die_width)``         1316.64 um
row area laid out               rows cut by the keep-outs        786,158 um2
starting utilization            409,145 / 786,158                52.0%
die area                        1316.64 x 937.44                 1,234,271 um2
=============================== ================================ ==============

The macro block is 784.48 + 2 x 3.78 = 792.04 um tall with its end halos
and 4 x (118.78 + 9.60) + 2.88 = 516.40 um wide with its pin halos and
the gap between B and R. After placement, fanout trees and timing repair,
the cells cover 434,030 um2, or 55.3% of the rows (run part-place-6).
Padding (section 12.3) adds about 1.8 points more. The project's
floorplan check accepts a partition within 3 points of 52%.

9.2 Macro columns and zones
---------------------------

The columns stand at y = 75.60 um with their pins facing a logic zone.
From west to east they are placed as listed below (run part-route-8).

====== ========================================== ============ ========== ==============
Column Instance                                   Orientation  x (um)     Pins face
====== ========================================== ============ ========== ==============
A      ``u_front_end/u_state/u_sram_a/u_macro``   R90          0.00       east, zone 1
B      ``u_front_end/u_state/u_sram_b/u_macro``   R270         482.14     west, zone 1
R      ``u_classifier/u_sram_r/u_macro``          R90          603.80     east, zone 2
W      ``u_classifier/u_sram_w/u_macro``          R270         1197.86    west, zone 2
====== ========================================== ============ ========== ==============

A and W stand at the die edges with their backs outward, and B and R
stand back to back. The halos listed below carry no rows.

=========================== ==========
Halo                        Width (um)
=========================== ==========
pin side                    9.60
back                        1.92
both ends                   3.78
gap between B and R         2.88
=========================== ==========

The zones between the pin halos are 1316.64 - 4 x 118.78 - 4 x 9.60 -
2.88 = 800.24 um wide in all. Zone 1 holds the front end and control
(``u_front_end``, ``u_control``), and zone 2 the classifier, feature queue
and decision (``u_classifier``, ``u_queue``, ``u_decision``). The width is
split by the cell area of these units, 43.1% to zone 1, which gives
344.16 um for zone 1 and 456.08 um for zone 2. Each zone is a placement
region for global placement, from the back of its west column to the
back of its east column over the whole height, and every cell of a zone's
units belongs to it (13,553 cells in zone 1, 15,105 in zone 2). Global
placement is routability-driven at a target density of 0.62. Without the
regions, front end and control logic landed in zone 2 at mid-height, and
its nets detoured round B and R at global route (run part-route-8).

A net between the zones at mid-height can only run round the columns
through a strip. Such a net gets a ``sg13g2_buf_4`` in the nearer strip,
40 um from the columns on its driver's side, which drives the loads on
the far side, so that the placement estimate and every repair see the
detour. The buffers are added after the fanout trees, again after
placement repair, after the repairs of the clock-tree stage, and at
global route for any net still named at overflow. Run part-route-8 added
178 of them at placement and none later. The fanout trees split their
sinks by side of the columns first and stand their root at the driver.

9.3 Wall channel
----------------

The columns block Metal1 to Metal4 over their whole height, so every net
between the zones crosses B and R in the south or north strip. The strips
above and below B and R carry no rows, from the east edge of zone 1 to the
west edge of zone 2 (x = 472.54 to 732.18 um, 259.64 um wide). No cell,
rail or rail via takes a track there, and Metal3 keeps its full capacity
for the crossings (section 12.1). The channel costs 37,752 um2 of core,
which is 40.3 um of partition width.

Run part-place-4, without the channel and before the SRAM stand-ins of
global placement, overflowed by 12,630 in global routing, 10,970 of it
over B and R, with 325 nets crossing them. Run part-place-5 compared ways
of keeping cells out of the strips, all with the stand-ins, as listed
below.

==================================== ========== ============
Keep-out of the strips               Overflow   Placed WNS
                                                (ns)
==================================== ========== ============
placement blockage, density 0.62     5,838      not judged
placement blockage, density 0.72     3,124      not judged
no rows, Metal3 held back by 15%     544        not judged
no rows, Metal3 at full capacity     0          -0.038
==================================== ========== ============

A blockage still let the legalizer fill the edges of the strips. The
flow keeps the last row of the table. The global route of run
part-route-2, on the placement of run part-place-6, also left no
overflow, with 40.95% of the capacity used.

9.4 Partition pins
------------------

Partition pins are Metal4 rectangles 0.84 um long at a pitch of 1.92 um,
one row on each of two edges. The south row is centred on zone 1 and the
north row on zone 2, as listed below.

====== ========================================================= ===== ==========
Edge   Ports                                                     Pins  Span (um)
====== ========================================================= ===== ==========
south  ``smp_``, ``cfg_``, ``clk_core``, ``rst_core_n``,         67    126.72
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
north  ``rej_``, ``rec_``                                        29    53.76
====== ========================================================= ===== ==========

9.5 Top outline
---------------

The top is one row of four partitions between a south band and a north
band, with a west margin for the west pins and a channel between
neighbouring partitions. Partition origins lie on multiples of 15.12 um in
y, the least common multiple of the row height (3.78 um) and the reserved
Metal5 pitch (1.68 um), so that the rows and reserved tracks of a
partition continue those of the top. In x they lie on the 0.48 um site.
The sizes follow from the floorplan settings of the top and the partition
of run part-route-8, as laid out in run top-route-5.

====================== ===================================== ===============================
Item                   Derivation                            Value (um)
====================== ===================================== ===============================
west margin            at most 28.8                          28.80
channel                on the site grid                      9.60
partition origins x    28.80, then 1316.64 + 9.60 apart      28.80, 1355.04, 2681.28, 4007.52
die width              4007.52 + 1316.64                     5324.16
die height limit       5,750,000 / 5324.16                   1079.97
south band             on the 15.12 grid                     75.60
north band             at most 1079.97 - 937.44 - 75.60      66.78
die height             75.60 + 937.44 + 66.78                1079.82
die area               5324.16 x 1079.82                     5,749,135 um2
aspect ratio           5324.16 / 1079.82                     4.93:1
====================== ===================================== ===============================

Each band has rows only for its units' regions (14 rows, 52.92 um, next
to the partitions), and the rest of the band is a routing strip along the
die edge with a placement blockage and no rows. A band then holds its
horizontal tracks on Metal1, Metal3 and the free Metal5 tracks, and
Metal1 is a signal layer of the top at half its capacity (section 12.1).
With Metal1 left out, the north band overflowed by 94 beside the merge
arbiter at global route, and by 23 with Metal5 at full capacity (run
top-route-5). The first full pass (run top-route-2) needed bands of
105.84 and 90.72 um, a 4.69:1 block, while rows filled the bands and the
placer spread the west units and the merge along them.

The channels carry no rows, and the west margin carries rows only at the
height of the bands. Rows stop 0.96 um from a partition in x and 0.42 um
in y, so no rail or cell meets the obstructions of a partition. The
partition's outer Metal1 rails reach 0.22 um past its south and north
edges, where its abstract shows nothing, so a Metal1 routing obstruction
0.60 um deep lies outside each of those edges. Without it the bands'
Metal1 routes ran 0.12 um from the rails (M1.b and M1.e, run
top-route-6).

9.6 Top's own region
--------------------

The top's own region is the rows of the bands and of the west margin;
the channels carry no rows. The units are held in regions as listed
below, each at a cell density of 0.59 (padding not counted), and the
rows cover the regions only.

=================== ============================================ ===========================
Region              Units                                        Place
=================== ============================================ ===========================
``south_west0``     ``u_regport``, ``u_rst_reg``, ``u_scan_reg`` west end of the south band
``part_stage0..3``  each partition's distributor and             centred on its pins
                    configuration stage
``south_west1``     ``u_rst_core``, ``u_scan_core``,             east of ``part_stage0``
                    ``u_control``, ``u_loader``
``merge_*``         the merge stages and the arbiter             north band
west margin         two buffers of every net between the bands   whole margin
=================== ============================================ ===========================

On the rows of the top's own region, run rc-6 measures 51.9% at the
floorplan (118,714 um2 of cells over 228,901 um2, ``make
utilization-top``), 56.4% once placed and repaired and 64.9% in the final
database, where the tree, the hold buffers and the antenna diodes have
been added. The partition measures 52.0%, 55.8% and 60.3% at the same
stages (``make utilization-part``).

The register port comes first because its registers, when they shared a
region with the control unit, were placed 800 um from their pins. The
control unit starts east of the first partition's stage so that its own
nets do not add to those at the first partition's pins.

A net with pins in both bands runs through the west margin, and each
such net gets a pair of ``sg13g2_buf_8`` held there. The core scan enable gets such a pair before
the chains are stitched, and the merge's scan flops take its north copy.
Each merge path has three stages: the first two in regions a third and
two thirds of the way from its partition's output pins to the arbiter
under the north pins, and the last, which assembles the records, beside
the arbiter. The record select is split by side (``u_west_select`` and
``u_east_select``, then a final 2:1 select), and each side's select stands
in the last stage of the path nearer the arbiter on that side, so that
one record a side crosses the arbiter's edge. Each side's select is a
module of its own, because with only kept nets synthesis rebuilt 66 of
the 128 bits' final select from the records and left those side-select
cells without a load (run rc-5). With two records a side,
207 to 212 nets crossed the north band beside the arbiter against about
225 horizontal tracks, and the global router detoured clock nets of
merge path 2 around ``u_part2`` (runs rc-2 and rc-4). The arbiter's
region holds its registers and every other top-level gate of the merge
in their input cones; joined by their neighbours instead, 209 of those
gates went to the paths' last stages, and the reject grant crossed the
band four times (run top-route-6). The core scan enable runs from ``u_scan_core`` along the
south band through ``sg13g2_buf_16`` repeaters 480 um apart, each in a
region 40 um wide, with a tap buffer beside the ``scan_en`` pin of each
partition. The stage's own net drives only the first repeater, the north
band's copy and one ``sg13g2_buf_8`` (``scan_local``), behind which the stitching joins the top's own scan
flops. With those flops on the stage's net, the resizer hung the first
repeater three fanout buffers deep (1.29 ns), and flat timing missed by
0.022 ns into ``u_part3``'s scan enable tree (run top-route-8). ``test_mode`` has a tree of ``sg13g2_buf_8`` by location in
each band, because case analysis holds it constant in both modes and the
resizer therefore never buffers it.


9.7 Top pins
------------

Top pins are 0.84 um long and are placed by edge as listed below.

====== ============================================ ===== ======== ========== ====================================
Edge   Ports                                        Pins  Layer    Pitch (um) Position
====== ============================================ ===== ======== ========== ====================================
south  ``smp_``                                     23    Metal4   1.92       centred under the sample pins of
                                                                              ``u_part0``
north  ``rej_``, ``rec_``                           79    Metal4   1.92       centred midway between the output
                                                                              pins of ``u_part0`` and ``u_part3``
west   clocks, resets, ``reg_``, ``scan_``,         105   Metal3   0.84       ``clk_core`` first at y = 52.92 um,
       ``test_``                                                              half the south band, the rest
                                                                              87.36 um upward
====== ============================================ ===== ======== ========== ====================================

10. Clocking
============

10.1 Partition clock tree
-------------------------

``clk_core`` enters in the south pin row of zone 1. The macro columns
block Metal1 to Metal4, so the port drives two root buffers
(``sg13g2_buf_8``): one 40 um above the clock pin for zone 1, and one in
the south strip 40 um east of R for zone 2, which the clock reaches along
the strip. Every sink moves to the root of its zone, and the tree builder
grows a tree inside each zone and balances the two. Left with one root,
it placed buffers over the columns and joined the zones at mid-height,
which the router detoured through a strip, and the skew at global route
reached 2.25 ns (run part-route-8; 0.82 ns with the zone roots, most of it
between the SRAM clock pins and the registers). The trees are built on
Metal3 and Metal4 with the settings listed below.

=============== ===================================
Setting         Value
=============== ===================================
layers          Metal3, Metal4
root buffer     ``sg13g2_buf_8``
tree buffers    ``sg13g2_buf_8``
leaf buffers    ``sg13g2_buf_4``
sink clusters   8 sinks within 60 um
buffer distance 100 um
fanout          at most 8 on every clock net
=============== ===================================

The tree builder can leave a branch point unbuffered, so a net above
fanout 8 is split by position behind copies of its driver. The four SRAM
clock pins (``A_CLK``) are taken off the clock net while the tree is built.
Each is then joined to the nearest ungated leaf net with room for one more
sink. Left on the net, they would get a tree of their own, clocked well
ahead of the registers that feed and capture them.

The partition has 78 clock gates (``sg13g2_slgcp_1`` behind
``ase_clock_gate``, synthesis of run part-place-6), and each gated net gets
a subtree of its own. The test enable of every gate is ``test_mode``
(section 2.1), which is constant in functional timing. A gate drives its
own subtree, so its clock pin is reached about 1.35 ns before the
registers that drive its enable (0.945 ns against 2.296 ns in run
part-route-2). The enable paths of the gates therefore carry the worst
setup slack after the tree.

The tree is built and then repaired at the slow and fast corners together,
with the SDC read again so that port delays count from the mean clock
arrival at the port registers. The figures below use placement parasitics.

============== ======== ================ ========== =========== =========== ==========
Run            Corner   Latency (ns)     Skew (ns)  Setup WNS   Setup TNS   Hold WNS
                                                    (ns)        (ns)        (ns)
============== ======== ================ ========== =========== =========== ==========
part-cts-1     slow     1.89 to 2.50     0.61       -0.480      -323        +0.033
part-cts-1     fast     0.85 to 1.18     0.33       +0.757      0           +0.030
part-route-2   slow     1.886 to 2.436   0.550      -0.073      -0.075      +0.058
part-route-2   fast     0.838 to 1.135   0.297      +0.788      0           +0.029
part-route-4   slow     1.903 to 2.688   0.785      -0.174      -0.351      +0.062
part-route-4   fast     not reported     not rep.   +0.790      0           +0.030
============== ======== ================ ========== =========== =========== ==========

Run part-route-2 built the tree of ``sg13g2_buf_16`` at every level
(40,779 um2, a tenth of the cell area). Run part-route-4 uses the
buffers of the table above, about 20,000 um2. With extracted parasitics
after routing, run part-route-4 gives latencies of 1.983 to 3.135 ns and
a skew of 1.152 ns at the slow corner. Sign-off measures a skew of
0.535 ns over the port registers against its bar of 0.5 ns, and a clock
slew of 274 ps against 150 ps at the typical corner.

Run part-route-2 has 389 trunk nets and 589 leaf nets. Its worst setup
endpoint is the enable of ``u_decision/u_next_gate``. In run part-cts-1
most of the worst endpoints were scan-enable pins, among them the SCE pins
of the gates, where ``test_mode`` has since replaced ``scan_en``.

10.2 Top clock trees
--------------------

The clock trees of the top are built by the settings described here
(``flow/settings/ase_top/cts.tcl``, ``flow/scripts/top_cts.tcl``) and were
routed in runs top-route-6 to top-route-8. ``clk_core`` has a root ``sg13g2_buf_16`` in the west margin beside
the pin. The trunk runs along the south band to the middle of the strip
and then splits twice, so every partition tap lies the same wire length
and the same number of repeaters from the root. Trunk repeaters are
``sg13g2_buf_16`` at most 800 um apart, and clock nets use Metal3 to
Metal5. Each tap drives three ``sg13g2_buf_16`` branches: the partition's
``clk_core`` pin, the south band registers of its stretch, and the north
band registers of its stretch, which the branch reaches up the channel or
margin west of the partition. A stretch ends midway between two partition
clock pins. Register trees under the branches use ``sg13g2_buf_4`` and
``sg13g2_buf_8``, clusters of 8 sinks within 60 um and a fanout of at most
8. ``clk_reg`` has its own root in the west margin, with repeaters along
the south band to the middle of the register port.

The top's tree is balanced against the partitions' insertion delay at the
slow corner. A partition counts as the arrival at its clock pin plus the
mean of the least and greatest latency in its timing view. Each earlier
root gets ``sg13g2_buf_2`` delay cells (0.10 ns each at the slow corner) in
front of its first cell until it lies within 0.040 ns of the latest, in at
most 60 rounds. With the tree of run part-route-2 that mean is
(1.886 + 2.436) / 2 = 2.161 ns. Views written from the placed partition,
before its tree, have an ideal clock and a clock latency of zero, and a
balance on them leaves out these 2.161 ns. The top's tree must therefore
be balanced on views written from the routed partition
(``make views-final-part``).

The balance is only as good as the wire estimate it is made on. The kit
flow's layer values give Metal1 no capacitance and Metal5 0.086 fF/um,
and ``set_wire_rc -clock -layers`` without a corner takes the technology
LEF's 0.09 fF/um, against 0.14 to 0.21 fF/um in the extraction of the
routed top (run top-route-7). The top's tree and global route therefore
use layer values fitted to that extraction
(``flow/settings/ase_top/parasitics.tcl``, ``make layer-rc-top``), and
clock wires the mean over Metal3 to Metal5. The tree builder left 79
buffers more than 100 um from the middle of their loads, two of them
1,000 um away in the other band (run top-route-7), so each such buffer is
moved to the middle of its loads before legalization. Once balanced,
the tree's cells are held in place, because the legalization after
repair at global route spread one branch's delay cells along the
repeater row and put 1.5 ns between neighbouring branches (run
top-route-7).

As built in run release-2 (``make clock-report-top``), ``clk_core``
reaches the partitions' clock pins at 2.274 to 2.442 ns at the slow
corner and their sinks, from the views, at 3.988 to 4.722 ns; the top's
port registers lie at a mean of 4.363 ns with 0.135 ns of skew, and
``clk_reg``'s registers at 1.069 ns with 0.058 ns. In run rc-6 the same
report gives 2.222 to 2.343 ns at the clock pins, 3.805 to 4.590 ns at
the sinks, port registers at a mean of 4.215 ns with 0.163 ns of skew,
and ``clk_reg``'s registers at 1.096 ns with 0.078 ns. Sign-off reads in
run rc-6 a clock skew of 0.377 ns, a port skew of 0.168 ns and a clock
slew of 99 ps for the top, and 0.474 ns, 0.249 ns and 76 ps for the
partition.

10.3 Clock trunk layers
-----------------------

Clock trunks, which are the clock nets that drive a clock buffer,
inverter or gate, must run on Metal3 and above for at least 95% of their
length. Both levels give clock nets only those layers, and the project's
compliance report measures the share on the routed database of each
level. In the global route of run part-route-2 the route guides put
76.5% of the trunk length on Metal3 and Metal4, but guides include the
boxes at each pin. The routed wires of run part-route-4 put 93.3% of the
trunk length on Metal3 and Metal4 and 6.6% on Metal2, below the 95% that
the rule asks, with 199 of 398 trunk nets under the share, mostly in the
Metal2 stubs at the tree buffers. In run rc-6 the trunks run 95.7%
(partition) and 96.5% (top) of their length on Metal3 and above in all,
but 244 of 605 partition nets and 220 of 447 top nets each fall below
95%, mostly nets of a few um between a clock gate or delay cell and the
next buffer, whose pins are joined on Metal2 inside their routing cells
(``make compliance-part``, ``make compliance-top``; open, see
``signoff/pending``).

11. Power grid and IR drop
==========================

11.1 Partition grid
-------------------

The partition grid uses Metal1 rails, Metal5 straps and TopMetal1 straps,
with Metal2 to Metal4 only in via stacks and jogs. Its shapes are listed
below.

=========== ================================================ ========== =============================
Layer       Shape                                            Width (um) Pitch (um)
=========== ================================================ ========== =============================
Metal1      rail on every row boundary                       0.44       3.78
Metal4      jog from the via stack of a rail to a strap      0.29       20.16 along each rail
Metal5      strap in every gap between reserved tracks,      0.80       1.68
            outside the macros
Metal5      strap over a macro's Metal4 supply stripe        0.80       1.68
TopMetal1   vertical strap, VDD and VSS in turn, first at    2.20       18.90, 37.80 per net
            x = 9.45 um
=========== ================================================ ========== =============================

Rails lie every 3.78 um and reserved tracks every 1.68 um, both from the
die origin, so one rail in four lies directly under a reserved track and
cannot take a via to Metal5 there. No rail lies more than 0.84 um from the
middle of a gap between reserved tracks (section 12.2). Every rail
therefore reaches a strap of its own net through a via stack to Metal4
and a Metal4 jog of at most 0.84 um to a Via4. Each gap takes the net of
the rails that reach it, and the other gaps alternate between VDD and VSS.
Straps keep 0.96 um from a macro. Over a macro, Metal5 straps lie only
above its own Metal4 supply stripes and on the same net, so its supply
pins connect through Via4. Straps that reach neither a rail nor a
TopMetal1 strap, between macros standing close, are left out. The
TopMetal1 straps are the supply pins of the partition. The grid of run
part-place-6 gave the results below.

========================= ===============================
Item                      Result
========================= ===============================
rails                     498, all connected
rail jogs                 10,222, longest 0.84 um
Metal5 straps             1,683, and 469 unfed left out
TopMetal1 straps          70, with 15,482 vias to Metal5
macro supply pins         12, all connected
``check_power_grid``      clean on VDD and VSS
========================= ===============================

11.2 Top grid
-------------

The top grid feeds its own rails and the partitions' TopMetal1 pins from
TopMetal2 straps, which are the block's supply pins. Its shapes are listed
below.

=========== ================================================ ========== =============================
Layer       Shape                                            Width (um) Pitch (um)
=========== ================================================ ========== =============================
Metal1      rail in the rows of the bands and west margin    0.44       3.78
Metal5      stub under a TopMetal1 strap, in a rail gap      0.80
TopMetal1   VDD and VSS pair in the west margin and in       2.00       4.00 between the pair
            every channel, die edge to die edge
TopMetal1   VDD and VSS pair across each band, over the      2.00       30.24
            partitions, none over the north band from x =
            2990 to 3100 um
TopMetal2   full-length strap, VDD and VSS in turn, first    6.00       15.12
            at y = 7.56 um
=========== ================================================ ========== =============================

A rail reaches a stub through a via stack and a Metal4 jog as in the
partition. Stubs stand only under TopMetal1, so the other gaps stay free
for the top's Metal5 signals. The stacks and stubs under a pair take
about 4 of the 27 horizontal tracks of a gcell, and beside the merge
arbiter, where up to 215 nets cross the north band, global route
overflowed in exactly those gcells (run rc-4). The north band therefore
has no pair between x = 2990 and 3100 um, and its rails there reach the
pairs on either side, at most 76 um off. A 9.60 um channel holds its TopMetal1 pair,
6.00 um across, with 1.80 um to each partition. TopMetal2 crosses the
partitions' TopMetal1 pins with TopVia2 cuts every 1.96 um along the
crossing. The planned height of 997.92 um takes 66 TopMetal2 straps, 33
for each net. Run top-place-1 connected 15 of 15 rails and 260 of 260
partition supply pin shapes, on the views of run part-place-3.

11.3 IR-drop budget
-------------------

A cell in a partition sees the top's drop to the partition pins plus the
partition's own drop, so the static IR-drop limit of 3% per rail is
shared between the levels as listed below. Each level is judged at the
typical corner, whose supply is 1.20 V.

============ ======= =========== ================================================
Level        Share   At 1.20 V   Measured from
============ ======= =========== ================================================
``ase_part`` 2.0%    24 mV       its TopMetal1 supply pins
``ase_top``  1.0%    12 mV       its TopMetal2 supply pins, to its own rails and
                                 the partitions' TopMetal1 pins
total        3.0%    36 mV
============ ======= =========== ================================================

The partition takes the larger share because its current passes through
0.44 um rails, short jogs and 0.80 um straps, while the top carries it on
TopMetal1 and 6.00 um TopMetal2 straps. The sign-off's static analysis of
the routed partition found 0.082% in run rc-4, with ideal supplies
at its TopMetal1 pins, and the top 0.253% with ideal supplies at its
TopMetal2 pins, both within their shares.

12. Routing and manufacturability rules
=======================================

12.1 Layers and tracks
----------------------

The layers of each level are listed below.

============ ==================== ================== ===================================
Level        Signals              Clock nets         Grid
============ ==================== ================== ===================================
``ase_part`` Metal1 to Metal4     Metal3, Metal4     Metal5, TopMetal1
``ase_top``  Metal1 to Metal5     Metal3 to Metal5   TopMetal1, TopMetal2, Metal5 stubs
============ ==================== ================== ===================================

Metal1 holds the rails and the pins of the cells, and carries signals
only where rows leave it free. Tracks start at the die origin of each
level. Vertical layers (Metal2, Metal4) have tracks at the 0.48 um site
width and horizontal layers (Metal1, Metal3, Metal5) at 0.42 um, so every
cell pin falls on a track. The global router holds back the share of
capacity listed below.

=========== ================== ===========
Layer       ``ase_part``       ``ase_top``
=========== ================== ===========
Metal1      100% in the zones  50%
Metal2      50%                50%
Metal3      5%                 0%
Metal4      15%                5%
Metal5      not used           0%
=========== ================== ===========

Metal2 is held back most because the detailed router is slowest where
Metal2 is crowded. In the partition Metal3 is the only horizontal signal
layer over the zones, and Metal1 routes only in the wall channel and the
strips, where no rows, rails or cells take its tracks, as a second
horizontal layer for the nets between the zones (run part-place-8). With
Metal3 held back by 10% or 15% the nets buffered into the strips
overflowed at the corners of B (run part-route-7). At the top the
horizontal tracks lie only in the bands, on Metal1, Metal3 and the free
Metal5 tracks, and the reserved tracks are obstructed as wires, so Metal5
needs no holding back (run top-route-5). The clock trunks are routed
from guides moved off Metal1 and Metal2 (section 12.6). Detailed routing
starts only when global routing leaves no overflow and the worst slacks
on global-route parasitics are at least -0.25 ns for setup and -0.05 ns
for hold in the partition, and -0.30 ns and -0.02 ns at the top.

The global route of run part-route-2 left no overflow, with 55.35% of
Metal2, 42.13% of Metal3 and 30.50% of Metal4 used. Before repair its
worst setup slack on global-route parasitics was -3.577 ns at the slow
corner. The run has no detailed route.

12.2 Reserved Metal5 tracks
---------------------------

Every fourth Metal5 track, counted from the die origin, is reserved across
the whole outline for the chip's nets passing along the strip. No block
shape may lie on such a track, power grid included. A track counts as free
when no block shape on Metal5 lies within the minimum spacing of a
minimum-width wire centred on it. The geometry is derived below.

==================================== ==============================
Item                                 Value (um)
==================================== ==============================
Metal5 track pitch                   0.42
reserved pitch, one track in four    4 x 0.42 = 1.68
minimum wire width on the track      0.20
minimum spacing on each side         0.21
keep-out of each track               0.20 + 2 x 0.21 = 0.62
free width between keep-outs         1.68 - 0.62 = 1.06
partition strap in each gap          0.80, 0.13 clear of each keep-out
==================================== ==============================

Each level puts a Metal5 obstruction of the keep-out width on each of its
reserved tracks, 559 in the partition and 595 at the top, so the router
cannot use them, and the grid scripts place Metal5 only in the gaps. Because partition origins lie on
the 15.12 um grid, the reserved tracks of a partition are those of the
top. The partition abstract blocks Metal5 between the keep-outs, where the
partition straps lie, and the top blocks the reserved tracks. No top
Metal5 shape therefore crosses a partition, and the top's Metal5 signals
use the three free tracks in four in the bands, the margin and the
channels. The compliance report must find no block shape on a reserved
track at either level. Run top-place-1 blocked 595 of 595 reserved tracks,
and no routed database has been measured yet.

12.3 Padding
------------

Scan flip-flops, clock gates and every master with four or more signal or
clock inputs get one site (0.48 um) of padding on each side. The masters
are found in the loaded libraries, so a new cell in the netlist is
covered without a list. Padding is set before every placement and
legalization step, which are global and detailed placement, legalization
after the clock tree, and repair at global route. The cost is derived below
from the synthesis of run part-place-6.

=============================== ====================================
Item                            Value
=============================== ====================================
flip-flops, all scan            2,976
clock gates                     78
other cells of 4 or more inputs 875
padded cells                    3,929
area added per cell             2 x 0.48 x 3.78 = 3.63 um2
area added                      14,258 um2, 1.8% of the row area
=============================== ====================================

With padding the cells take about 53.9% of the rows at the start.

12.4 Metal5 density and fill
----------------------------

The kit's Metal5 fill squares are 1.00 um wide and keep 0.42 um from
Metal5. Beside a wire on a reserved track only 1.68 - 2 x (0.10 + 0.42) =
0.64 um is left, so no fill fits between reserved tracks, and Metal5
density comes from the grid and the signals alone. In the partition a
strap covers 0.80 / 1.68 = 47.6% of the area wherever it runs, and less
over the macros. The compliance report gives Metal5 density in windows of
200 um stepped by 100 um at both levels. It is reported for integration
and is not a sign-off bar of this block. Filler cells
(``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``) fill the rows after routing.
The flow inserts no metal fill on any layer. The kit's DRC deck passed on
the routed partition of run part-route-4, where the sign-off reports that
density was not checked.

12.5 Antennas
-------------

Antenna violations are repaired with ``sg13g2_antennanp`` diodes, in up to
5 iterations with a 10% margin on the ratio after global routing, and in
up to 3 rounds of repair and detailed routing after it. The partition
abstract carries no antenna values, so at the top every net that crosses
a partition edge gets a diode beside its top-level driver or gate. In run
part-route-2 the repair at global route found 70 violations and inserted
2 jumpers and 89 diodes until none was left. The placement check after
the repair rejected one diode (``ANTENNA_89``) on the blocked-layers test
(DPL-0010).

12.6 Rule compliance
--------------------

The manufacturability rules are measured by the compliance report at
both levels, on the routed databases of runs part-route-8 and
top-route-6. Their state is listed below.

=============================== =============== ================================== ===============================
Rule                            Limit           ``ase_part``                       ``ase_top``
=============================== =============== ================================== ===============================
clock trunk on Metal3 and above 95% of length   95.1% in all, 247 of 604 trunk     96.9% in all, 150 of 359 trunk
                                                nets under the share               nets under the share
padding                         one site each   4,056 of 4,056 padded cells clear  1,641 of 1,641 padded cells
                                side                                               clear
reserved-track occupancy        0               0 shapes on a track in 55,434      0 shapes on a track in 17,646
Metal5 density                  reported        36.4%, windows 33.1% to 37.3%      0.9% of the top's own shapes,
                                                                                   partitions reported apart
=============================== =============== ================================== ===============================

The trunks are routed from guides moved off Metal1 and Metal2 outside
their pin cells. The nets under the share are mostly a few um long,
between a clock gate or delay cell and the next buffer, and the router
joins their pins on Metal2 inside one routing cell.
