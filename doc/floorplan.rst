Floorplan and power grid
========================

Both levels are laid out by the scripts in flow/, with the settings of each
level in flow/dgm_part.cfg.tcl and flow/dgm_top.cfg.tcl. The sizes below come
from the first synthesis of the RTL (23,575 cells in the partition, 4,233 of
them registers).

Partition outline
-----------------

The synthesized partition has 395,800 um2 of standard cells and 356,560 um2 of
SRAM. The scan swap adds 3.84 um x 3.78 um to each register (61,400 um2), so
the placed content is about 813,800 um2. At 62% utilization the core is
1.313 mm2, and at 1.5:1 standing the partition is 936.00 um by 1402.38 um
(371 rows of 3.78 um, 1,950 sites of 0.48 um). The floorplan stage reports 62%
and placement 64%.

All signal pins of an SRAM lie on its south edge in R0, so each macro faces a
logic band with that edge. From south to north:

================== ============== ==================================================
band               orientation    position (lower left, um)
================== ============== ==================================================
gain table         MX             (151.52, 0.00), flush south and east
band A             logic          y 118.78 to 767.34
history window 0   R0             (233.17, 782.46), flush east
history window 1   MX             (233.17, 919.43), back to back with window 0
band B             logic          y 1073.52 to 1283.60 (211.68 um planned)
coefficient table  R0             (339.52, 1283.60), flush north and east
================== ============== ==================================================

Each pin edge has a keep-out of 7.56 um that only routing uses, then two rows
that hold the DOUT registers of that macro, each placed under or over its own
pin, because only about 0.9 ns of the period remains after clock to DOUT. The
placer is kept out of those rows; the macros' west sides have a 3.78 um halo.

The column beside the history windows (233.17 um wide) carries only routing.
It has 485 Metal2 and 485 Metal4 tracks. The floorplan stage places the design
once, counts the nets with pins on both sides of the windows, and stops if they
need more than 60% of the tracks: with the first synthesis 364 nets cross, or
37.5%.

Partition pins
--------------

The data pins are on the west edge beside band A, on Metal3, evenly spaced
from 20 um above the gain table to 20 um below the history windows. They run
from south to north in channel order: for channel 0 then channel 1,
adc_hg_data (LSB first), adc_hg_valid, adc_lg_data, adc_lg_valid, mrg_data and
mrg_valid. The cfg\_, pair\_, wb\_, bist\_ and scan ports, the clock, reset and
test_mode are on the north edge west of the coefficient table, on Metal2 and
Metal4.

Top outline
-----------

The four partitions stand in a row, u_part0 at the west, all in R0, with
channels of 40 um between them and side margins of 108 um, so the die is
4080.00 um wide. A south strip of 45.36 um holds the I/O registers and a north
strip of 226.80 um holds the RLS engine, its seed table and trace (both MX
against the north edge, pins facing the logic), the bridge, config master,
MBIST controllers and TAP. The die is 4080.00 um by 1674.54 um (2.44:1,
6.83 mm2). A taller partition leaves no room for 2.5:1 under the 7 mm2 ceiling.

The south edge carries each partition's data pins, channel by channel in the
order above from west to east, centred below the channel or margin west of
that partition, with clk_sample at the centre. The AHB, TAP, scan,
test_mode, clk_fabric, tck and reset pins are on the north edge. The AHB pins,
with clk_fabric and rst_fabric_n, start 20 um east of the seed table, and the
TAP pins, with tck and trst_n, end 20 um west of the trace, so that the AHB
slave and the TAP are placed behind their pins.

The 86 I/O registers of a partition (gen_io[p].u_io_regs) are fixed by the
floorplan in a block of eleven rows and eight columns of the south strip,
centred on that partition's pins. They fill the block column by column in
pin order, so the south pins, the registers and the partition's data pins on
its west edge all run in the same order. build/dgm_top/io_registers.txt lists
each pin's register and place.

The top's own logic, about 620,000 um2 with the scan registers, needs about
three quarters of the north strip. The placer runs at a density of 0.80, and
the rest of the south strip and both side margins are placement blockages of
20% density, so that only buffers and the I/O registers use them. At the
first trial's density of 0.62 the placer spread the RLS engine over the whole
die, with multiplier C in the south-west corner 1.4 mm from its operands.
The two rows above each partition stay empty, because the top's straps stop
short of the partition and the rail between them would have no via.

Power grid
----------

The static drop allowed at the peak workload is 1.6% (2% at 1.25 times the
peak), shared as 1.0% in the top's grid and 0.6% inside a partition.

In the partition, the Metal1 rails (0.44 um) join TopMetal1 straps of 3 um at a
30 um pitch, which are the partition's supply pins over their whole length.
Over the SRAMs, Metal5 straps of 2.2 um at a 40 um pitch cross their upright
Metal4 supply pins. The peak estimate is 62 mW (1.08 V, 57 mA). A rail carries
at most 15 um of one row's current to a strap. The top's TopMetal2 straps
cross every TopMetal1 strap at most 100 um apart, so the analysis feeds each
strap every 100 um.

At the top, TopMetal2 straps of 20 um at an 80 um pitch cross every partition
strap with a via at each crossing, so each partition strap is joined at least
every 80 um. TopMetal1 straps of 10 um, a VDD and VSS pair 4 um apart, repeat
at 97.6 um, a tenth of the partition pitch, so that one pair stands in the
middle of every channel and side margin and runs the full height of the die,
8 um clear of the partitions. These carry the current of the five north taps
to the south strip in the top's own metal, and the same pairs feed the rails
of both strips. Five taps of 30 um a rail sit on the northmost TopMetal2 strap
of each net.

Drop estimates
--------------

No workload activity exists yet, so every net toggles at 0.25 per cycle; the
figures below are estimates at the slow corner, after placement and before the
clock tree.

========= ========= ========= ================================================
level     VDD       VSS       note
========= ========= ========= ================================================
dgm_part  0.21%     0.40%     worst at the channel clock gates
dgm_top   3.0%      3.7%      worst in the south strip, against 1.0%
========= ========= ========= ================================================

The top's figure takes each partition at 62 mW drawn through its pins and
gives the clock muxes, like the clock gates, the power of one clock buffer,
since before the tree they would carry the whole clock net's switching. The
current of all four partitions and the north strip must run up to 1.6 mm from
five taps on the north edge through TopMetal1, which the 40 um channels limit
to one pair each, so the 1.0% share is not met with these taps.

Scan
----

Every register is swapped for its scan twin after the floorplan. After a first
placement, the registers of a level are ordered in horizontal strips from the
north edge and cut into 16 equal chains. Each partition segment ends in a
lockup latch (sg13g2_dllrq_1) before scan_out. At the top each chain runs from
scan_in through a first segment, a lockup latch, u_part0 to u_part3, and a
last segment of rising-edge tck registers, with a lockup latch at every change
of clock tree. The tck, clk_fabric and clk_sample registers count as separate
trees, although test mode puts tck on all of them. The first segments take
the falling-edge tree first, so the TAP's tap_tdo register leads chain 0 and
stands ahead of every rising-edge register.

A synchronizer's first stage is always followed in its chain by its own second
stage, so that it feeds nothing but that stage. No chain end, cut or lockup
latch falls between the two. Where synthesis shares the constant that held a
scan_out port with other loads, that net is renamed when the port gets its
chain, or a netlist written from the layout would join it to the port again.
The chains are written to build/LEVEL/chains.json.
