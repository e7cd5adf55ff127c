=====================================
Anconara-ASE interface
=====================================

This document gives what is seen at the ports and registers of
``ase_top`` and of each partition ``ase_part``. The function behind them is
given in the Anconara-ASE specification, whose section numbers are cited
below. Every output port is registered. Setup and hold
budgets of every port are given in section 8 of the specification.

1. Ports
========

1.1 Top ports
-------------

The top's ports are grouped by interface. Edges refer to the 5:1 strip,
with the converter bank to the south and the bias controller and host link
to the north.

=============== === ===== ===== ============ ============================================
Port            Dir Width Edge  Clock        Function
=============== === ===== ===== ============ ============================================
``clk_core``    in  1     west               core clock, 133.12 MHz
``clk_reg``     in  1     west               register port clock, 50 MHz
``rst_core_n``  in  1     west  async        core reset, active low
``rst_reg_n``   in  1     west  async        register port reset, active low
``smp_valid``   in  1     south ``clk_core`` a sample is on ``smp_slot`` and ``smp_data``
``smp_slot``    in  10    south ``clk_core`` converter slot, 0 to 519 in use
``smp_data``    in  12    south ``clk_core`` unsigned sample code
``rej_valid``   out 1     north ``clk_core`` a reject request is offered
``rej_channel`` out 9     north ``clk_core`` channel, ``{local[6:0], p[1:0]}``
``rej_action``  out 2     north ``clk_core`` action code (section 3.1)
``rej_ready``   in  1     north ``clk_core`` the bias controller takes the request
``rec_valid``   out 1     north ``clk_core`` a record is offered
``rec_data``    out 64    north ``clk_core`` record (section 3.2)
``rec_ready``   in  1     north ``clk_core`` the host link takes the record
``reg_req``     in  1     west  ``clk_reg``  request of the four-phase handshake
``reg_write``   in  1     west  ``clk_reg``  1 for a write
``reg_addr``    in  16    west  ``clk_reg``  register address (section 5.1)
``reg_wdata``   in  32    west  ``clk_reg``  write data
``reg_ack``     out 1     west  ``clk_reg``  acknowledge
``reg_rdata``   out 32    west  ``clk_reg``  read data, valid while ``reg_ack`` is 1
``scan_en``     in  1     west  tester       shift enable, effective one clock later
``test_mode``   in  1     west  tester       test mode, bypasses the reset synchronizers and opens the clock gates
``scan_in``     in  8     west  tester       chain inputs (chain 7 in ``clk_reg``)
``scan_out``    out 8     west  tester       chain outputs
=============== === ===== ===== ============ ============================================

A transfer on ``rej_`` or ``rec_`` takes place in a ``clk_core`` cycle in which
both valid and ready are 1. Valid, once raised, stays with its data until
the transfer, except that clearing decision-enable withdraws an offered
request or record. While ``rej_valid`` or ``rec_valid`` is 0, the data ports of
that output hold the value of the last transfer offered (0 after
``rst_core_n``). ``smp_valid`` has no ready, and the sample pipeline never
stalls.

1.2 Partition ports
-------------------

Each partition has the ports below. Every one enters or leaves on the
south edge except ``rej_`` and ``rec_``, which use the north edge.

=========================== ====== ===== ============================================================
Port                        Dir    Width Function
=========================== ====== ===== ============================================================
``clk_core``                in     1     core clock
``rst_core_n``              in     1     synchronized core reset from the top, active low,
                                         registered once more for each unit, which
                                         take ``cfg_`` beats and samples from the second
                                         cycle in which it is high
``smp_valid``               in     1     a sample for this partition
``smp_index``               in     8     local channel 0 to 127, or calibration index 128 or 129
``smp_data``                in     12    sample code
``cfg_valid``               in     1     a configuration beat for this partition is on
                                         ``cfg_data``, raised only for the addressed
                                         partition
``cfg_data``                in     16    configuration beat (section 2.2)
``cfg_rvalid``              out    1     an answer beat from this partition
``cfg_rdata``               out    16    answer beat, 0 while ``cfg_rvalid`` is 0
``rej_valid``               out    1     a reject request is offered
``rej_channel``             out    7     local channel
``rej_action``              out    2     action code
``rej_ready``               in     1     the merge takes the request
``rec_valid``               out    1     a record beat is offered
``rec_data``                out    16    record beat, four a record, low beat first
``rec_ready``               in     1     the merge takes the beat
``scan_en``, ``test_mode``  in     1     as at the top
``scan_in``, ``scan_out``   in/out 4     chain ends
=========================== ====== ===== ============================================================

2. Access protocols
===================

2.1 Register port
-----------------

The register port is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` with ``reg_rdata`` valid, the host drops ``reg_req``, and the
block drops ``reg_ack``. The address and data are held in registers of the
register port domain without reset. The request crosses to ``clk_core``
through a synchronizer, the core copies the held registers and executes
the access, and its acknowledge crosses back through a synchronizer. The
read data is held stable in the core while the acknowledge is high.
``reg_rdata`` is 0 for writes.

2.2 Partition configuration bus
-------------------------------

The top reaches the partitions over one ``cfg_`` bus with a register stage
at each partition. ``cfg_data`` is broadcast, and the top raises only the
addressed partition's ``cfg_valid``, so a partition ignores bits 14:13 of
the address beat. An access is an address beat followed, for a write, by
two data beats (low half first). Only the addressed partition answers, with two beats on ``cfg_rvalid``/``cfg_rdata`` (read data,
or zeros for a write), and the band ORs the answers. One access is
outstanding at a time, and a partition may delay its answer as long as
it needs.

========== ==================================================
Beat bits  Address beat
========== ==================================================
15         write
14:13      partition
12         zero
11:0       partition register address
========== ==================================================

3. Output transfers
===================

3.1 Reject requests
-------------------

The action codes are listed below.

======== =========================================
Code     Action
======== =========================================
0        eject (the molecule is off target)
1        unblock (one event longer than the dwell limit)
2, 3     reserved, never sent
======== =========================================

Each partition queues up to 4 requests and hands the oldest on to its
path in the merge. When a request arrives at a full queue, the oldest
queued request is dropped and counted in ``REJECTS_DROPPED``. The offer on
a partition's ``rej_`` port is the head of its queue, so it changes when
the head is dropped and may change while ``rej_ready`` is 0. The top's
pins keep the rule of section 1.1.

A path holds at most one request. It takes the next request from its
partition only after the previous one has entered the pin register, and
only if the cycle two cycles earlier was not stalled. A cycle is stalled
when ``rej_valid`` is 1 and ``rej_ready`` is 0 in it. If the first stalled
cycle is cycle ``s``, a partition can therefore hand on a request in cycle
``s + 1`` at the latest, and from then on its requests wait in its own
queue until the stall ends. When ``rej_ready`` rises, the waiting requests
leave in this order: the one offered at the pins, then at most one of each
partition that had been handed on by cycle ``s + 1`` (in the order of
section 3.3), then the queued ones. A request that is first offered after a
stall was thus either in the merge by cycle ``s + 1`` or one of its
partition's four newest, and every older one has been dropped and counted.

3.2 Records
-----------

A record is 64 bits. The partition sends it as four 16-bit beats, low
beat first, with bits 56 to 55 at zero; the merge inserts the partition
number there.

========== ========== =================================================
Bits       Field      Meaning
========== ========== =================================================
63:55      channel    ``{local[6:0], p[1:0]}``
54         eject      an eject request was made for this event
53:47      count      event count sent with the event
46:35      score      ``score'`` (before an eject clears it)
34:27      delta      classifier output
26:19      mean       feature
18:11      dev        feature
10:3       dwell      feature (``dwell8``)
2          image      weight image used
1:0        zero
========== ========== =================================================

Each partition queues up to 2 records. A record that meets a full queue
is dropped and counted in ``RECORDS_DROPPED``. The sample pipeline never
stalls.

3.3 Arbitration
---------------

Each output has its own arbiter over the four partitions, and the order
rotates. After a grant to partition ``g`` the partitions rank ``g + 1``,
``g + 2``, ``g + 3`` and ``g`` (modulo 4), so ``g`` ranks last. After
``rst_core_n`` both arbiters stand as after a grant to partition 0, so the
first ranking is 1, 2, 3, 0. While decision-enable is clear the merge takes
and discards whatever the partitions send, and neither arbiter changes its
last grant, so the ranking after the bit is set again follows the last
grant made before it was cleared.

The reject arbiter grants in every cycle in which the pin register is
free (``rej_valid`` is 0 or ``rej_ready`` is 1). It loads the request of the
highest-ranked partition whose path offers one in that cycle, and the
request is on the pins in the next cycle.

The record arbiter chooses one cycle ahead. Its choice is held in a
selection register, which is loaded in every cycle in which it is empty
or its record enters the pin register. It is loaded with the
highest-ranked partition whose assembled record waits in that cycle, the
record entering the pin register not counted, and that partition becomes
the last grant. A selected record enters the pin register in the first
cycle in which the pin register is free, and is on the pins in the next
cycle. A record that arrives while another is selected therefore waits
for the choice after it. When every partition keeps a record waiting,
consecutive records on the pins come from partitions ``p``, ``p + 1``,
``p + 2``, ``p + 3`` in turn.

A ranking can only be seen when two partitions offer in the same cycle.
The partitions are identical and their merge paths have equal latency,
and a sample on ``smp_`` in cycle ``t`` reaches partition ``p`` in cycle
``t + 2 + p``. Samples sent to partitions ``a`` and ``b`` in cycles ``t_a`` and
``t_b`` with ``t_a + a = t_b + b``, to channels with the same history, give
their requests and records in the same cycle.

3.4 Decision enable
-------------------

A write of ``CONTROL`` (top address 0x0001) reaches the merge first and then
each partition in turn. Let ``F`` be the first ``clk_core`` cycle in which the
merge obeys the new value. After a clear, ``rej_valid`` and ``rec_valid`` are
0 from ``F`` on, even when an offer was not taken in ``F - 1``, so ``F`` is
seen at the pins as the withdrawal of a stalled offer. After a set, no
request or record is on the pins before ``F``. Partition ``p``'s own
``CONTROL`` bit holds the new value from cycle ``F + K(p)``, as listed below.
``reg_ack`` rises only after the fourth partition has answered.

========= =========
Partition ``K(p)``
========= =========
0         5
1         18
2         33
3         50
========= =========

A step finishes in the cycle ``R`` in which it hands its result to the
decision. With decisions on and the reject path empty, its eject request
is on the pins in cycle ``R + 5``. A result with ``R >= F + K(p)`` is discarded
by the partition after a clear: it makes no request, record or score
write, and ``EJECTS`` does not count it. A result with ``R < F + K(p)`` is
counted in ``EJECTS`` and passed to the merge, which discards its request
and record because it stopped in ``F``. No step starts while the bit is
clear, and an event closed in that time is discarded without a count
(specification section 5.6).

4. Access execution
===================

The top executes one register access at a time, in the order the host
issues them. The longest access is a weight write (two ``cfg_`` writes to
each of four partitions, each waiting for at most one event step), which
is bounded by 2,400 ``clk_core`` cycles.

* A weight half at ``0x1000`` to ``0x11FF``: the low half is held in the top.
  The high half commits the word to the four partitions in turn, partition
  0 first, as addressed ``cfg_`` writes (low half, then high half). Each
  partition answers its high half only after W has been written, and
  ``reg_ack`` rises after the fourth answer, so no word is outstanding in
  any partition when the next access starts. A write to the image in use
  while decision-enable is set is refused and counted in
  ``WEIGHTS_REFUSED``. A refused write has no effect, and the low half
  already held is kept.
* ``CONTROL``: written to the four partitions in turn as addressed writes
  of their ``CONTROL`` register, and acknowledged after the fourth answer.
* ``IMAGE``: each partition applies the new image at its next step boundary,
  or at once when idle, and answers only then. ``reg_ack`` rises after all
  four have answered.
* A channel's calibration at ``0x2000 + c``: an access to partition ``c[1:0]``,
  local channel ``c[8:2]``.
* A partition's own registers at ``0x4000 + 0x1000 * p``: passed through. A
  write to the partition's weight space is ignored and not counted in
  ``WEIGHTS_REFUSED``, and reads of it return the partition's W.

5. Registers
============

5.1 Top registers
-----------------

Addresses are register indices on ``reg_addr``. Unlisted addresses read 0
and ignore writes.

=============== ================== ====== ===========================================================
Address         Name               Access Fields
=============== ================== ====== ===========================================================
0x0000          ID                 R      0x41534531
0x0001          CONTROL            RW     [0] decision_enable (0 after ``rst_core_n``)
0x0002          STATUS             R/W1C  [0] core_reset_seen (write 1 to clear), [1] ready,
                                          [2] image in use
0x0003          IMAGE              RW     [0] image used by every partition (0 after reset)
0x0004          SAMPLES_DROPPED    R      [15:0] samples dropped before the top was ready (``STATUS``
                                          bit 1)
0x0005          SLOTS_OUT_OF_RANGE R      [15:0] slots 520 to 1023
0x0006          WEIGHTS_REFUSED    R      [15:0] weight writes refused
0x1000-0x11FF   WEIGHT             W      ``0x1000 + 256 * image + 2 * word + half``, 32 bits a half,
                                          reads return 0
0x2000-0x21FF   CAL                RW     channel ``c`` at ``0x2000 + c``: [11:0] offset, [25:16] gain
0x4000-0x7FFF   PART               RW     partition ``p`` register ``a`` at ``0x4000 + 0x1000 * p + a``
=============== ================== ====== ===========================================================

Counters are 16 bits, saturate, and clear only on reset.
``core_reset_seen`` is cleared by ``rst_reg_n`` and set by every core reset
seen while the register port domain is out of reset.

5.2 Partition registers
-----------------------

Partition register addresses are 12 bits.

=============== ================= ====== ===========================================================
Address         Name              Access Fields (reset value)
=============== ================= ====== ===========================================================
0x000           STATUS            R      [0] clear done, [1] image in use, [2] swap pending,
                                         [7:4] MAC_LANES (8 or 4)
0x001           IMAGE             RW     [0] requested image (0); answered once applied
0x002           DETECT            RW     [7:0] threshold (16), [15:8] open_level (127, signed),
                                         [31:16] var_floor (64)
0x003           ESTIMATOR         RW     [3:0] med_step (1), [7:4] mad_step (1), [27:16] mad_floor (16)
0x004           DECISION          RW     [7:0] dwell_limit (0), [14:8] min_events (4),
                                         [27:16] eject_threshold (-256, signed)
0x005           REFERENCE         RW     [11:0] ref_target (2048)
0x006           CONTROL           RW     [0] decision_enable (0)
0x010           SAMPLES           R      samples accepted
0x011           SAMPLES_DROPPED   R      samples dropped (clear or overrun)
0x012           EVENTS            R      events entered into the queue
0x013           EVENTS_DROPPED    R      events dropped at a full queue
0x014           EJECTS            R      eject requests made
0x015           UNBLOCKS          R      unblock requests made
0x016           REJECTS_DROPPED   R      reject requests dropped (oldest)
0x017           RECORDS_DROPPED   R      records dropped
0x018           OPEN_EVENTS       R      open-pore events
0x100-0x17F     CAL               RW     local channel ``c``: [11:0] offset, [25:16] gain
0x800-0x9FF     WEIGHT            RW     ``0x800 + 256 * half + 128 * image + word``
=============== ================= ====== ===========================================================

A write to the low half of a weight word is held, and a write to the high
half commits ``{high, held low}`` to W. Reads return the addressed half of
the stored word.

6. Contention and ordering
==========================

Where two requests meet on one resource, the outcome is fixed as follows.

======================================= ==============================================================
Case                                    Outcome
======================================= ==============================================================
host calibration against a sample's     the host access is held from the front end's read of B to its
read-modify-write of B                  write-back, so a sample sees the old or the new calibration
                                        whole and the reseed is never overwritten
host calibration against a score write  disjoint fields by bit mask, order free
a write of ``DETECT``, ``ESTIMATOR``,   a sample or step in progress may use the old or the new value
``DECISION`` or ``REFERENCE`` against   of each field, and samples that reach the pins and steps that
samples or steps in flight              start after ``reg_ack`` use the new values
front end against a score write on B    disjoint fields (the count is written by both only for one
                                        event of one channel, kept apart by the 2,048-cycle rule)
clear after ``rst_core_n`` against host register requests wait until every partition has cleared
loader writes against event steps on W  a W access waits for the end of the running step and runs
                                        before the next step starts
image swap against a step in progress   applied at the step's end; the running step finishes on the
                                        old image
weight write to the image in use        refused while decision-enable is set
weight word against busy partitions     written to partitions 0 to 3 in turn, each answering after
                                        its SRAM write; ``reg_ack`` follows the fourth answer
unblock or open-pore event against a    cannot meet: an older event of the channel has left the
queued event of the same channel        queue (specification section 5.5)
decision-enable cleared against a       the step finishes and its request, record and score write
running step or queued events           are discarded; the queue is emptied
``rst_core_n`` against a transfer on    the top's registers take the reset on one edge and the
``rej_`` or ``rec_``                    partitions' on the next, so valid at the pins falls with the
                                        data whole; the request or record is lost, and so is
                                        anything a partition hands on in the cycle between
``rst_core_n`` against a W write        the SRAM controls reset synchronously, so the word is written
                                        whole or not at all; the host repeats the access
back-pressure on ``rej_``               each partition's queue keeps its 4 newest requests; at most
                                        one older one of each partition, handed on by the cycle after
                                        the first stalled cycle, waits in the merge and one at the
                                        pins, and these leave first (section 3.1)
requests or records of several          rotating order after the last grant, partition 0 as the last
partitions in one cycle                 grant after ``rst_core_n`` (section 3.3)
back-pressure on ``rec_``               records wait in the merge, then in the partition (2), then
                                        new ones are dropped
out-of-range slots                      dropped and counted, never decoded
======================================= ==============================================================

7. Test mode
============

With ``test_mode`` at 1 and ``scan_en`` at 0 the block runs on ``clk_core`` and
``clk_reg`` with every clock gate open, and with the reset synchronizers
bypassed, so ``rst_core_n`` and ``rst_reg_n`` act on the top's registers at
once and on the partitions' registers one ``clk_core`` cycle later, through
the partitions' unit reset stages, which are not bypassed. Every register behind a clock
gate then loads its input on every edge of its clock, and functional
results are not kept. In particular the partition settings (``DETECT`` to
``CONTROL``) reload on every edge from the partition's access data
register and do not keep written values, and output data ports change
while valid is 0. What the pins show in test mode is listed below.

=============================== ====================================================================
Item                            Behaviour in test mode
=============================== ====================================================================
register port                   reads complete and return ``ID`` and the counters as below
event counters (top 0x0004 to   every counter advances by one on every ``clk_core`` edge and wraps
0x0006, partition 0x010 to      from 0xFFFF to 0 instead of saturating, whether its event occurs
0x018)                          or not; two reads of one counter differ by the number of
                                ``clk_core`` cycles between their executions in the core
                                (modulo 65,536), so two reads in a row never return the same value
``rst_core_n`` low              ``rej_valid`` and ``rec_valid`` are 0 from the first ``clk_core`` edge
                                with the pin low, and every counter restarts from 0 when it ends
=============================== ====================================================================

Leaving test mode needs ``rst_core_n`` and ``rst_reg_n``, because settings,
queues and data registers hold arbitrary values.
