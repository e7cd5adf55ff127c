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
synchronized ``rst_core_n`` is sent to the partitions. The internal reset
follows the pin by two or three clock cycles in both directions. In
``test_mode`` the synchronizers are bypassed so that the tester controls
reset directly. Registers that drive SRAM controls and output ports also
reset synchronously, and the SRAM wrapper holds ``A_MEN`` low while
``scan_en`` is 1.

A reset of one domain alone leaves the other running. The outcome is
given below.

================ ================================================================
Reset            Effect
================ ================================================================
``rst_core_n``   All core logic returns to its reset state. ``rej_valid`` and
                 ``rec_valid`` are low, ``reg_ack`` is held low and samples are
                 dropped. When it ends, every partition clears A, B and R
                 (256 cycles). Until all four have cleared, samples are dropped
                 and counted in ``SAMPLES_DROPPED`` and register requests wait.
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

The minimum reset lengths follow from the synchronizers, the clear and
the longest core access.

============== ============================== ==========================================
Reset          Minimum assertion              Derivation
============== ============================== ==========================================
``rst_core_n`` 4 ``clk_core`` cycles          a low level that the first synchronizer
                                              stage may miss once, then at least two
                                              edges of internal reset for the
                                              synchronous-reset registers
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
  one is dropped and counted in ``SAMPLES_DROPPED`` of that partition.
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
``DECISION.dwell_limit`` is between 1 and 254 and ``dwell`` after the
sample equals ``dwell_limit + 1``, one unblock request is made for the
channel while the event is still open. The front end sends it straight
to the partition's reject queue, without the feature queue or the
classifier, so a pore blocked at a constant current is released even
though its event never closes. The 8-bit dwell field reaches 255, one
more than the largest limit. A limit of 0 or 255 makes no request. The
unblock also ends the molecule (section 5.5).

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
and by an image swap when the partition applies it. A step whose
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
clears finishes, and its request and record are discarded. Decisions and
recurrent state therefore rest only on steps run with the enabled image.

6. Top level
============

The ports, the register and configuration protocols, the output formats,
the register maps and the outcome of contending requests are given in the
interface document (``doc/interface.rst``).

6.1 Slot distributor
--------------------

The samples are registered at the south pins. Slots 520 and above are
dropped and counted. The sample then travels along the south band with
one register stage at each partition, and the partition whose number
matches ``s[1:0]`` sees ``smp_valid``. Until every partition has finished its
clear after ``rst_core_n``, samples are dropped and counted in
``SAMPLES_DROPPED``.

6.2 Merge
---------

The merge collects each partition's requests and records in the north
band through three register stages, assembles the record beats, and
arbitrates each output round-robin over the four partitions. Both outputs
are registered at the north pins. While decision-enable is clear, the
merge accepts and discards everything the partitions send, so no request
or record leaves.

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
core period (7.512 ns) with the clock latency ignored. Paths between
``clk_reg`` and ``clk_core`` are bounded in the same way in both directions,
not cut. The core copies the held address and data at least one core
period after the request synchronizer's first stage can see the request,
so the bound keeps the bus settled before the copy. The read data is held
while the acknowledge is high and obeys the same bound. No hold check
applies to these paths, because no common clock edge defines one.
