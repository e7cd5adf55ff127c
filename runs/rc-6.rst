====================================================================
rc-6: the record mux's side selects as modules, and the parity sweep
====================================================================

Run rc-6 builds both levels at commit 84fba73 in a copy of run rc-5's
build folder, 8 threads for every flow stage, and signs both off with
``signoff`` 1.6d. Two changes lead to it. Each side's record select of
the merge is an ``ase_record_select`` instance, and the long bench run
ends with an unblock sweep by channel parity.

Side selects
============

In run rc-5 the record mux's side selects were kept nets in
``ase_merge``. Synthesis rebuilt 66 of the 128 bits' final select from
the records, so 66 side-select cells drove nothing and for those bits
both records of a side still crossed the arbiter's edge. Flat timing
listed them as unloaded drivers::

  func   slow        0.102      0.000      0.036      0.000            0        66

With each side's select a module of its own, which synthesis maps apart,
every side-select output has its one load except the two bits that
``rec_select`` replaces, which synthesis removes. The floorplan puts
each instance's 187 cells in the last stage of the path nearer the
arbiter.

================================= ============ ============
Top                               Run rc-5     Run rc-6
================================= ============ ============
Synthesized cells                 3,629        3,758
Unloaded drivers (flat timing)    66           0
Floorplan utilization, own region 51.8%        51.9%
Global route, extra iterations    7            7
Clock trunk nets                  479          447
Trunk nets below 95%              259          220
Trunk length on Metal3 and up     95.9%        96.5%
Flow final setup, slow (ns)       +0.371       +0.338
================================= ============ ============

The RTL list of both levels holds every file in ``rtl/``, so the new file
made the partition run again from synthesis. Its timing views and DEF
came out byte-identical to run rc-5's.

Parity sweep
============

Run rc-5's partition sign-off left one mutant alive::

  survivor 1 (all): rtl/ase_classifier.sv:525:
  u_front_end.u_feature.unblock_channel[1] stuck at 0 in
  'unblock_channel == 7'(c)', in the logic of u_classifier.started

The fault sits in one channel's fresh-bit comparator, which the report
does not name. The long run now ends with partition 0 classifying all
128 local channels, unblocking the channels of odd parity, classifying
all again, then the same for even parity. Channel numbers one bit apart
have opposite parity, so a fresh bit that misses its own unblock, or
takes the unblock of a channel one bit away, shows in the count of the
next record. Hand-made copies of the fault on channels 0, 1, 2, 3, 10,
64, 125 and 127, and six faults on other bits, each failed the new run,
and each but bit 1 stuck at 1 on channel 0 passed the old long run.
The long run takes 783,922 cycles instead of 647,017.

Sign-off
========

``ase_part``: SIGNOFF PASS, 29 checks passed (not applicable: frozen,
rebuilt, levels, faults, record). Its timing, power and IR figures are
run rc-5's. Mutants: 30 of 30 caught in the main draw (29 in run rc-5)
and 16 of 20 control mutants, whose survivors 92, 94, 106 and 109 are as
in run rc-5. The 12 bench runs took 56 s in sign-off (49 s in run rc-5).

``ase_top`` (after the partition's run in the same folder): SIGNOFF
OPEN, 29 checks passed, the constrained check open on its ``tool:`` row
as in run rc-5. Survivors of its mutants are 2, 9, 10 and 11 and control
survivor 102, as in run rc-5.

================================= ============ ============
``ase_top``                       Run rc-5     Run rc-6
================================= ============ ============
Setup, slow (ns)                  +0.274       +0.350
Hold, fast (ns)                   +0.051       +0.054
Clock skew (ns)                   0.516        0.377
Port skew (ns)                    0.141        0.168
Clock slew (ps)                   95           99
IR drop                           0.253%       0.235%
Power (mW)                        56.14        55.98
Mutants, all and control          26/30, 19/20 26/30, 19/20
================================= ============ ============

Own checks and measures
=======================

The project's own checks ran on the final databases of run rc-6.

================================= ============================================================
Check                             Result
================================= ============================================================
``make sim-x``                    pass
``make scan-sim-part``            pass, 4 chains of 744, every bit matched
``make scan-sim-top``             pass, 8 chains, and chain 7 shifted and captured on
                                  ``clk_reg`` alone
``make flat-sta``                 pass; functional slow +0.102 ns, fast +2.388 ns; shift
                                  slow +1.467 ns, fast +5.342 ns; hold +0.033 ns; no
                                  unloaded driver
``make compliance-part``          padding and reserved tracks pass; trunks 95.7% in all, 244
                                  of 605 nets below 95% (fail, pending)
``make compliance-top``           padding and reserved tracks pass; trunks 96.5% in all, 220
                                  of 447 nets below 95% (fail, pending)
``make grid-check-top``           pass
``make scan-enable-check``        pass
``make handoff``                  pass
``make utilization-top``          51.9% at the floorplan (placed 56.4%, final 64.9%)
``make clock-report-top``         pass; port registers 4.215 ns mean, 0.163 ns skew (slow)
``make power``                    137.00 mW at the typical corner (top 12.20 mW, 10.19 in
                                  run rc-5)
================================= ============================================================

The top's own power rose by 2 mW, since both side selects now switch
with their records. ``signoff run --release`` was not run, because the
rows of ``signoff/pending`` remain.
