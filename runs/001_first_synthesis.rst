Run 001: first full-size synthesis
==================================

Both levels were synthesized at full size (CHANNELS = 2) from the RTL as of
commit 282d222, with the slow-corner library, the technology LEF for wire
estimates and registers kept as written. The top black-boxes the partition,
timed by the partition's slow view.

CHANNELS stays at 2. At 2 the partition has 23,530 cells against the planned
24,000, and the design comes to about 134,000 cells against the planned
128,000. At 1 the partition would hold about 13,700 and the throughput would
halve, which the specification accepts only as a fallback.

Partition (dgm_part)
--------------------

======================================= ======
unit                                     cells
======================================= ======
channel 0 datapath (g_chan[0].u_chan)    9,928
channel 1 datapath (g_chan[1].u_chan)    9,930
config target (u_config)                 1,066
coefficient table and its SRAM wrapper     676
gain table and its SRAM wrapper            710
history windows, channels 0 and 1          446
pin registers and pair answer              772
total (4,225 registers)                 23,530
======================================= ======

Of one channel datapath, the fractional-delay filter takes 4,458 cells, the
crossfade 2,423, the gain correction 1,537 and the delay line 253.

Top (dgm_top, partitions excluded)
----------------------------------

======================================= ======
unit                                     cells
======================================= ======
RLS engine (u_rls)                      37,236
config master                              533
bridge                                     399
MBIST controllers (five)                   965
TAP                                        229
AHB-Lite slave                             195
I/O registers (four groups)                344
total (4,514 registers)                 40,017
======================================= ======

The top is 25% over its planned 32,000 cells, almost all in the RLS engine,
whose four shared multipliers take about 17,000 cells. The locked size limit
of the top (1.5 times 64,000 cells) is far from binding, and the top's area
fits its north strip (see the Floorplan document), so the engine was left as
it is.

Timing at synthesis
-------------------

============ =============================== ==================================
level        estimate with layout wires      ideal clocks, unsized
============ =============================== ==================================
dgm_part     met, 0.10 ns to spare           -0.47 ns, channel crossfade
dgm_top      -0.06 ns                        -1.50 ns, RLS engine multiplier
============ =============================== ==================================

Both are within reach of placement, which repairs and sizes; the placed
figures are in the later runs.
