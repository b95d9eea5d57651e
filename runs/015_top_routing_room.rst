Run 015: routing room of the top
================================

Run 013 left the top's global route with 29 gcell edges short at a placement
density of 0.85, 622 at 0.80 and 1,039 at 0.88. This run counts, at cuts
through the north strip, the south strip, the side margins and the channels,
the nets that must cross each cut against the tracks that are left there,
and changes the outline and the grid where the counts point. Global route now
finishes with no gcell edge short of free tracks at densities of 0.82, 0.85
and 0.88.

The counts come from scripts/cut_table.tcl on the placed database. A net
counts at a cut when the bounding box of its pins crosses the cut line and
overlaps the region; buffers and inverters that the flow inserted are looked
through, so that a buffered net counts once. A track counts when no macro
obstruction, supply wire or supply via breaks it within 3.6 um of the cut
(half a global-routing cell), less the router's adjustment of 0.05. The
classes are nets inside the RLS engine, nets to a partition (the cfg\_,
pair\_, wb\_, bist\_ and scan buses and the data nets), clock and reset nets,
and the rest.

Cause
-----

On run 013's placement (the flow of commit 826b460), the north strip's
horizontal cuts were 84.0% used at x = 1,250 um, 82.9% at 2,000 um and 82.4%
at 1,000 um. The RLS engine's own nets were most of every cut (296 to 657),
the partition buses 61 to 169, and clock, reset and the rest under 170:

=========== ===== ===== ============= ====== ======= ======= =======
cut (um)    rls   bus   clock, reset  rest   total   tracks  use
=========== ===== ===== ============= ====== ======= ======= =======
x = 750     418   128   4             27     577     817     70.6%
x = 1,000   445   142   4             23     614     745     82.4%
x = 1,250   486   157   4             39     686     817     84.0%
x = 2,000   657   167   6             52     882     1,064   82.9%
x = 3,000   296   160   10            163    629     817     77.0%
=========== ===== ===== ============= ====== ======= ======= =======

The upright tracks told more. A level cut through the middle of the north
strip found 5,833 of its 16,907 Metal2, Metal4 and TopMetal1 tracks free;
the channels kept 88 to 90 of 175 and the side margins 211 of 472. The grid
put a via stack from Metal1 to TopMetal2 wherever a rail crossed a trunk. The
trunks are 9 um wide every 15 um, so every 3.78 um row broke 60% of the
upright tracks in the strips, margins and channels. The router's own count
agreed: in run 013's congestion report most upright gcell edges of the north
strip had 2 to 8 tracks of about 33. The side margins also held RLS logic
(176 RLS nets across the west margin at y = 1,250 um, 86.7% of what was left
there), and the south strip carried each partition's 86 I/O registers with
their port, hold and repair buffers (about 400 cells to a block) in 12 rows.

Changes
-------

- Grid (flow/pdn_top.tcl): the rails reach the trunks only through TopMetal1
  straps of 3 um, one under every third trunk across each strip, so that the
  two nets alternate every 45 um, and one under every trunk over a column of
  rows beside the partitions. The TopMetal1 jumpers under the north buses
  are 3 um wide too. The stacks now break about 7% of the strips' upright
  tracks. A rail carries at most 45 um of its row's current to a strap of its
  net.
- Rows (flow/floorplan.tcl): beside the partitions, and one row beyond them,
  rows stay only in the central channel (the sample clock and reset trunks)
  and in the band of the partitions' data pins in the west margin and the
  channels west of each partition (the antenna diodes at those pins). Rows
  elsewhere would need straps there. The route stage clears the channels'
  placement blockages before it places the diodes, which then move at most
  48.5 um instead of 205 um.
- Outline (flow/dgm_top.cfg.tcl, flow/floorplan.tcl): the west margin carries
  u_part0's data nets as a channel does and is 40 um wide; the east margin
  carries nothing and is 20 um; neither holds logic. The south strip grows
  from 12 to 18 rows (68.04 um), since in 12 rows the I/O block at the die's
  west edge overflowed 647 gcell edges with routes pushed over u_part0. The
  die height follows from the 7 mm2 ceiling, so the north strip gets the rest:
  309.96 um instead of 264.60 um. The die is 3,924.00 um by 1,780.38 um
  (6.986 mm2, 2.20:1).
- The clk_sample pin stands below the central channel rather than at the die
  centre, which is no longer the channel's; the data pins keep 10 um from the
  die corner.

Results
-------

The same cuts on this run's placement (density 0.85):

=========== ===== ===== ============= ====== ======= ======= =======
cut (um)    rls   bus   clock, reset  rest   total   tracks  use
=========== ===== ===== ============= ====== ======= ======= =======
x = 750     315   188   7             48     558     1,095   51.0%
x = 1,000   406   145   7             58     616     1,000   61.6%
x = 1,250   458   173   7             57     695     1,095   63.5%
x = 2,000   601   179   7             73     860     1,402   61.3%
x = 3,000   241   183   4             85     513     1,095   46.8%
=========== ===== ===== ============= ====== ======= ======= =======

No cut of the north strip is above 63.5% (80% asked); the level cuts find
15,511 of about 16,100 upright tracks free; the channels keep 140 to 176
tracks with at most 52.1% used, the west margin 140 to 173 with 22.9%.

===================================== ========================================= ==========================
trial                                 global route                              setup after repair (slow)
===================================== ========================================= ==========================
run 013, density 0.85                 29 edges short, 211% at (1354, 1598)      .
margins 40/20, strip 45.36, 0.85      978 edges short, 592% at (130, 43)        .
south strip 68.04, density 0.85       no edge short (5 over the adjusted        -0.674 ns
                                      capacity, all with free tracks)
south strip 68.04, density 0.82       no edge short (31 over, all free)         -1.238 ns
south strip 68.04, density 0.88       no edge short (20 over, all free)         -0.618 ns
===================================== ========================================= ==========================

In every trial the only setup misses after repair are the scan_in[0] and
scan_en budgets into u_tap.tap_tdo, which the clock-tree stage sets, and
hold meets at both corners. The hold buffers after repair on the global
routes were 2.14% of the cell area at 0.85, 3.41% at 0.82 and 2.24% at
0.88, over the specification's 2%; most stand at the I/O registers (about
130 to a block), whose clock is built 1.6 ns late against the port budgets.

Partition area
--------------

The partition's outline was studied as a lever and left as it is. Counted
after scan, clock tree and repair, the routed partition stands at 64.9%
utilization of its 936.00 um by 1,402.38 um outline (62.0% at the
floorplan). Synthesis at high effort and area recovery after setup repair
(a slack margin of 0.5 ns kept) saved 1.3% of the standard cells (495,493 to
489,170 um2 final) for 0.25 ns of setup slack (+0.650 ns at sign-off's
slack check). Held to 62% counted after repair, the outline would grow to
954.72 um by 1,428.84 um; held to 62% at the floorplan it would shrink by
0.5% (933.60 um by 1,398.60 um), and that trial broke rule NW.b1 at the
north-west corner of history window 1. Neither pays for a new sign-off of
the partition. The registers that could go are listed for a later RTL
change: the Booth multipliers' fourth-stage register (736 bits a
partition, a pipeline stage, so the latency table changes), and two-row
registers in place of four-row ones in gain correction (132 bits) and
crossfade (240 bits); together about 6.7% of the outline, by synthesis
estimate only.

Not done
--------

The RLS engine was not given a region or an order along the strip, and the
buses were not pipelined: with the grid and outline changed, no cut needs
it.
