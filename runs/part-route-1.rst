===========================================
part-route-1: the scan-enable tree's budget
===========================================

The clock tree and global route of run part-place-5 gave:

================== ============ ============ ============ ============
Stage              Setup WNS    Setup TNS    Hold slow    Hold fast
================== ============ ============ ============ ============
clock tree         -0.479       -558         +0.062       +0.025
global route       -1.058       -1,726       +0.136       +0.011
================== ============ ============ ============ ============

The route stage stopped before detailed routing, at its limit of
-0.25 ns. Every one of the worst endpoints was a scan flop's ``SCE`` pin
fed from ``scan_en``. The input delay of 5.1 ns, half the period less the
top's run, left 2.0 ns for a tree of about 3,100 sinks spread over the
whole die, and at global route that tree took about 2.6 ns.

The port could not be given more time at the partition without taking
it from the top, whose run to the farthest partition already needed
2.31 ns in run top-place-4. ``scan_en`` is now registered once in each
clock domain beside the top's pins (``u_scan_core``, ``u_scan_reg``), so
that the top's budget starts at a register, and the partition's
``scan_en`` input delay is 3.6 ns (specification section 8.2).

Two further faults showed in this run and are still open. The clock tree
ran only 77% of its trunk length on Metal3 and Metal4 (10.2% on Metal1
and 12.5% on Metal2, as global routing guides), and the front end's clock
gate was clocked at about 1.05 ns against about 2.7 ns for the flip-flops
it feeds from, which costs the gate's enable paths 1.85 ns of setup skew.
