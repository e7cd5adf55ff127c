======================================
part-place-2: four MAC lanes
======================================

With the rebuilt front end, the partition was synthesized at both lane
counts by a hierarchical Yosys pass (slow library, ABC at 7.512 ns).

============ =========== ===========
Lanes        Classifier  Partition
============ =========== ===========
8            15,454      29,000
4            11,926      25,738
============ =========== ===========

Four lanes come nearer the planned 17,000 cells, so ``MAC_LANES`` defaults
to 4. The testbench measured an event step of 250 cycles (limit 270) and
a longest uncontended reject of 281 cycles (limit 310) at 4 lanes, and
138 and 169 cycles at 8 lanes, so both counts meet their limits. Neither
count reaches the plan, because the classifier's sequencing and gate unit
take about 5,900 cells against the plan's 6,400 for the whole classifier.
No function was cut to reach a size.

The outline shrank to 1322.88 x 876.96 um. Placed timing gave a WNS of
-0.239 ns, again only on scan-enable pins (the SDC then gave the
partition's scan inputs an outside delay of 5.5 ns), and a TNS of
-198.4 ns. With this width the four partitions, the channels and the west
margin make a block of about 5,407 x 937 um, 5.8:1 against the specified
5:1.
