Integration notes
=================

Vredenburg-DGM is handed to chip integration as one hard macro, dgm_top, which
contains four placed copies of the hardened partition dgm_part. This document
gives what the integrator needs beyond the port list of the Interface
document.

Hand-off views
--------------

``make handoff`` writes the views of both levels into build/handoff/LEVEL:
the GDS (the top's holds the partition's own layout), the DEF, the abstract
LEF, a Liberty view per corner (slow 1.08 V 125 C, typical 1.20 V 25 C,
fast 1.32 V -40 C, each written in a session of its own), the final
netlists with and without supply pins, and the SPEF (the kit's extraction
rules have one RC corner, so one SPEF serves every corner). The Liberty
views are timed on the open extractor's SPEF of the layout, the extraction
that sign-off runs, with the capacitance scaled 1.12 at the slow corner and
0.88 at the fast one. Their setup and hold arcs include the 5% derates of
the block's constraints, and their clock-to-output arcs are at nominal
delay, so the integrator's own cell derate applies to those arcs only. The
partition's view holds two sets of reset checks at rst_sample_n, under when
conditions on test_mode, since the scan modes bypass the reset
synchronizers. The constraints
of every sign-off mode are given twice. constraints/ holds them as written,
with the files that they source and their order in modes.txt.
sdc/LEVEL_MODE.sdc holds them as the routed layout resolves them, with each
port budget referred to a named register, so that they need no helper
script. LEVEL_chains.json defines the 16 scan chains, with the partitions'
segments under their instance names, and simulations.txt gives the
scan-shift and March C- results on the final netlists. Each view is checked
against the layout that it was written from, in gds_check.txt,
abstract_check.txt (which also covers the Liberty views), supply_check.txt
and chains.txt. manifest.txt lists every file with its SHA-256, the run that
made it and the commit. The partition's views are needed only to time or
verify the top flat; the chip sees the top.

Outline and pins
----------------

The outline, the pin order and the power taps froze with the RTL; the
Floorplan document, Frozen outline, gives the figures. The die is
3,924.00 um by 1,780.38 um. All ADC and merged-output pins, and clk_sample,
are on the south edge on Metal2 at a 0.96 um pitch, in four groups, one a
partition, from west to east. Within a group the order is, for the
partition's channel 0 and then channel 1: adc_hg_data (LSB first),
adc_hg_valid, adc_lg_data, adc_lg_valid, mrg_data, mrg_valid. The groups
stand at x = 66.24 to 147.84, 955.20 to 1,036.80, 1,931.04 to 2,012.64 and
2,906.88 to 2,988.48 um, and clk_sample at 1,972 um, so the ADC
deserializer and the histogram engine abut the block along that edge. The
AHB-Lite pins, clk_fabric and rst_fabric_n are on the north edge west of
the seed table, the TAP pins, tck and trst_n east of the trace, and the
scan and test_mode pins on the rest of the north edge.

The abstract obstructs Metal1 to TopMetal1 over the whole die. On
TopMetal2 it obstructs the grid's trunks and buses and leaves the five taps
of each rail open; these are its only supply pins. The chip routes no
signal through the block.

Clocks and budgets
------------------

clk_sample (150 MHz), clk_fabric (100 MHz) and tck (25 MHz) are asynchronous
to one another and may start in any order. Port budgets count from the mean
clock arrival at the block's registers. Every input drives one buffer and
every output is driven by a register through one buffer. The constraints
assume a driver no stronger than sg13g2_buf_4 and 10 fF on each output.

============== ============================ ================================
ports          func and mbist               scan_shift and scan_capture
============== ============================ ================================
adc\_*         2.7 ns after clk_sample      16 ns after tck
mrg\_*         3.0 ns before clk_sample     16 ns before tck
ahb\_*         5.0 ns each way, clk_fabric  16 ns each way, tck
tap\_*         16 ns each way, tck          16 ns each way, tck
scan\_*        not used                     16 ns each way, tck
============== ============================ ================================

The mean clock arrival that the budgets count from, at the block's clock
pins, from sign-off's clocks check of the make signoff run of runs/028
(b752fe1). The ADC input registers are built ahead of it and the merged
output registers after it: 0.14 ns early and 0.29 ns late on average at
the slow corner as built with the flow's extraction, 0.09 and 0.11 ns at
fast; the earliest ADC register stands 0.31 ns ahead at sign-off:

============== ========== ========== ==========
clock, mode    slow       typical    fast
============== ========== ========== ==========
clk_sample     3.423 ns   2.222 ns   1.546 ns
clk_fabric     0.891 ns   0.564 ns   0.382 ns
tck, func      3.345 ns   2.145 ns   1.468 ns
tck, scan      3.492 ns   2.324 ns   1.653 ns
============== ========== ========== ==========

Flat timing (scripts/flat_timing.tcl), which times the top with the
partitions' netlists and both levels' SPEF joined at the partition pins,
counts the port budgets from the same reference. For each clock, mode and
corner it takes the top-level register nearest the mean arrival of the
top's own rising-edge registers, leaving out the partitions' registers, the
SRAMs and the clock gates, and its log gives that register with the top's
mean and the mean over both levels. The partitions' registers would pull
the mean up to 0.07 ns earlier (clk_sample at slow), and the ports would
then be timed against a reference that the hand-off does not publish.

The top's clock trees were built to the partition's insertion delay that
its timing views give (minimum and maximum clock tree path at the clock
pin, at the smallest input slew, rising): 0.85 and 1.57 ns at slow, 0.55
and 1.01 ns at typical, 0.38 and 0.68 ns at fast (views of 5e2ded1, timed
on sign-off's extraction; those of release 1.1 gave 0.78 and 1.46 ns at
slow).

Resets
------

rst_sample_n, rst_fabric_n and trst_n are asserted asynchronously and
released through the block's own synchronizers. Each may be asserted alone
at any time. The minimum lengths (20 ns for rst_sample_n and rst_fabric_n,
40 ns for trst_n) and what a reset of one domain alone does are given in
the Interface document, Resets: a fabric reset abandons the AHB-Lite
transfer in flight while the sample domain runs on; a sample reset clears
the partitions, the RLS engine and both halves of the bridge, and marks the
tables invalid, so software brings the block up again as below.

Test
----

Scan runs on tck with test_mode = 1, which selects tck at the roots of
clk_sample and clk_fabric and bypasses the reset synchronizers, so the
reset pins must be held at 1 during shift. tap_tms is held at 1, which keeps
the TAP in Test-Logic-Reset; the TAP's registers are not in the chains. The
16 chains of 1,367 registers run from scan_in[i] to scan_out[i]; their
definitions, with the lockup latch at each change of clock tree and at each
partition boundary, are in build/handoff/dgm_top/dgm_top_chains.json.

Memory BIST runs March C- on all 18 SRAMs at 150 MHz on clk_sample with
test_mode = 0, started from the TAP: shift 1000 into the instruction
register, shift 0x03F into the 11-bit MBIST register (start and all five
controllers selected), run 440 tck cycles in Run-Test/Idle, then shift
0x000 and read busy = 0, done = 11111 and fail = 00000 (Test document,
Memory BIST). A test takes about 17.2 us.

Power
-----

VDD and VSS enter through five TopMetal2 taps a rail, 30 um wide, each
running from its bus to the north edge, so that the chip's TopMetal2 meets
it there. The VDD taps are centred at 0.05, 0.25, 0.45, 0.65 and 0.85 of the die's
width and the VSS taps between them at 0.15, 0.35, 0.55, 0.75 and 0.95.
Each VSS tap crosses the VDD bus, which lies north of the VSS bus, through
a gap of its own. TopMetal2 is used for
power only inside the block. The static drop at the peak workload (all
eight channels in overlap, the RLS engine updating every slot) is
budgeted at 1.6% of the supply, 1.0% in the top's grid and 0.6% in a
partition; the chip's grid must hold the tap voltages within its own share.
In the make signoff run of runs/028 (commit b752fe1) the top's grid
dropped 0.342% on VDD and 0.508% on VSS and a partition's 0.033% and
0.025%, 0.375% and 0.533% together, with the taps held ideal.

Software bring-up
-----------------

After a sample reset, or after a memory test, the tables are marked invalid and
the RLS engine is halted. Software brings the block up in this order:

1. Write the seed table (256 words, the formula is in the RLS engine document).
2. Write the coefficient table of each partition (a row is written by its low
   word and then its high word, which commits the row).
3. Write the gain table of each partition, one 32-bit entry per channel.
4. Set each channel's overlap window, crossfade scale and delay and phase
   register, then set the bias step, which loads the working gain and offset.
5. Clear tables_invalid, then enable the channels and set rls_enable and
   wb_enable.

A write that must reach every partition can use the broadcast window.

Known misses
------------

The misses that the release carries are listed in the README, Open items,
and in signoff/pending, each with its figure.
