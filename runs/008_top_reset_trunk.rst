Run 008: sample reset trunk to the I/O registers
================================================

The sample reset's recovery into the I/O blocks' valid registers missed by
0.99 ns after placement. Repair had grown a chain of 25 buffers from the
reset synchronizer's bypass mux, twelve of them in the north strip, and two
stages of 1.48 ns and 1.25 ns each drove about 0.4 pF of wire down a channel,
because the channels hold no cells. Opening the channels to the placer at
10% density (run 004) fixed the path but let an MBIST controller spread into
a channel.

Fix
---

Placement now builds a trunk of fixed sg13g2_buf_8 cells for the 24 valid
registers after the synthesis buffers are removed: a root in the north strip
at the head of the channel between u_part1 and u_part2, fed by its own copy
of the reset's test bypass mux, five buffers down that channel, and a spine along the south strip each way with a buffer at
most every 350 um and a leaf beside each I/O block. Each buffer takes only
its own site out of the blockage under it, so the channel stays closed to
other cells, and the trunk's nets are kept from repair. The floorplan
document lists the places.

Results
-------

Recovery at the slow corner after placement, ideal clocks. The first trial
hung the trunk's root on the repaired tree, which reached it through five
sg13g2_buf_1 stages (+0.88 ns on the rebuilt RTL); the root now takes a copy
of the bypass mux.

=========================================== =========== =========== ===========
endpoint                                    before      first trial final
=========================================== =========== =========== ===========
I/O valid registers (worst, gen_io[0])      -0.99 ns    +0.88 ns    +3.09 ns
asynchronous group, worst endpoint          -0.99 ns    +0.88 ns    +1.64 ns
clk_sample WNS (all inside u_rls)           -2.34 ns    -0.83 ns    -0.34 ns
=========================================== =========== =========== ===========

The two later columns are on the RTL and partition as rebuilt by others
during this run, so clk_sample moved for reasons of its own; the old
netlist read +2.76 ns and +2.85 ns on the I/O registers in scratch builds.

Other long nets
---------------

About 370 other nets join the north and south strips in the placed design.
Most are scan links and test fan-out from the north strip to the I/O
registers (scan_en, chain links out of and into the I/O blocks), which repair
buffered only at their ends, leaving up to 1.4 mm of channel in one stage.
In the flow constraints scan_en is free and shift runs on tck (40 ns), so
none of them fails there, but the scan modes' sign-off has not been run on
this placement. The clk_sample pin sits on the south edge and its clock mux
in the north strip, so its root also crosses the die, and the tree to the I/O
registers needs sites on the same route. Neither has a trunk yet.
