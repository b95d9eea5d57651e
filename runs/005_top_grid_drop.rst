Run 005: top grid and its drop
==============================

In the first trial the top's drop at the estimated peak workload was 22.7%
on VDD and 78.8% on VSS. The drop analysis warned that no wire or via joined
the partitions' supply pins: the partition's abstract blocked TopMetal1 over
its whole area, so the top's grid made no via into the partition straps.
The top's TopMetal1 straps, at a 100 um pitch, fell into the channels and
margins by chance, and near a partition they stopped short and left gaps.

Fix
---

The partition's abstract now leaves TopMetal1 open, and its straps are full
length pins. The top's TopMetal2 straps, 20 um wide at an 80 um pitch, cross
each partition strap with a via, so every strap is joined at least every
80 um. The top's TopMetal1 straps repeat at 97.6 um, a tenth of the partition
pitch, with a pair of 10 um straps 4 um apart in the middle of each channel
and margin and 8 um clear of the partitions. Straps 3 um from a partition
were cut for the partition's height. The two rows above each partition stay
empty, since the straps over the north strip end short of the partition and
that rail had no via (158 mV at the clock mux beside it). Before the tree a
clock mux, like a clock gate, is given the power of one clock buffer.

Results
-------

Every net toggles at 0.25 a cycle because no workload activity exists yet.
The figures are estimates at the slow corner, after placement and before the
clock tree, with each partition at 62 mW drawn through its pins.

======================================== ========= ========= ===================
grid                                     VDD       VSS       worst place
======================================== ========= ========= ===================
first trial, partitions not joined       22.7%     78.8%     partitions
partitions joined, 100 um pitch          11.6%     15.9%     south strip
15 um pairs, cut near partitions         15.3%     14.6%     north strip rail
channel pairs, 10 um, full height        14.6%     4.2%      clock mux rail
clock mux at buffer power, TopMetal2 20  3.05%     3.67%     south strip
======================================== ========= ========= ===================

The top's share is 1.0% and is not met. All current enters at five taps on
the north edge and reaches the south strip through TopMetal1 alone, and a
40 um channel takes only one pair. Signoff's own drop check was not run.
