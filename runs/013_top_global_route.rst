Run 013: global route of the top
================================

Run 012 left the top with 9% of the die over capacity at global route,
7,896 gcell edges short of tracks and 363% at the trace SRAM, in the middle
of the north strip. This run reads the congestion map, turns the two SRAMs
of the north strip round so that their pins face the logic, spreads them
apart along the strip and raises the placement density to 0.85. Global
route still overflows, on 29 gcell edges short in place of 7,896; there is
no detailed route. All runs were made with make route-top on the partition
views of run 010; the partition's floorplan reran on the changed script
and gave the same database (the later partition stages did not rerun), and
the partition's databases and views kept their checksums.

Cause
-----

The congestion report of run 012 holds 14,340 overflowing gcell edges,
7,367 vertical and 6,973 horizontal, almost all in the north strip between
x = 1,200 and 2,400 um. Over the trace (y 1,600 to 1,712 um) the vertical
edges had 0.4 to 3 tracks free and 2 to 5 used.

Both tables stood mirrored (MX) against the north edge. Their pins lie on
the south edge of their outline, so mirrored they lay on the die edge, at
y = 1,712.2 um, with the DOUT rows and the pin keep-outs on the other side
of the array. The SRAMs bar Metal2 to Metal4, so each of the 458 nets to
their pins climbed over 118.8 um of array, where only TopMetal1 (at 2.28 um
pitch, with supply straps) runs upright. The partition's coefficient table,
also at a north edge, stands R0 for this reason.

With the pins facing south, the overflow moved to the horizontal tracks
under the tables: the trace (784.5 um wide) and the seed table sat side by
side across the middle 1,061 um of the strip, where they take Metal3 out of
118.8 um of the strip's 253 um, and a cut through the middle of the strip
is crossed by 700 to 940 of the strip's nets (bounding boxes, run 012's
placement) against about 720 horizontal tracks under and over the tables.
Nothing horizontal passes over the partitions (their LEF bars Metal1 to
Metal5 and TopMetal2 carries the supply), so every net between the strip's
halves crosses there. Layer adjustments do not supply the difference: the
top already keeps 0.05 on every layer, and with the tables R0 in the middle
a global route with 0 on every layer (30 congestion iterations) left 6,616
edges short.

Changes
-------

- flow/floorplan.tcl (top only): the trace and the seed table stand R0,
  pins to the south. They are centred at fractions of the die width set in
  flow/dgm_top.cfg.tcl (trace_centre 0.25, seed_centre 0.75), which leaves
  the middle 1,500 um of the strip with Metal3 over its whole height. The
  tap ports stand just east of the trace and the bus ports just west of the
  seed table, between the tables.
- flow/dgm_top.cfg.tcl: trace_centre and seed_centre; place_density 0.85
  (was 0.80), which keeps more of the RLS logic out of the west margin.

Results
-------

Slow corner for setup, both corners for hold, after the clock-tree stage;
global route with the flow's settings (0.05 on every layer, 50 congestion
iterations). Trials in order; the last row is the state left in the flow.

====================================== ============= ============= ============================================
trial                                  cts setup     cts hold      global route
                                       WNS / TNS     slow / fast
====================================== ============= ============= ============================================
run 012, MX in the middle              -0.43 / -0.6  +0.11 / +0.10 9% over, 7,896 edges short, 363% at (1627, 1613)
R0 in the middle                       -0.43 / -0.6  +0.14 / +0.10 8% over, 4,548 edges, 230% at (3946, 1411)
R0 at the strip's ends                 -0.62 / -1.1  -1.63 / -0.88 11% over, 5,717 edges, 480% at (979, 43)
R0 at 0.25 and 0.75                    -0.87 / -1.7  +0.13 / +0.11 9% over, 622 edges, 213% at (1354, 1598)
R0 at 0.30 and 0.75                    -0.62 / -0.8  +0.16 / +0.10 10% over, 4,952 edges, 237% at (1584, 1598)
0.25 and 0.75, margins at 35%          -14.3 / -1780 -2.75 / -2.24 31% over, 43,256 edges, 1629% at (1080, 43)
0.25 and 0.75 (restored)               -0.87 / -1.7  +0.13 / +0.11 9% over, 622 edges, 213% at (1354, 1598)
0.25 and 0.75, density 0.85            -0.58 / -0.9  +0.18 / +0.10 9% over, 29 edges, 211% at (1354, 1598)
0.25 and 0.75, density 0.88            -0.96 / -1.6  +0.11 / +0.10 10% over, 1,039 edges, 376% at (115, 1411)
0.25 and 0.75, density 0.85 (restored) -0.58 / -0.9  +0.18 / +0.10 9% over, 29 edges, 211% at (1354, 1598)
====================================== ============= ============= ============================================

On the placements at 0.25 and 0.75, global route alone with 0 on every
layer in place of 0.05 left 893 edges short at density 0.80 (622 with
0.05) and 391 at 0.85 (29 with 0.05): the kit's small adjustment stays.
"Edges short" is the router's count of gcell edges short of free tracks;
its congestion report lists more edges one or two tracks over (4,728 at
0.85 against 14,340 in run 012, 5,890 tracks over against 20,915).

With the tables at the ends, the logic at the trace's pins filled the west
side margin and the margins' upright tracks overflowed (the margins hold
only Metal2, Metal4 and TopMetal1 upright, 108 um wide); the tck tree also
changed and hold failed by 1.63 ns on tck paths from u_part3 to the i/o
registers. At 0.30 the trace stood over the strip's busiest cut again. A
density limit of 35% on the side margins pushed the RLS logic into the
south strip (setup -14.3 ns) and was taken out.

At 0.80 the overflow was in three places: the upper west side margin
(510 nets across its top for 419 tracks; the logic there stood at 65% to
72% between y = 800 and 1,400 um), the central channel near the south
strip (upright, x 2,000 to 2,100 um, y 0 to 400 um) and the horizontal
tracks under the trace's east half. At 0.85 the margin no longer stops
the route (no area is reported short of tracks across its edge); what
remains is one or two tracks over a gcell under the trace (x 1,000 to
1,500 um), beside the bus ports west of the seed table (x 2,750 um) and in
the central channel.

The setup misses after the clock tree remain the scan_in and scan_en port
budgets into u_tap.tap_tdo (-0.58 ns in the state left, -0.87 ns at
0.80), which follow the tck tree (run 012) and move with the tap ports;
every other path meets, and hold meets at both corners.

Checks
------

On the placement left in the flow, scripts/check_floorplan.py passes
every check but two: it expects the seed table and the trace MX at the
north edge, and fails both on the R0 tables ("R0 at (2941.44, 1593.56),
MX at the north edge expected"). That check encodes the facing that put
the pins on the die edge; it needs to expect R0 there, as it does for the
partition's coefficient table. The pin-edge keep-outs hold no cell, the
north pins are all on the north edge and the chains are unchanged in
count and balance.

Open
----

- Global route of the top: 29 edges short (211% at the trace's pin edge
  near its east end). The horizontal tracks under the trace and the
  upright ones in the central channel near the south strip need a little
  more room: a wider keep-out at the trace's pin edge or a lower density
  under the trace are untried. The result moves much with small changes
  (0.80 to 0.85 to 0.88 gave 622, 29 and 1,039 edges), so judge each at
  global route.
- No detailed route, ECO or final stage of the top.
- The tck port budgets into tap_tdo (-0.87 ns after the clock tree) keep
  the top's setup below the route stage's floor of -0.15 ns, so a passing
  global route would still stop before detailed routing.
