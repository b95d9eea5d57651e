Run 023: the top at about 2.5:1 with a logic column between u_part1 and u_part2
==================================================================================

The plan's revision asks for a top of about 4,176 x 1,670.76 um (2.5:1) with
a column of about 292 um between u_part1 and u_part2 that holds the RLS
engine in a placement region, the seed table at the north edge beside the
column's head and the trace where the north strip's cut is least loaded.
Eight arrangements were laid out from the release 1.1 synthesis and
partition (5457aae), each judged on the placed trial: the cut table
(scripts/cut_table.tcl, every 250 um of the strip and seven heights of each
column), a global route of the placed database (the flow's layers and
adjustments, no clock tree yet), placed timing at the slow corner and the
flow's static drop estimate at the peak workload. Four went on into the
whole flow (t4, t6, t7, t8). The scripts take the arrangement from settings; the last one
is the column block at the end of flow/dgm_top.cfg.tcl, built with
``make TOP_OUTLINE=column``.

The RLS engine's size
---------------------

The plan's figure of about 376,000 um2 for the RLS engine is the area of
its own cells without its four multipliers. Counted whole, the engine has
39,100 cells and 600,000 um2 in the synthesized netlist and 588,000 um2
once the synthesis buffers are removed (u_rls.u_mult_c, _d, _e and _n hold
166,000 um2 of it). The column, 288 um x 1,402 um inside its halos, has
404,000 um2, so at the placement density of 0.82 the column holds about
330,000 um2 and some 390,000 um2 of the engine's area must stand in the
strip. That is the engine in the strip on both sides of the column, which
the review found to load the strip's cuts past 80%.

Trials
------

All figures are from the placed database. Cut: the most loaded cut of the
north strip and the column, in % of the tracks less the router's
adjustment. Overflow: the share of the die that global route finds short
of tracks (the router's own estimate). Setup: worst slack at the slow corner
after the placement stage's repairs.

==== ============================ =============================================== ========= ======== ============== =======
trial outline                      arrangement                                     strip cut column   overflow       setup
==== ============================ =============================================== ========= ======== ============== =======
r    3,924.00 x 1,780.38, 2.20:1   release 1.1: no column, logic in a 310 um strip   73.2%     49.3%   none            +0.69
t1   4,176.48 x 1,670.76, 2.50:1   as planned: RLS region over the column and the    89.6%     55.2%   21% of the die  -0.99
                                   strip at its head (0.93 density), seed over the
                                   column's head, trace at the east end
t2   4,176.48 x 1,670.76, 2.50:1   t1, seed at the column's foot, the configuration  84.3%     63.5%   37%             -2.90
                                   master, bridge and bus slave fenced over the
                                   column's head
t3   4,265.28 x 1,640.52, 2.60:1   t2 with a wider column (381 um), the region at    91.5%     44.9%   35%             -5.41
                                   0.75, the seed at the west end
t4   4,176.48 x 1,670.76, 2.50:1   no RLS region, central fence, seed at the west    91.0%     52.5%   6%              -0.70
                                   end, trace at the east end (4 cuts over 80%)
t5   4,176.48 x 1,670.76, 2.50:1   t4 with only the four multipliers fenced into    151.5%     70.2%   27%             -8.48
                                   the column
t6   4,091.04 x 1,704.78, 2.40:1   t4 at 2.40:1 (column 207 um, strip 234 um)        70.6%     52.9%   none            +0.39
t8   4,091.04 x 1,704.78, 2.40:1   t6 with the column's foot held to 20% density,    75.6%     66.4%   see below       +0.30
                                   eight i/o clock buffers, middle scan segments
==== ============================ =============================================== ========= ======== ============== =======

In t1 the seed table stood over the column's head, where every net that
crosses the middle of the strip passes, and the 81 um under it carried 90%
of its tracks. The region was too small for 588,000 um2 at 0.82, so the
placer raised the density to 0.93 (0.89 in t2), and global route found 21%
and 37% of the die short of tracks, over the column and along the strip;
nets from the column's cells to the strip's then routed across the
partitions, where only the top's thin layers are free. The placed setup
misses are the configuration read path from u_part2 in t1 (the
configuration master was pushed 700 um west of the column's head by the
region) and reset fan-out paths into the region in t2, t3 and t5. t3 gave
the column more width at 2.6:1 and lowered the region to 0.75, but the
strip fell to 170 um and its cuts rose. Without a region (t4), the placer
spread the engine over the column and the whole strip and overflow fell to
6%; four cuts of the 200 um strip stayed over 80% (1,250 to 1,750 um, where
the engine's nets cross the strip to the multipliers), and the whole flow
stopped at global route (8% short, at the column's foot and in the south
strip near u_part3). Fencing only the multipliers into the column (t5)
sent their operands and results along the strip (up to 899 engine nets at
one cut).

At 2.40:1, the plan's lower bound, the strip is 234 um (1,060 tracks) and
the column 207 um. With the engine placed freely (t6) every cut stays under
80% (the highest 70.6% at 1,000 um), global route of the placed database
finds no gcell short, and placed setup is +0.39 ns. The whole flow (t6)
then met its clock tree stage (setup 0.000, hold met, 815 hold cells,
1.61% of the cell area), but the repairs on the global routes ended at
-4.12 ns: registers of the column had been placed in the south strip beside
u_part2's i/o block, where the clock mux, the trunks, the port buffers and
u_part2's 86 data nets meet, and one of their nets took a 6.4 mm detour
(u_rls.u_mult_e.partial_high[24], 0.75 pF). t7 held the i/o blocks' rooms
to 20% as well, which moved the port buffers away from the i/o registers
(-2.67 ns on mrg_data at the clock tree stage) and was dropped. t8 holds
only the column's foot low (the strip under it and its lowest 60 um).

t8 went through its clock tree stage with setup -0.098 ns, hold met and
891 hold and delay cells (1.74% of the cell area, against 0.68% at the same
stage of release 1.1), and its repairs on the global routes ended at
-0.011 ns setup and -0.435 ns hold at the fast corner, which the ECO stage
repairs; global route found 7% of the die short (up to 149% at the south
strip near x = 936 um, u_part0's and u_part1's i/o blocks). Detailed routing
went from 37,524 violations after its first pass to 9,415, 2,225, 846 and
515 over 15 minutes, and had 458 left in the sixth iteration when the run
was stopped; release 1.1's top goes from 23,898 to 0 in three iterations
and 21 seconds.

Scan hops
---------

u_part1's scan outputs sit at its west end, 886 um from the column's west
edge, and u_part2's scan inputs at its west end, beside the column. At
2.4:1 the hop between them would be 1.14 mm against 0.93 mm across a plain
channel. The column outline gives each chain a middle segment of six
registers of the sample clock's main tree nearest the column's head (96 in
all, within 63 um of it in t8), after u_part1 and before a lockup latch
ahead of u_part2; the first segments are shortened to keep every chain at
307 to 311 registers. The hops are then 0.9 mm into the column and under
0.1 mm out of it. In the functional modes the link from u_part1's scan
outputs into the middle segments is a false path like the links into the
partitions' scan inputs, and scripts/scan_link_check.tcl proves it on the
top's netlist (each of u_part1's scan outputs ends only at SCD pins whose
SCE is scan_en, or at a partition's scan input); on the release 1.1
netlist it passes with each output reaching u_part2's scan input, and it
fails when pointed at u_part1's cfg_rdata[0], which reaches the
configuration master's logic.

Drop
----

The placement stage's drop estimate (activity 0.25 everywhere, five taps a
rail) read 13.67% / 4.63% (VDD / VSS) on t6 and 11.61% / 4.31% on the
release 1.1 placement, whose routed sign-off drop is 0.367% / 0.532%; the
estimate does not separate the column's foot and says little before the
clock tree and fill. No sign-off drop analysis of a column outline was run.

Outcome
-------

No column arrangement reached a routed, timed layout in this run, so the
outline stays at 2.20:1 (signoff/pending, floorplan_aspect) and release
1.1's outline stands. The 2.40:1 column with the engine placed freely is
the arrangement that the cut table and global route of the placed database
support; what limits it is routing in the south strip and the column's
foot, where the trunks, the i/o blocks and u_part2's data nets meet the
column's logic. Pictures of the placed databases (drawn by
scripts/layout_picture.tcl from each trial's placed DEF): release 1.1
(023_place_release_1_1.png), t1 (023_place_t1.png), t4 (023_place_t4.png)
and t8 (023_place_t8.png).

Not done: the column outline's clock plan (the i/o and tck group offsets
were left to the clock tree stage's rounds), its hold table, the
configuration master's read path at the new distances, sign-off of any
trial, and the documents' outline table, which describe the signed-off
outline. The sign-off configuration's inserted-scan entry holds u_part0's
scan inputs at 0; with the column's middle segments driving u_part2's scan
inputs, those would need the same entry. The trials ran from the release
1.1 synthesis and views; t6 to t8 were not repeated on the new views of
run 024.
