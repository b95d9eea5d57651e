Run 026: closing the column outline (t13 to t15)
===============================================

The column outline at 2.40:1 (t9, runs/025) was open on four counts: the
lockup latches ahead of u_part0 depended on the thread count, hold in the
scan modes missed on the crossing from the bridge into the configuration
master, clk_sample's port skew was over its limit, and the setup margin
rested on a list of scan links that the ECO left out. This record covers
the changes made for each count, the three layouts built with them, and
what stays open. Each layout was built with `make TOP_OUTLINE=column
final-top` on the partition of release 1.1.2 (its final DEF equal to
release 1.1.2's), and judged by a preview of the top's sign-off (slack,
electrical and clocks, `signoff run signoff/dgm_top.toml -D build=DIR
--only slack,electrical,clocks`). Drop, DRC, LVS, equivalence and the own
checks were not run on any of them.

Lockup latches ahead of u_part0 (1062543)
-----------------------------------------

In t9 the 16 latches between the top's first chain segments and u_part0
were clocked from the root of the last top register's tree, so the tree
builder hung them on whatever leaf was near, and at 8 threads that leaf
opened them 2.4 ns after u_part0's clock pin. Placement now puts each latch
beside the scan input that it drives, and again after timing-driven
placement; the clock tree stage, once the trees stand, drives them from two
buffers beside u_part0's clock pin that hang on the net of that pin, eight
latches each. The clock tree stage reports the arrivals at the slow corner:

====================================== ========
pin                                    arrival
====================================== ========
u_part0/clk_sample                     2.340 ns
scan_lockup_0_1/GATE_N                 2.526 ns
scan_lockup_15_2/GATE_N (the latest)   2.534 ns
====================================== ========

With the latches placed so, the top's placement at 4 and at 8 threads was
the same (the placed DEFs are equal), and so were the clock tree and global
route figures. The column's settings now pin 4 threads (layout_threads),
since that is where t9 was built; the row outline sets no count and keeps
the project's 8. Sign-off's preview of t13 read the links into u_part0's
scan inputs at +1.55 ns (t9: +0.037 ns, the worst path of the top).

Scan links in the flow's constraints (870525d, reverted in 7ee5d87)
-------------------------------------------------------------------

870525d had the flow's constraints hold the sample-clock setup of the scan
links between neighbouring partitions (u_part1 to u_part3's scan inputs,
u_part1's scan outputs into the column's chain segments) false, as the
functional modes do with the scan link check as proof, with tck still
timing them; the stage figures, the route stage's floor and the ECO's
repair then kept no lists of their own. The column's t13 was built so. On
the row outline, the released one, it moved the layout, since the clock
tree and route stages no longer repair those flow-only half-period links:

===================================== ============ ============ ============
row outline, top                      release      r1: 870525d  r2: r1 and
                                      1.1.2                     the lockup
                                                                clock
===================================== ============ ============ ============
ECO stage setup, slow                 +0.358 ns    +0.192 ns    +0.558 ns
hold cells                            464, 0.82%   632, 1.10%   586, 0.97%
sign-off preview setup                +0.165 ns    -0.058 ns    -0.080 ns
worst path                            gain_q[51]   lockup 13_1  cfg_wdata
                                      to pair_hold into u_part0 into u_part0
sign-off preview slew                 pass         not run      2.648 ns at
                                                                u_cfg_master
                                                                ._0661_/A
                                                                (2.507)
===================================== ============ ============ ============

In r2 the configuration bus into u_part0 runs through five buf_1 and buf_2
cells on 140 to 265 fF each, which the ECO read at +0.56 ns and sign-off
0.64 ns lower. The change was reverted for both outlines, so that the row
builds release 1.1.2's layout again (below); the column's figures below
were taken with it.

Hold from the bridge into the configuration master (9ddfc56)
------------------------------------------------------------

How the flow timed it: the flow's constraints leave test_mode free, so tck
reaches the bridge's request registers through the fabric clock's mux and
the configuration master's registers through the sample clock's trunk mux,
and the ECO stage repaired hold on these paths with its 0.06 ns margin. On
t9 it read the worst of them at +0.07 ns at the fast corner, where sign-off
read -0.081 ns; the master's leaf arrives 0.40 ns after the bridge's at the
fast corner in sign-off's reading and 0.25 ns after in the flow's
(1.886 / 1.489 ns against 1.69 / 1.44 ns). Over the groups, the request
registers stood 0.19 ns (slow) and 0.23 ns (fast) ahead of the master's on
tck.

First attempt: the tree clocked the request registers (47) 0.3 ns late at
the slow corner. On the global routes that followed, the repair found the
tree's skew intentional and repaired hold over the whole top: 1,150 hold
and delay cells (1.97%) against 686 after the clock tree, and 49,000 um2 of
cells more. It was dropped. The change kept gives the master's data and
address registers (46 clock pins, eco_hold_extra) 0.15 ns more hold
uncertainty while the ECO repairs, the difference measured on t9, and
nothing elsewhere. On t13 without it sign-off's preview already read the
crossing at +0.063 ns at the fast corner in the scan modes (its worst hold
path in every mode is elsewhere, +0.016 ns); with it the ECO stage put in 7
more hold cells (522, 0.93%).

clk_sample port skew (9ddfc56)
------------------------------

On t9 sign-off read the i/o registers' inputs 0.47 ns and their outputs
0.11 ns off the mean at the slow corner (gen_io[0]'s inputs 0.51 ns early),
where the clock tree stage had measured -0.335 and +0.286 ns: the i/o
registers' midpoint stood 0.155 ns earlier at sign-off. The alignment now
aims 0.15 ns late (io_align_target), and on t13 it put 10 delay buffers
at the mux's input. Sign-off's preview read the port skew at 0.365 ns
(gen_io[2].u_io_regs.mrg_valid[0], late), under the 0.4 ns aimed at; tck's
in the scan modes 0.313 ns.

The layouts
-----------

========================= ========== ========== ========== ============ ==========================
figure                    t9         t13        t13 + hold t14          t15
                          (runs/025)            margin
========================= ========== ========== ========== ============ ==========================
clock tree, setup / hold  +0.115 /   +0.194 /   as t13     0.000 /      0.000 /
cells                     589        471                   19, hold     585
                                                           -0.665 left
global route setup        -0.116     -0.636     as t13     overflow     -0.500
after route repair        +0.042     -0.021     as t13     .            -0.315, floor
routed, router violations 0          0          0          .            .
ECO setup / hold cells    +0.148 /   -0.015 /   -0.039 /   .            .
                          1.25%      0.92%      0.93%
sign-off setup            +0.037     -0.445     .          .            .
sign-off output setup     +1.06      -1.721     .          .            .
sign-off hold             -0.081     +0.016     .          .            .
clk_sample port skew      0.511      0.365      .          .            .
========================= ========== ========== ========== ============ ==========================

t13 is the flow of 9ddfc56 without the hold margin. t14 added to it a
budget of one sample period on the scan ports, taken on tck in the flow: the
clock tree stage's i/o alignment overshot (6 buffers gave +1.06 ns, 2 were
left at +0.27 ns), hold repair could not take 0.665 ns on
u_part1 -> gen_io[1] merged data for want of setup slack, and global route
overflowed (up to 297% near (907, 72) um, 554 gcell edges short), so the
budget was dropped. t15 took only the scan outputs' bound, on the sample
clock, and priced area at half the default (repair_area_per_period 40),
since the repairs had stopped with a third of the core free; the route
stage's repair ended at -0.315 ns on u_rls.e_phase[0] into the divided
covariances (p11/p12/p22_divided), below the floor of -0.15 ns, and the
layout stopped there. A mode of the layout tool in which its timing
foretells sign-off was tried on t13's routed database: it read setup at
-10.2 ns (scan_en into u_mbist_rls.bist_men) and was not used.

What stays open
---------------

The column is open on its setup margin. On t13 the ECO stage read
-0.015 ns and sign-off -0.445 ns, 81 endpoints, all in the RLS engine:

====================================================== ==========
path (sign-off, func, slow)                            slack
====================================================== ==========
u_rls.u_mult_c.partial_high[1] -> u_rls.c_a_q[3]       -0.445 ns
u_rls.load[28] -> scan_out[6] (functional bound)       -1.721 ns
====================================================== ==========

The first runs through an inv_8 on 311 fF, a nor2_1 that takes 0.83 ns on
a 0.44 ns slew, an a21oi_1 on 62 fF (0.69 ns) and a buf_2 on 267 fF: nets
of about a millimetre across the engine, which the free placement spreads
over the whole north strip and the column (picture 026_column_t13.png).
The flow reads the same endpoint at +0.06 ns; the 0.5 ns that the ECO
keeps in hand for sign-off's reading was not reached (the repair ended
short of it in its second round). The second is a chain end: the register
that ends chain 6 drives the engine's logic through a buffer tree with the
scan output at its far end, on buf_1 and buf_2 cells, because the flow
times the scan outputs on tck (24 ns) and not against the functional
modes' bound of one sample period. In t9 the same bound read +1.06 ns.

Sign-off's static drop at the peak workload (``--only ir``, with release
1.1.2's partition report for the partitions' power) fails on t13: VDD
1.288% (15.4 mV at clk_io_delay_f_5, 1958.92 / 320.85 um) and VSS 1.183%
(14.2 mV at clkbuf_16_51_0_clk_sample_north, 2142.00 / 294.45 um) against
1.0%. Both are at the column's foot, about 1.4 mm from the taps on the
north edge, where the i/o clock's delay buffers and the sample tree's
leaves stand; the row outline reads 0.409% / 0.507% (runs/025).

Every arrangement so far moves the engine's long nets (t9 +0.037 ns, t13
-0.445 ns, t15 stopped at route), so the margin is left to the placement
of 588,000 um2 of free logic. The row outline (release 1.1.2) stays the
released one; signoff/pending keeps the outline row with these figures.

Row outline at the landed commit
--------------------------------

With 870525d reverted, the make signoff of f04f56d from a clean clone
(026_make_signoff.txt) builds both levels' final DEFs of release 1.1.2 bit
for bit (SHA-256 of the top's 069175cd...68d8, the partition's
b2c24119...b5db, as in the make signoff run of runs/025).

That run ended "every level and check passed" in 7,083 s: dgm_part SIGNOFF
PASS (29 checks, with the pin-level bench as its second bench) and dgm_top
SIGNOFF PASS (30 checks, setup +0.165 ns, hold +0.006 ns, 190.08 mW), with
every own check passing; its figures equal those of runs/025
(runs/signoff.csv is unchanged). No release run was made on it. .ci/run
on a clean clone of f04f56d with an empty HOME ended "make ci passed" in
19 min 12 s.

Surviving mutants
-----------------

Release 1.1.2's runs left five survivors: in the partition 95 (the command
address register loading every cycle), 96 (a gain-table read repeating
after its grant), 103 (pair_offset loading every cycle) and 107 (the first
stage of the reset synchronizer stuck at 1); at the top 12 (the clear of
u_part3's memory test fail flags never pulsing). From the top's pins none
of the four partition changes can be seen (Verification, Mutants), but the
partition's own pins show each of them. A pin-level bench of the partition
(tests/unit/part/tb_dgm_part_pins.sv, ``make -C tests/unit/part pins``),
derived from the Interface document, checks the four cases and runs in the
partition's sign-off as a second bench:

========== ================================================ ===========================
mutant     check                                            on the mutated netlist
========== ================================================ ===========================
95         a gain-table read held off one cycle by a        0xf926e6a8 after 6 cycles,
           dropped write-back returns its own entry         expected 0x06d91957
96         bist_hold rising 0 to 4 cycles after a           0x00000000 after 4 cycles
           gain-table request: 0 after 3 or the entry
           after 5
103        pair outputs hold outside an answer              changed outside an answer
107        no answer to a request in the first two cycles   answered in cycle 2
           after the reset release
========== ================================================ ===========================

Each check failed on the mutated netlist of the partition's mutation run
and passed on the RTL (seeds 1 to 5). Mutant 12 changes nothing at the
top's pins: the fail flags are cleared at reset and set only by a checked
March read that mismatches, which a fault-free memory never gives. Every
run of both top-level testbenches was traced at every output change with
and without it, and the traces were identical in all 15 runs; the same
harness showed differences for a caught mutant. It stays a survivor.

The partition's sign-off with the new bench (``signoff run
signoff/dgm_part.toml --only bench,coverage,mutants,gatesim`` on release
1.1.2's partition) passed all four checks in 34 min: mutants 30 of 30 and
20 of 20 with no survivor (95, 96, 103 and 107 caught by the new bench;
by the top-level testbench alone, which binds at a release, 30 of 30 and
16 of 20), gatesim 20 of 20 runs on the synthesized and final netlists,
coverage 97.2% of lines and 94.7% of branches by the top-level testbench
alone.

Equivalence
-----------

Sign-off's equiv check proves the top's last netlist equal to its
synthesized netlist in full; its rtl check compares the synthesized top
with the RTL and proves 4,657 of 5,047 registers' next states, leaving 390
of 16,376 compare points (357 in the make signoff run of runs/025, the
count depends on whether its solver finishes under the machine's load) to
64 random runs of 20,000 cycles, which found no difference. All of them are
in the RLS engine:

============================================== ================ =====================
registers                                      undecided bits   logic
============================================== ================ =====================
u_mult_c, u_mult_d, u_mult_e, u_mult_n         297              signed products
partial_low and partial_high                                    32 x 8 to 32 x 17,
                                                                25 x 13 and 25 x 14
p11_divided, p12_divided, p22_divided          93               division by lambda:
(bits 0 to 30)                                                  a select by e_phase,
                                                                three shifts, a sum,
                                                                saturation
============================================== ================ =====================

Synthesis builds every RLS product as a radix-4 Booth multiplier with its
own compressor tree, and the check's reference is a plain reading of the
product; on a bare 32 x 17 signed product the check's own solver setting
leaves 42 of 49 bits open, whatever synthesis is asked for (speed, balanced
or area goal, and the setting for provable logic: 389 points each time, at
41,008, 36,906 and 41,135 cells). The divider's cone, cut out of the
netlist and compared alone with the RTL, proves in 0.24 s (and a single
changed gate in it is caught), so its points stay open only within the
check's whole comparison. Closing them at the cause would mean writing the
products as explicit Booth rows in the RTL, as the partition's
dgm_booth_mult does, which was not done. The project's own equivalence
step (tools/equiv.py, in make ci) proves the final netlist of each level
equal to its RTL in full, with scan_en held at 0, registers not paired one
to one, clock and reset glitches not looked for, and the partition
compared at its pins: on the layout of release 1.1.2 the top in 13 s and
the partition in 2 s. signoff/pending lists this as rtl_proof.
