============================================
mutants-top-1: the top's mutants at the pins
============================================

``signoff run signoff/ase_top.toml --only mutants -j 3`` on commit
b348133 (the one-deep merge path and the unit reset registers) caught 22
of 30 mutants in the main draw, against 26. The interface now states the
arbitration order (section 3.3), the cycle in which a cleared
decision-enable bit takes effect (3.4), the stall rule (3.1) and what
test mode shows at the pins (7), and four runs test them from the pins
(commit 2fee413):

============== ====================================================== ==========
Run            What it checks at the pins                             Catches
============== ====================================================== ==========
arbitration    four partitions offered together leave in the order    12
               1, 2, 3, 0, and after decisions return the first
               choice follows the last grant before they left
stall          the exact order of the requests that leave after a     30
               long ``rej_ready`` stall, and ``REJECTS_DROPPED``
decision_edge  a result that finishes in cycle F + K(p) is            27
               discarded and one cycle earlier is counted in
               ``EJECTS``, for every partition
test_mode      every event counter advances once a cycle in test      18
               mode (two reads differ by the cycles between them)
============== ====================================================== ==========

The same command then gives PASS: 26 of 30 in the main draw and 19 of
20 in the control draw, with ``make sim`` passing all 12 runs (52.4 s).

The four survivors cannot be told apart at the pins, for these reasons:

* 2 (``image_active`` without reset) and 10 (``mul_valid`` without
  reset): during a reset their next-state inputs come from logic in
  reset, so they reload their reset value at the first clock edge of any
  reset, and clocks must run during reset.
* 9 (partition 2's classifier reset register stuck at 1): a step cut by
  the reset is discarded because decisions are off after it, a step
  after enable starts from a cleared hidden state whatever the register
  file holds, and image select and swap settle within the 256-cycle
  clear.
* 11 (bit 3 of ``scaled`` inverted in ``scaled < -4096``): -4096 is a
  multiple of 16, so the flip never moves a value across the threshold.
  The mutant is equivalent; sign-off's prover did not finish on it.

Not run here: coverage, gate-level simulation and the rest of
``signoff run --only design,bench`` on this commit; CI runs them.
