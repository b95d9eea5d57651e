Run 007: top grid on TopMetal2 trunks
=====================================

The top's grid of run 005 read 3.05% (VDD) and 3.67% (VSS) against the top's
share of 1.0%. The voltage map showed where it went: 4 to 12 mV in the north
strip along the taps' strap, 22.6 mV at the centre of each partition and
25 mV in the south strip (VDD). The horizontal TopMetal2 straps spread the
current but carried none of it south. That run was TopMetal1 alone: the
partitions' 3 um pin straps and one 10 um pair in each channel and margin,
0.071 ohm a net over the partitions' height, for 0.23 A drawn along it.

Fix
---

TopMetal2 now takes the vertical run. A 9 um trunk lies over every partition
strap of its own net, with vias along the whole overlap, and the channels and
margins continue the pattern, so that VDD and VSS alternate every 15 um
(1,224 um of TopMetal2 a net, 0.017 ohm over the partitions). Along the
north edge a 30 um bus a net carries that rail's five taps. The VSS trunks
end in the VSS bus. The VDD trunks end below it and reach the VDD bus over
TopMetal1, and TopMetal1 straps under every trunk feed the rails under the
buses. The sizing is derived in the floorplan document.

Two traps came up on the way. A macro grid's own straps did not join the
drawn trunks (the SRAM grid came out empty and pdngen stopped), so the
SRAMs' Metal5 straps are drawn with the trunks and joined by an existing-
shapes grid. The rails along the north and south die edges lie half outside
the die, and their vias to TopMetal1 failed until the straps reached 0.9 um
past the edge (0.6 um was not enough). Removing the top row instead cured
the rail but cost 726 cells' room in the north strip, and clk_sample went
from -2.3 to -6.6 ns, so it was not kept.

Results
-------

Same activity (0.25 a signal, clock gates and muxes at one clock buffer's
power, each partition at 62 mW), slow corner, after placement:

======================================== ========= ========= ===================
grid                                     VDD       VSS       worst place
======================================== ========= ========= ===================
run 005, TopMetal2 20 um at 80 um        3.05%     3.67%     south strip
trunks, top row removed                  0.53%     0.90%     fabric clock mux
trunks, edge straps past the die         0.49%     0.57%     partitions, clock mux
same grid, make place-top on new RTL     0.59%     0.47%     clock mux, u_part1
======================================== ========= ========= ===================

The last row is the flow's own build after the RTL and the partition were
rebuilt by others (the partition now reads 0.39% and 0.38%).

TopMetal2 covers 60.8% of the die. The densest full 200 um window reads
68.7% (limit 70%), at the north edge; windows cut by the die edge over the
buses read up to 81%, which a deck that clips its windows there would flag.
Sign-off's drop check was not run; the activity is discussed in the floorplan
document.
