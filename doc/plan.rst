Vredenburg-DGM specification
============================

Vredenburg-DGM merges the high-gain (HG) and low-gain (LG) 12-bit ADC streams of
eight APD channels into one 16-bit sample per channel per cycle at 150 MHz, that
is 1,200 Msample/s in all. The LG stream is aligned to the HG stream by an
integer delay and a 4-tap fractional-delay filter, scaled by the channel's gain
ratio and offset, and blended with HG across the overlap region. A shared
recursive-least-squares (RLS) engine refines each channel's gain and offset from
aligned overlap pairs. The design is built in IHP SG13G2 with the kit's standard
cells and SRAM macros only.

This document is the specification. The ports, buses, number formats and the
address map are in the Interface document, the channel arithmetic in the
Channel datapath document, the estimator in the RLS engine document, the test
access in the Test document and the layout in the Floorplan document.

Levels
------

=========== ========== ========= =================================
level       module     instances sign-off configuration
=========== ========== ========= =================================
top         dgm_top    1         dgm_top
partition   dgm_part   4         dgm_part (u_part0 to u_part3)
=========== ========== ========= =================================

The sizing parameter CHANNELS gives the channels per partition. It is 2, and the
design also builds at 1, where channels 4 to 7 do not exist and the throughput is
halved. Channel c lives in partition c / CHANNELS as local channel c mod
CHANNELS. The partition is hardened once and placed four times, all in R0, so
every instance is identical down to its layout.

Clocks
------

=========== ============ ========= ============================================
clock       source port  period    contents
=========== ============ ========= ============================================
clk_sample  clk_sample   6.666 ns  datapaths, partitions, RLS engine, config
                                   master, MBIST controllers
clk_fabric  clk_fabric   10.0 ns   AHB-Lite slave and its half of the bridge
tck         tck          40.0 ns   TAP; every register in the scan modes
=========== ============ ========= ============================================

The three clocks are mutually asynchronous. Setup uncertainty is 3% of each
period (0.200, 0.300 and 1.200 ns) and hold uncertainty is 0.050 ns. Setup is
closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners,
with 5% on-chip variation on cells and nets.

In test mode a clock mux at the root of clk_sample and of clk_fabric selects
tck, so that one clock reaches every register in the scan modes. Every SRAM is
clocked by the ungated clk_sample. Each channel has one clock gate whose test
enable is test_mode.

Modes
-----

============= ========================== =========================================
mode          clocks timed               held by case analysis
============= ========================== =========================================
func          clk_sample, clk_fabric,    test_mode = 0, scan_en = 0
              tck
scan_shift    tck on every register      test_mode = 1, scan_en = 1
scan_capture  tck on every register      test_mode = 1, scan_en = 0
mbist         clk_sample, clk_fabric,    test_mode = 0, scan_en = 0
              tck
============= ========================== =========================================

Memory BIST runs at the full 150 MHz in the mbist mode, started from the TAP.
The mbist mode differs from func only in the paths that the BIST enables open,
so both are timed with the same clocks and budgets.

Resets
------

rst_sample_n, rst_fabric_n and trst_n are active low, asserted asynchronously
and released through a two-stage synchronizer in their own domain. Each
partition receives the top's synchronized sample reset and synchronizes it
again. In test mode the synchronizers are bypassed, so that the reset pins
control every register during scan capture.

What a reset of one domain alone does, each reset's minimum length and the
outcome of an AHB transfer cut by a reset are given in the Interface document
(top registers and AHB port). In short, a sample reset clears the datapaths,
the RLS engine, the config master and the sample half of the bridge, sets the
tables-invalid status and ends any AHB transfer to the sample domain with an
ERROR. The SRAM contents are kept, but a reset that lands during a table write
can corrupt a row, so software must reload the tables and mark them valid
before the RLS engine runs again.

Data flow and latency
---------------------

A sample presented to the HG input pins in cycle n leaves on mrg_data in cycle
n + 14, on every channel and at every delay setting. The LG stream takes the
same path plus its alignment delay.

======== =================================================================
cycle    stage
======== =================================================================
1        top input register
2        partition ingress register
3        delay-line tap select, HG delay match
4 to 8   fractional-delay filter: Booth encoding and partial products,
         compression, carry-propagate add, pair add or subtract, tap sum
         and rounding
9 to 10  gain multiply, offset add, overlap flag
11 to 12 crossfade weight and blend, saturation
13       partition egress register
14       top output register
======== =================================================================

The LG delay line shifts every cycle and keeps a valid bit per entry, so a gap
in either ADC stream travels with its samples. mrg_valid is 1, and an overlap
pair is written, only when the HG sample and all four LG taps are valid and the
channel is enabled.

The filter pairs its taps as in the paper "Performance Enhancement on Digital
Signal Processors with Complex Arithmetic Capability" (IEICE Transactions on
Fundamentals, February 1999), section 2, where a node with two real-coefficient
input branches is computed by one unit that forms both products and combines
them in one shared adder. Here each of two dual-product units computes
c0 x0 + c1 x1 or c2 x2 + c3 x3 from two pipelined radix-4 Booth multipliers and
one add/subtract.

Memories
--------

================== ==================================== ======= ==========================
memory             macro                                count   port use
================== ==================================== ======= ==========================
history window     RM_IHPSG13_2P_256x32_c2_bm_bist      8       A writes pairs; B reads
                                                                 for the RLS engine or the
                                                                 register port (frozen)
coefficient table  RM_IHPSG13_1P_256x48_c2_bm_bist      4       loads; register port
gain table         RM_IHPSG13_1P_256x64_c2_bm_bist      4       reloads, write-backs;
                                                                 register port
seed table         RM_IHPSG13_1P_256x16_c2_bm_bist      1       one read per RLS slot;
                                                                 register port
estimate trace     RM_IHPSG13_1P_256x64_c2_bm_bist      1       one write per update;
                                                                 register port (frozen)
================== ==================================== ======= ==========================

Each macro sits behind a wrapper with its BIST collar and its DOUT flip-flop.
The macro's clock to DOUT is 5.32 ns at the slow corner, so with 5% OCV and
0.2 ns of uncertainty only about 0.9 ns remains of the period. DOUT therefore
goes straight into a flip-flop placed beside the macro's pins, and the macro's
clock must not arrive later than that flip-flop's. A_DLY and B_DLY are tied
to 1.

Before BIST_EN changes, in either direction, the RLS engine and all table
loads, pair writes and write-backs are halted and every functional MEN is held
at 0, with at least one idle cycle before and after the change. March C-
leaves the tables holding test patterns, so after a test the RLS engine stays
halted and the tables-invalid status stays set until software reloads the
tables and marks them valid.

Clock-domain crossings
----------------------

=========== =========== ====================================== ========================
from        to          what                                   scheme
=========== =========== ====================================== ========================
clk_fabric  clk_sample  bridge request                         two-stage synchronizer;
                                                               address and data held
clk_sample  clk_fabric  bridge acknowledge, read data, sample  two-stage synchronizer;
                        reset status                           read data held
tck         clk_sample  MBIST start and controller select      synchronizer; select held
clk_sample  tck         MBIST busy, done and fail flags        synchronizer; flags held
clk_sample  clk_fabric  sample reset, into the bridge's fabric two-stage synchronizer
                        half
clk_fabric  clk_sample  fabric reset, into the bridge's sample two-stage synchronizer
                        half
pins        every       resets                                 reset synchronizer
            domain
=========== =========== ====================================== ========================

Each crossing is bounded in the constraints by a maximum delay of one period of
the faster clock, and its held data are stable for at least two cycles of the
receiving clock before they are sampled.

RLS engine
----------

The engine starts one update every 4 cycles. Slot s serves channel s mod 8,
whether or not the channel is enabled, so every channel is served every 32
cycles. A slot with no fresh pair changes nothing. The state of a channel is
read at the start of its slot and written back at most 31 cycles later, before
the same channel's next slot. Each pair carries the channel's working gain,
offset, 4-bit reload tag and a reload flag. When the flag is set or the tag
differs from the engine's copy, the engine loads the working values, resets
the covariance and writes nothing back for that slot. A write-back carries the
tag of its pair, and the partition drops one whose tag is stale, one that
arrives while the reload flag is set, and one that arrives while a reload of
that channel is in progress. The arithmetic and the covariance bound are given
in the RLS engine document.

Scan
----

There are 16 chains. Chain i runs from scan_in[i] through a first top segment,
a lockup latch, u_part0 to u_part3, and a last top segment of rising-edge
flip-flops on the tck tree near the scan pins, to scan_out[i]. Every partition
segment ends with a lockup latch, which covers the crossing into the next
partition and back into the top. The top places a lockup latch wherever a
chain passes from one clock tree to another. Chains are stitched by placement
at each level. The four partition segments are identical, and the top's
segments are balanced, so all chain lengths agree within 2%. Hold buffers stay
under 2% of cell area at each level.

Budgets
-------

============================ =============================================
item                         budget
============================ =============================================
partition                    24,000 cells, 4 SRAMs, about 1.05 mm2
top                          32,000 cells, 2 SRAMs, about 1.0 mm2
total                        about 128,000 cells, 5.5 mm2, at most 7 mm2
setup                        slow corner, 5% OCV, every mode
hold                         slow and fast corners, every mode
placed trial                 setup within 5% of the period at the slow corner
throughput                   8 merged samples per cycle (1,200 Msample/s)
latency                      14 cycles, every channel
static IR drop               1.6% at the peak workload: 1.0% in the top's
                             grid and 0.6% in a partition
============================ =============================================

The static drop limit of 2% at 1.25 times the peak workload is 1.6% at the
workload itself, since the drop is proportional to the current. The top's grid
and a partition's grid are in series, so their drops add, and the limit is
shared as 1.0% and 0.6%.
