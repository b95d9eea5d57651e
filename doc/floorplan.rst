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
(371 rows of 3.78 um, 1,950 sites of 0.48 um). The first and last rows are
left out, since their rails would lie half outside the outline, and every
row starts and ends one site in from the west and east edges, since a
cell's well reaches 0.24 um past its side; nothing of the partition then
lies outside its outline (runs/020). The floorplan stage reports 62% and
placement 64%.

All signal pins of an SRAM lie on its south edge in R0, so each macro faces a
logic band with that edge. From south to north:

================== ============== ==================================================
band               orientation    position (lower left, um)
================== ============== ==================================================
gain table         MX             (151.52, 0.00), flush south and east
band A             logic          y 118.78 to 763.56
history window 0   R0             (233.17, 778.68), flush east
history window 1   MX             (233.17, 919.43), one row above window 0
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
channels of 40 um between them. The west margin carries u_part0's data nets
as a channel does and is 40 um wide; the east margin carries no net and is
20 um wide. Neither margin nor any channel holds logic, so the die is
3,924.00 um wide. A south strip of 68.04 um (18 rows) holds the I/O
registers, and the die height follows from the 7 mm2 ceiling: 1,780.38 um
(471 rows, 6.986 mm2), which leaves the north strip 309.96 um. The north
strip holds the RLS engine, its seed table and trace (both R0 against the
north edge, pins facing the logic, centred at a quarter and three quarters
of the die width, see runs/013), the bridge, config master, MBIST
controllers and TAP. The floorplan stage reports 87% utilization with the
partitions counted whole.

The outline is 2.20:1, against about 2.5:1 asked. The partitions' row fixes
the width near 3.9 mm, and at 2.5:1 and that width the north strip would be
about 120 um high, less than half of what its nets need (runs/015 counts
them). All the height that the area ceiling leaves goes to the strips
instead. A wider outline with a logic column between u_part1 and u_part2
was laid out in eight arrangements (runs/023, built with ``make
TOP_OUTLINE=column``). The RLS engine places 588,000 um2 of cells, so a
column of about 290 um holds only half of it and the rest loads a north
strip of 200 um past 80% of its tracks at 2.5:1. At 2.40:1 the cuts stay
under 80%, and the layouts of that arrangement route clean (t9, runs/025;
t13, runs/026). With the lockup latches ahead of u_part0 on their own clock
beside its scan inputs, hold and clk_sample's port skew are met there, but
the RLS engine, placed freely over the north strip and the column, has nets
of about a millimetre that sign-off reads up to 0.445 ns short of the
clock, so the signed-off outline stays the one described here.

The south edge carries each partition's data pins, channel by channel in the
order above from west to east, centred below the channel west of that
partition, with clk_sample below the central channel. u_part0's group,
which below its 40 um margin would meet the die's west edge, is centred so
that its I/O block keeps the same 48 um of room for buffers on its west side
as the other blocks have on both sides. The AHB, TAP, scan, test_mode, clk_fabric, tck and reset
pins are on the north edge. The AHB pins, with clk_fabric and rst_fabric_n,
end 20 um west of the seed table, and the TAP pins, with tck and trst_n,
start 20 um east of the trace, so that the AHB slave and the TAP are placed
behind their pins.

The 86 I/O registers of a partition (gen_io[p].u_io_regs) are fixed by the
floorplan in a block of 17 rows and six columns of the south strip, centred
on that partition's pins. They fill the block column by column in pin
order, so the south pins, the registers and the partition's data pins on its
west edge all run in the same order. build/dgm_top/io_registers.txt lists
each pin's register and place.

Beside the partitions, and one row beyond them, rows stand only where cells
must: in the central channel, for the sample clock and reset trunks, and in
the band of the partitions' data pins (y 173.88 to 801.36 um) in the west
margin and the channels, for the antenna diodes at those pins. Every row
needs supply vias, and rows elsewhere would break the upright tracks that
the margins and channels exist for. The margins and channels are placement
blockages until the route stage, which clears them before it places the
diodes.

The top's own logic, about 620,000 um2 with the scan registers, is placed in
the north strip at a target density of 0.85; global route leaves no gcell
edge short at 0.82 and 0.88 either (runs/015). The south strip is a
placement blockage of 20% density, except for the I/O blocks and 48 um
beside each, which the tree of the I/O registers needs. The placement stage
buffers the ports before its first global placement, and each I/O register
keeps a gap of 2.88 um on its east side, where the placer puts its port
buffer, so that the strip's horizontal tracks are not spent between pin,
buffer and register. The two rows above each partition stay empty.

Frozen outline
--------------

The outline, macro places and pin orders below froze with the RTL at the
commit that the README names. build/dgm_top/pin_order.txt, written by the
floorplan stage, lists every south pin with its place.

==================== ========================================== ============================================
item                 dgm_part                                   dgm_top
==================== ========================================== ============================================
die and core         936.00 x 1,402.38 um (core = die)          3,924.00 x 1,780.38 um (core = die, rows
                                                                along both die edges left out)
area, aspect         1.313 mm2, 1.50:1 standing                 6.986 mm2, 2.20:1
utilization          62.0% at the floorplan, 64.9% routed       87% with the partitions counted whole
strips and channels  bands as in Partition outline              south strip 68.04 um, north strip
                                                                309.96 um, west margin 40 um, channels
                                                                40 um, east margin 20 um
macros, lower left   gain table MX (151.52, 0.00), history      u_part0 to u_part3 R0 at x = 40, 1,016,
                     windows R0 (233.17, 778.68) and MX         1,992 and 2,968 um, y = 68.04 um; trace
                     (233.17, 919.43), coefficient table R0     R0 (588.48, 1,661.60); seed table R0
                     (339.52, 1,283.60)                         (2,824.32, 1,661.60)
data pins            west edge, Metal3, channel 0 then 1 from   south edge, Metal2, 0.96 um pitch, in
                     the south: adc_hg_data (LSB first),        the partition's order: u_part0 x 66.24 to
                     adc_hg_valid, adc_lg_data, adc_lg_valid,   147.84, u_part1 955.20 to 1,036.80,
                     mrg_data, mrg_valid                        u_part2 1,931.04 to 2,012.64, u_part3
                                                                2,906.88 to 2,988.48 um; clk_sample at
                                                                1,972 um
other pins           north edge, Metal2 and Metal4              north edge: AHB-Lite, clk_fabric and
                                                                rst_fabric_n west of the seed table, TAP,
                                                                tck and trst_n east of the trace
supply pins          TopMetal1 straps, 3 um at a 30 um pitch    five TopMetal2 taps a rail, from its bus
                                                                to the north edge
==================== ========================================== ============================================

Sample reset trunk
------------------

The sample reset reaches the valid registers of the I/O blocks (six in each
block) through a trunk of fixed sg13g2_buf_8 cells rather than the repair
buffers, because the channels hold no cells and a tree from the north strip
would cross 1.4 mm of channel without a repeater. The placement stage builds
it after the synthesis buffers are removed:

============================ ===================================================
part                         place
============================ ===================================================
root                         north strip, three rows above the partitions, at
                             the centre of the channel between u_part1 and
                             u_part2
channel                      five buffers down that channel, 350 um apart at
                             most, the last in the row under the channel
spine                        row 6 of the south strip, each way from the
                             channel, at most 350 um apart
leaves                       8 um from the near side of each I/O block; each
                             drives its block's six valid registers
============================ ===================================================

The root is driven by a copy of the reset's test bypass mux, placed freely,
since repair would otherwise hang the root at the far end of the tree it
grows for the north strip. Each buffer takes only its own site out of the
blockage under it, so no other cell can enter the channel. The trunk's nets
are kept from repair. The remaining sinks of the reset stay on the repaired
tree in the north strip.

Sample clock trunk
------------------

The clk_sample pin is on the south edge below the central channel, and the
sample clock mux (u_clock_mux_sample) is fixed in the top row of the south
strip, 12 um west of the pin and over the I/O block there. It clocks the I/O registers,
whose tree stays in the south strip. A trunk of fixed sg13g2_buf_8 cells
carries clk_sample from the pin up the central channel, 12 um east of the
reset trunk, to a copy of the mux in the north strip, which takes tck and
test_mode from the north edge:

============================ ===================================================
part                         place
============================ ===================================================
root                         top row of the south strip, 12 um east of the
                             channel's centre
channel                      five buffers at most 350 um apart, the last in the
                             north strip three rows above the partitions
mux copy                     beside the last buffer (clk_trunk_mux)
============================ ===================================================

The copy drives clk_sample_north, which carries every other sink of the
clock: the north strip's registers, the SRAMs and the partitions' clock
pins. The tree builder takes the partitions' insertion delay from their
timing views, so their clock pins stand early by it and their registers
arrive with the north strip's. The I/O registers' clock passes a chain of
ten sg13g2_buf_8 behind the south mux, placed freely between the mux and the
registers; the clock-tree stage builds a tree on clk_sample_north and on
clk_sample_io, the chain's output.

One latency
~~~~~~~~~~~

The port budgets count from the mean clock arrival at the top's registers,
so the groups that exchange data should stand at one latency, in every
mode. The common latency is that of the north strip's tree behind the
trunk: the RLS engine holds 4,187 of the top's 4,829 sample registers and
sets the mean, and a shallower north tree would leave the partitions'
registers late by their insertion delay. The other groups are brought to
it:

- In the scan modes tck enters from the north edge and reaches the south
  mux by a long way, so the chain of ten keeps the I/O registers with the
  rest on tck. On clk_sample, whose trunk starts at the south pin, the same
  chain left them 0.66 ns (slow) and 0.33 ns (fast) ahead of the mean
  (runs/021, table of the runs/020 layout). The clock-tree stage therefore
  puts delay buffers (sg13g2_buf_8, clk_io_delay_f*) between the pin and the
  south mux's clk_sample input, where tck does not pass: it measures the I/O
  registers' offset from the mean at the slow corner, adds buffers for it,
  and counts again from the delay that these gave (about 0.09 ns each),
  until the offset is under 0.05 ns. The count follows the layout (five or
  six on the trial layouts of runs/021). The clocks check's port skew of
  clk_sample fell from 0.697 ns (runs/020) to 0.062 ns.
- The ADC inputs' capture registers and the merged outputs' launch
  registers want opposite offsets for hold against their min-0 budgets: a
  capture clock ahead of the mean, a launch clock after it. The tree behind
  the south mux is built with the input registers 0.3 ns early and the
  output registers 0.3 ns late (latency asks, taken off once it is built),
  and the delay buffers above centre the two groups' means on the clock's
  mean. On the trial layouts the inputs stood at -0.23 ns and the outputs
  at +0.31 ns at the slow corner, within the 0.5 ns that the clocks check
  allows a port register (runs/022). The setup budgets (2.7 ns in, 3.0 ns
  out) leave over 2 ns on these paths.
- On tck, the stage then balances the groups behind the muxes and the TAP's
  registers in up to five rounds of latency asks (see Scan).
- The SRAMs stand 0.5 ns early on purpose (their read data has the whole
  period less clock to DOUT, see Partition pins).

The clock arrival table (scripts/clock_table.py over flat timing's
arrivals, written by make signoff; runs/021) gives the mean and spread of
each group at both corners in every mode.

As with the reset trunk, each trunk buffer takes only its own site out of
the channel's blockage, and the nets of the trunk and the chains are kept
from repair. The mux copy stands at the trunk's top rather than at its root,
because a tree built on one mux output would take the trunk for one more
leaf of the I/O registers, 3.2 ns ahead of the north strip.

Power grid
----------

The static drop allowed at the peak workload is 1.6% (2% at 1.25 times the
peak), shared as 1.0% in the top's grid and 0.6% inside a partition.

In the partition, the Metal1 rails (0.44 um) join TopMetal1 straps of 3 um at a
30 um pitch, which are the partition's supply pins over their whole length.
Over the SRAMs, Metal5 straps of 2.2 um at a 40 um pitch cross their upright
Metal4 supply pins. The peak estimate is 62 mW (1.08 V, 57 mA). A rail carries
at most 15 um of one row's current to a strap. The partition's analysis feeds
each strap every 100 um; at the top every strap is fed over its whole length.

At the top, all current enters at five taps a rail on the north edge, and
most of it is drawn by the partitions up to 1.6 mm to the south. TopMetal2
carries nothing but supply, so it takes the vertical run. A TopMetal2 trunk
of 9 um lies over every partition strap, with a via array along the whole
overlap, so the trunks alternate VDD and VSS every 15 um (60% of the layer).
The channels and side margins carry trunks on the same 15 um pattern, and
every trunk runs from the south edge to the north buses.

The rails reach the trunks only through TopMetal1 straps of 3 um, drawn
under a trunk and joined to it along their length: one under every third
trunk across each strip, so that VDD and VSS alternate every 45 um, and one
under every trunk over a column of rows beside the partitions. Via stacks
from Metal1 to TopMetal1 stand only under these straps. A stack under every
9 um trunk, as first drawn, broke 60% of the upright tracks of the strips
and channels at every row and overflowed global route (runs/015); the straps
break about 7%. A rail carries at most 45 um of its row's current to a strap
of its net, which at the top's power density drops well under 0.1% of the
supply. The Metal5 straps over the two SRAMs take via stacks where a trunk of
their net crosses them.

Along the north edge, a VDD bus of 30 um lies 5.67 um inside the die edge,
and a VSS bus of 30 um lies 5 um below it. The VSS trunks end in the VSS bus.
The VDD trunks end 5 um below the VSS bus and reach the VDD bus over
TopMetal1 straps of 3 um, which also feed the rails under the buses. Under
every VSS trunk a TopMetal1 strap likewise runs from the VSS bus to the die
edge. Each rail has five taps of 30 um, which run from its bus to the north
edge so that the chip's TopMetal2 meets them there: the VDD taps at 0.05,
0.25, 0.45, 0.65 and 0.85 of the die's width, and the VSS taps between them
at 0.15, 0.35, 0.55, 0.75 and 0.95, each crossing the VDD bus through a gap
5 um wider on each side than itself. The TopMetal1 straps under the VDD
trunks feed every piece of the VDD bus. First drawn, the VSS taps sat on
the VSS bus under the unbroken VDD bus, where no chip wire could reach them
(runs/020). No row lies along the north or south die edge, so every rail
stays inside the die.

The metal follows from the current. The top draws I = 0.29 A a rail (four
partitions at 57 mA and 63 mA in the strips), and 1.0% of 1.08 V is 10.8 mV.
Of that, about 3 mV is given to each of the bus and the vertical run, and the
rest to vias and rails.

========================== ==========================================================
segment                    sizing
========================== ==========================================================
bus between taps           a tap feeds 58 mA, half each way over 408 um, drawn
                           evenly: dV = (I/2) R'(s/2) / 2. With TopMetal2 at
                           0.0145 ohm per square, 3 mV needs a bus of 29 um; 30 um
                           is drawn
vertical run               current drawn evenly over L = 1.4 mm:
                           dV = I R' L / (2 W). For 3 mV, W = 0.29 A x 0.0145 x
                           1400 um / 6 mV = 980 um of TopMetal2 a net; the
                           trunks give 1,224 um (30% of the die width), about
                           2.4 mV, with the partition straps in parallel
before                     TopMetal1 alone (124 partition straps of 3 um and
                           five 10 um straps a net) gave 0.071 ohm, against
                           0.017 ohm for the trunks
TopVia2 into a partition   every strap has 1,400 um of overlap with its trunk;
                           the partition's worst strap carries 1.8 mA, so the
                           vias drop nothing that counts
========================== ==========================================================

Full 200 um windows of TopMetal2 read at most 68.7% against the layer's 70%,
at the north edge where the buses are.

Drop estimates
--------------

The flow cannot simulate the workload on the placed netlist, so the analysis
sets every signal to 0.25 transitions per clock_sample period. The sign-off
workload on the routed partition (every channel in overlap, the RLS engine
loading and updating) measured a mean of 0.125 transitions per period over
all pins, clock pins included, and 30.4 mW at the typical corner, against the
flow's 62 mW at the slow corner with 0.25. The peak workload keeps all eight
channels in overlap and the RLS engine updating every slot, so its activity
lies between the two. The figure of 0.25 covers it with a margin of about
two. The figures below are estimates at the slow corner, after placement and
before the clock tree.

========= ========= ========= ================================================
level     VDD       VSS       note
========= ========= ========= ================================================
dgm_part  0.39%     0.38%     worst at the channel clock gates
dgm_top   0.59%     0.47%     VDD at the fabric clock mux, VSS at u_part1
========= ========= ========= ================================================

The top's figure takes each partition at 62 mW drawn through its pins and
gives the clock muxes, like the clock gates, the power of one clock buffer,
since before the tree they would carry the whole clock net's switching.

Scan
----

Every register is swapped for its scan twin after the floorplan. After a first
placement, the registers of a level are ordered in horizontal strips from the
north edge and cut into 16 equal chains. Each partition segment ends in a
lockup latch (sg13g2_dllrq_1) before scan_out. At the top each chain runs from
scan_in through a first segment, a lockup latch, u_part0 to u_part3, and a
last segment of four north-strip registers, the 64 nearest the scan_out pins,
with a lockup latch at every change of clock tree. The tck, clk_fabric and
clk_sample registers count as separate trees, although test mode puts tck on
all of them. The TAP's 75 registers, clocked straight from the tck pin, go
back to their plain flops and stay out of the chains (see the test document).
In the column outline the latches ahead of u_part0 stand beside its scan
inputs and take u_part0's own clock, from two buffers beside its clock pin
that hang on the net of that pin, eight latches each; in the row they hang
on the tree of the last register of their first segment.

In the scan modes tck reaches the I/O registers, the north strip and the
partitions through the sample clock muxes, the fabric registers through the
fabric clock mux and the TAP directly. The clock-tree stage builds the trees
behind the muxes first and then the tree from the tck pin, and in up to five
rounds measures each group's mean tck arrival and asks the tree for the
offset, until every group lies within 0.1 ns of the others. The TAP's TDO
register, on the falling edge behind a clock inverter, hangs on a leaf of
the tree near the tck pin, outside the groups, and stood about 1.2 ns ahead
of tck's mean at the slow corner (runs/021). After the rounds the stage puts
sg13g2_buf_2 cells between that leaf and the inverter, beside it, counted
as for the I/O registers' delay buffers: it measures the register's falling
edge arrival less half the period against tck's mean, adds buffers for the
offset, and counts again from the delay that these gave (about 0.115 ns
each), until the offset is under 0.1 ns. Eight did on the trial layouts of
runs/022. The stage prints the spread of tck arrival over every register at
both corners.

A synchronizer's first stage is always followed in its chain by its own second
stage, so that it feeds nothing but that stage. No chain end, cut or lockup
latch falls between the two. Where synthesis shares the constant that held a
scan_out port with other loads, that net is renamed when the port gets its
chain, or a netlist written from the layout would join it to the port again.
The chains are written to build/LEVEL/chains.json.
