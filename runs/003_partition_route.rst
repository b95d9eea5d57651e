Run 003: partition clock tree, routing, ECO stage and GDS
=========================================================

The partition went from placement to a merged GDS for the first time, with
the stages 5_cts, 6_route, 7_eco and final. Figures are the flow's own, at
8 threads.

Clock tree
----------

The first tree, with leaves of at most 8 sinks and a buffer distance of
160 um, came out 29 levels deep with 920 ps of skew::

  [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart
  [INFO CTS-0102]  Path depth 17 - 29
  [INFO CTS-0901]  Latency 1420.2 - 2340.5 ps, skew 920.2 ps

Without a buffer distance and with the skew held to 0.15 ns the tree had 11
levels and 82 ps of skew, but every SRAM was clocked 0.12 to 0.16 ns after
the registers that take its read data, which the specification forbids::

  sram clock u_gain_table.u_sram.g_256x64.u_macro  A slow macro 1.609 ns, first DOUT register 1.445 ns, lead -0.164 ns

The SRAM clock pins now get a latency of -0.5 ns before the tree, which the
tree builder turns into skew. Each SRAM leads its DOUT registers by 0.31 to
0.36 ns at the slow corner and 0.12 to 0.16 ns at the fast one, and its
inputs gain the same amount of hold margin. The stage checks the lead on
every run.

First sign-off of the layout
----------------------------

The layout checks of the sign-off (slack, electrical, clocks, routing,
antenna, placement, macros, grid) failed two items:

- port_buffers: 168 ports met logic with no buffer. The clock-tree stage
  now buffers every port first (172 inputs, 154 outputs).
- slew at B_MEN of history window 1: 0.61 ns against 0.595 ns at the slow
  corner, where the flow's own repair saw no fault. Repairs now keep 20% of
  each slew and capacitance limit in hand, since the sign-off reads wires
  about a tenth heavier than the flow's estimate.

With both changes all eight checks passed (setup slack 0.846 ns, hold 0.072
ns, no router marker).

Results
-------

Figures of the build that was signed off (run 010), with the floorplan
changes of this session:

====================== ========== ========== ========== ========== ======
stage                  run time   setup WNS  hold slow  hold fast  hold
                       (s)        (ns)       (ns)       (ns)       cells
====================== ========== ========== ========== ========== ======
4_place                12         +0.60      (ideal)    (ideal)    0
5_cts                  22         +0.985     +0.183     +0.101     154
6_route, global        12         +0.771     +0.036     -0.038     154
6_route, repaired      5          +0.857     +0.212     +0.100     192
6_route, detailed      27         +0.942     +0.162     +0.073     192
7_eco                  3          +0.942     +0.162     +0.073     192
final (fill), GDS      4, 20      .          .          .          192
====================== ========== ========== ========== ========== ======

The slack is the worst over the flow's modes, on extracted wires from the
detailed route on; TNS is 0 at every stage from 5_cts on, except -0.048 ns
of hold at the fast corner on the global routes, which the repair there
closed. Global routing ended with no overflow beyond the real tracks (622
gcell edges over the adjusted capacity, all with free tracks), and detailed
routing with 0 markers; 1.63 m of wire and 202,940 vias. Antenna repair
added 99 jumpers and one diode. Hold cells take 3,054 um2, 0.62% of the
cell area (limit 2%). The clock tree has 772 buffers, 7 to 14 levels deep,
latency 1.08 to 1.62 ns, 88 ps of slew at the registers. The SRAMs lead
their DOUT registers by 0.31 to 0.37 ns (slow) and 0.13 to 0.15 ns (fast).

The ECO stage found nothing to repair on extracted wires, so the routed
database stands as 7_eco. The whole partition, from synthesis to the
merged GDS and the three views, takes about 2 minutes.

Also found
----------

The kit's DRC deck then found one NW.b1 marker (PWell narrower than 1.8 um
between two NWells) at (339.56, 1282.59), the south-west corner of the
coefficient table: a row below the table reached its west halo, and that
row's NWell came within 1.8 um of the macro's corner. The keep-out under
the table now covers the halo's width too, and the deck is clean.
