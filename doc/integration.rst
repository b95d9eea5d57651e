Integration notes
=================

Vredenburg-DGM is handed to chip integration as one hard macro, dgm_top, which
contains four placed copies of the hardened partition dgm_part. This document
gives what the integrator needs beyond the port list of the Interface
document.

Hand-off views
--------------

``make handoff`` writes the views of both levels into build/handoff/: the GDS,
the abstract LEF, a Liberty view per corner (slow 1.08 V 125 C, typical
1.20 V 25 C, fast 1.32 V -40 C), the final netlist, the SPEF of each corner,
the constraints of every mode, and the scan chain definitions. The partition's
views are needed only to time or verify the top flat; the chip sees the top.

Outline and pins
----------------

The outline, the pin order and the power taps are frozen with the RTL. The
Floorplan document gives the die size, the partition placement and the
recorded pin orders. All ADC and merged-output pins, and clk_sample, are on the
south edge, channel by channel from west to east, so the ADC deserializer and
the histogram engine abut the block along that edge. The AHB-Lite, TAP, scan,
test_mode, clk_fabric, tck and reset pins are on the north edge.

Every input pin drives one buffer and every output pin is driven by a register
through one buffer. Input budgets are taken from the mean clock arrival at the
block's registers: ADC inputs may arrive up to 2.7 ns after the clock edge,
merged outputs are required 3.0 ns before it, AHB-Lite signals leave 5.0 ns
each way, and TAP and scan pins 16 ns. The constraints assume a driver no
stronger than sg13g2_buf_4 and a load of 10 fF on each output.

Clocks and resets
-----------------

clk_sample (150 MHz), clk_fabric (100 MHz) and tck (25 MHz) are asynchronous to
one another and may start in any order. The block contains its own reset
synchronizers, so rst_sample_n, rst_fabric_n and trst_n may be asserted and
released at any time, subject to the minimum lengths in the Interface document.
test_mode must be 0 in functional use and is static during a scan test.

Power
-----

VDD and VSS enter through five TopMetal2 taps per rail along the north edge.
TopMetal2 is used for power only inside the block, so the chip's grid may run
over it only in the tap positions given in the Floorplan document. The block's
own static drop at the peak workload is budgeted at 1.6% of the supply, of
which 1.0% is in the top's grid and 0.6% in a partition; the chip's grid must
hold the tap voltages within its own share.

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

Test
----

The scan chains are described in build/handoff/ (chain order, lengths and
lockup latches). Scan runs on tck with test_mode = 1, which selects tck at the
roots of clk_sample and clk_fabric and bypasses the reset synchronizers. Memory
BIST is started through the TAP, as the Test document describes; it runs at
150 MHz on clk_sample and takes about 17.2 us.
