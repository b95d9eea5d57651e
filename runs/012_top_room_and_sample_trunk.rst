Run 012: room for the top and a trunk for the sample clock
==========================================================

The clock-tree stage of the top stopped at detailed placement in run 009,
287 sites short for the port buffers beside the fixed I/O registers and
8,025 sites short after repair, with the north strip at about 90% of the
room the placer was allowed. The sample clock mux stood in the north strip,
1.4 mm from its pin, and the tree could not place a buffer on the way to the
I/O registers. This run gives the top room, moves the mux to its pin, adds a
clock trunk up the central channel and sets the top's stage settings. All
runs were made with make on the partition views of run 010; the partition's
own stages reran on the changed scripts and gave identical databases and
views (same checksums for 4_place, 5_cts, final and the three libraries).

Room
----

The die grows from 1674.54 um to 1712.34 um (453 rows, 6.986 mm2, 2.38:1),
all of it in the north strip (226.80 um to 264.60 um). The side margins lose
their 20% blockage. The placement stage buffers the ports before its first
global placement, and each I/O register keeps a gap of 2.88 um on its east
side, where the placer puts that register's port buffer: all 344 south port
buffers now stand in the south strip, and the 20% blockage there leaves
48 um clear beside each I/O block for the registers' clock tree. A first
try with the 48 um alone put the buffers beside the blocks, and the south
strip's horizontal tracks overflowed at global route (450% at (3067, 43)).
With the gaps and only 12 um beside the blocks, the I/O registers' tree
reached 685 ps of slew at a register and the output paths missed by 1.1 ns.

After placement the cells take 68% of the north strip's room (its area less
the SRAMs and their keep-outs, 934,700 um2), 19% to 25% of the side margins
and 15% of the south strip; the floorplan checker reads 87.4% with the
partitions counted whole. The clock-tree stage passes detailed placement in
every trial, with no DPL error.

Sample clock
------------

The mux u_clock_mux_sample is fixed in the top row of the south strip, 12 um
west of the clk_sample pin, and clocks the 344 I/O registers. A trunk of six
fixed sg13g2_buf_8 cells carries clk_sample from the pin up the central
channel, 12 um east of the reset trunk, to a copy of the mux in the north
strip (clk_trunk_mux), which drives clk_sample_north: 4,493 sinks, the
north strip, the SRAMs and the partitions' clock pins. tck and test_mode
reach the copy from the north edge.

In the first trial the trunk hung on the mux output. The tree builder took
the trunk's input for one more leaf of the I/O registers' tree, so the
north sinks came 3.2 ns after the I/O registers (clk_sample latency 0.83 to
5.30 ns) and hold failed by 5.76 ns on tck paths through the muxes. With the
mux copy at the trunk's top and the I/O registers clocked 1.6 ns late
(clock_pin_delays, built as skew), the latency is 0.38 to 3.54 ns, the
extremes being lockup latches.

Results
-------

Slow corner for setup, both corners for hold. Trials in order; the last row
is the state left in the flow.

=================================== ========= ========= ============ ============ ========= ==============================
trial                               place WNS place TNS cts setup    cts hold     hold      global route
                                                        WNS / TNS    slow / fast  cells
=================================== ========= ========= ============ ============ ========= ==============================
run 009, 226.8 um strip, 0.80       -0.34     -22.2     DPL failed   .            .         .
room 24 um, margins open, 0.72      -1.00     -9.65     .            .            .         .
room 48 um, trunk on the mux        -0.15     -4.72     -4.01 / -140 -5.76 / -2.92 1,653     .
mux copy at the trunk's top         -0.73     -54.1     -0.86 / -1.5 +0.25 / +0.10 907       9% of die over, 450% south strip
register gaps, kit adjustments      0.00      0.00      -0.64 / -1.1 -2.14 / -1.06 188       11% over, 463% west margin
margins at 40%, 0.76                -7.86     -1339     .            .            .         .
0.80, tap and fabric late too       0.00      0.00      -0.28 / -0.6 -1.97 / -1.43 248       11% over, 369% at the trace
0.80, room 12 um                    0.00      0.00      -1.13 / -10  -2.30 / -1.60 403       10% over, 366% south strip
0.80, room 48 um                    0.00      0.00      -0.43 / -0.6 +0.11 / +0.10 689       9% over, 363% at the trace
=================================== ========= ========= ============ ============ ========= ==============================

In the last state the trees are:

================== ======= ============== ========== ===========
tree               sinks   from root (ns) skew (ns)  slew (ps)
================== ======= ============== ========== ===========
clk_sample_north   4,493   0.58 - 2.23    1.64       86
I/O registers      344     0.64 - 2.30    1.66       73
clk_fabric         144     0.51 - 0.52    0.005      46
tck (TAP)          78      1.65 - 1.68    0.03       46
================== ======= ============== ========== ===========

The skew of clk_sample_north is that of the partitions' clock pins, which
lead by their own insertion delay, and of the I/O tree the 1.6 ns asked for.
The remaining setup misses (-0.43 ns and -0.19 ns) are the scan_in and
scan_en port budgets into u_tap.tap_tdo, a falling-edge tck register: the
budgets count from the mean arrival of tck, which the sample registers
behind the muxes set, while the TAP's own tree reaches tap_tdo earlier. In
the trials where hold failed, the misses were tck paths from the TAP to
u_mbist_sync (-2.0 ns) and, in the scan modes, from the fabric registers to
the sample registers (-1.4 ns to -1.9 ns); the repair closed them with 689
to 907 cells where it could, and refused where the cells would have cost
the tck paths setup. Clocking the TAP 2.0 ns and the fabric registers 1.5 ns
late as well did not help and was taken out.

Global route
------------

No trial routes. Every global route stopped on overflow before timing
(route_congestion_iterations 50), so there is no timing on global routes and
no detailed route::

  [WARNING GRT-9012] 9% of the die asks for more than detailed routing can
  fill, up to 363% near (1627.2, 1612.8) um. With 34952 tracks over 115% and
  7896 gcell edges short of free tracks
  [WARNING GRT-1285] 1782 nets must cross the edge of the area from
  (1238.4, 50.4) to (2289.6, 1598.4) um, but at these settings the router
  counts 1538 tracks across it

The hotspot moves with the placement. With the partition's adjustments
(Metal2 0.65, Metal3 0.5) the north strip's west half had 970 tracks for
1,397 nets, so the top now keeps the kit's 0.05 on every layer. With open
margins at 0.72 the margins took 120,000 um2 of the RLS logic and 639 nets
had to climb to the north strip through 419 tracks; at 0.80 they take half
of that. The last hotspot is at the trace SRAM, in the middle of the north
strip. The north
strip, 264.6 um under two SRAMs and the supply buses, carries too few
horizontal tracks for the RLS engine, and nothing else on the top can pass
over the partitions.

Checks
------

On the last placement the floorplan checker passes all its checks (die area
6.986 mm2, aspect 2.383, 87.4%), with a new check that the clock trunk's
inner buffers stand in a channel: it read "0 of 6" and failed on a copy of
the DEF with the trunk moved out, and the channel check failed on a copy
with one port buffer moved into the central channel. The early sign-off
(signoff run signoff/dgm_top.toml --early build/dgm_top/4_place.def) ends in
SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed.

Open
----

- Routing of the top: 9% of the die over capacity at global route. It
  needs more routing room in the north strip (a lower density with the
  margins, the SRAMs' pin edges cleared further, signal tracks over the
  partitions on TopMetal1) or a smaller RLS engine.
- The tck port budgets into tap_tdo, and hold on tck and fabric paths in
  the scan modes (the TAP and fabric trees are not balanced against the
  sample trees behind the muxes).
- The ECO, final and sign-off stages of the top did not run.
