=====================================================
mutants-part-1: the control mutants that survive rc-6
=====================================================

Run rc-6's sign-off left four control mutants of the partition and one
of the top alive. Each was applied by hand to a copy of the RTL of
commit 84fba73, in all four partitions, and ``make sim`` was run on each
copy. All 12 runs passed on every copy, and a probe build that flags any
cycle in which the fault changes a register after reset found none. No
case was changed, since none of the five can be told apart at the ports
by a test written from the documents.

================ ============================================== =====================================
Mutant           Fault                                          Reason it stays
================ ============================================== =====================================
92 (partition)   ``host_count`` not cleared when a host access  one core cycle more per W access,
                 starts (``ase_classifier.sv:345``)             a duration the interface leaves free
94 (partition)   ``update_write_pending`` cleared to 0 (its     equivalent
                 value already, ``ase_classifier.sv:890``)
106 (partition)  ``reject_data`` without its reset              equivalent
                 (``ase_decision.sv:145``)
109 (partition)  ``read_pointer`` of the feature queue without  masked by the reset of decision-enable
                 reset (``ase_feature_queue.sv:50``)
102 (top)        ``score_wr_count`` loaded every cycle          equivalent
                 (``ase_decision.sv:74``)
================ ============================================== =====================================

The reasons, read from the RTL:

* 92: after the first W access ``host_count`` stays at 3, so every later
  access holds the classifier for four cycles instead of three. W is read
  or written only in the first host cycle, so data is unchanged, and the
  interface lets a partition delay its answer as long as it needs
  (section 2.2). A test needs a stated duration for a W access.
* 94: the flag is written to the 0 it already holds. Even a fault that
  drops the flag one cycle after it is set changes nothing, because the
  hold term ``~issue_r_read`` in ``update_write`` never acts: a step
  never stalls and the gate unit has a fixed latency, so at 4 lanes the
  flag is high only in step cycle 206, between R reads at 190 and 211.
* 106: every assignment that sets ``reject_valid[i]`` also writes
  ``reject_data[i]``, and every reader is gated by the valid bit.
* 109: decision-enable resets to 0 on the same edge as the queue, and
  while it is 0 the queue copies ``write_pointer`` into ``read_pointer``.
  ``CONTROL`` cannot be written before the 256-cycle clear ends.
* 102: ``score_wr_count`` is read only in the cycle its write is taken,
  and from the result to that cycle ``decision_busy`` blocks the next
  step, so the count and eject inputs it reloads from do not change.

The analysis also shows that the hold path of ``update_write_pending``
(``update_write = update_write_pending & ~issue_r_read``) never acts at 4
or 8 lanes. It stays in the RTL as listed in the README.
