Run 017: the top's first detailed route
=======================================

With the routing room of run 015 and the scan clocking of run 016, the top
went through global route but stopped on the way to a clean detailed route
four times. This run records each stop, its cause and the fix, and the
first routed top: no router violation, setup +0.212 ns at the slow corner,
hold +0.187 / +0.076 ns, hold buffers 1.95% of the cell area, and the ECO
stage finds nothing to mend on extracted wires.

Stops and fixes
---------------

================================= ============================================= ==============================================
stop                              cause                                         fix
================================= ============================================= ==============================================
DRT-0073: 723 partition pins      the partition's abstract bloated Metal2 to    flow/abstract.tcl: above Metal1 the
without an access point (every    Metal5 0.63 um past its outline, as far as    obstructions stop at the outline; the pins
pin on its north edge)            its edge rails reach, which shut in the       on the north edge are reached from outside
                                  pins that end at the edge
global route overflow again       the channels' placement blockages, cleared    flow/route.tcl: the blockages return after
(197% at the west margin's pin    so that the antenna diodes could stand in     the diodes are fixed, cut row by row around
band) after timing repair         the rows beside the data pins, let repair     them, so that no repair buffer enters a
                                  buffers into those rows                       channel
router markers: 522 metal         the TopMetal1 straps reached 0.9 um past the  flow/floorplan.tcl: the first and last rows
outside the die, 15 spacing on    die edges to enclose the vias of the edge     go, so no rail lies on a die edge and no
TopMetal1                         rails, which lie half outside; the north      strap passes it; flow/pdn_top.tcl: the north
                                  straps stopped 1.37 um from the partition     straps start on the partition's edge and join
                                  pins' ends, under the layer's 1.64 um         its pins of the same net
setup -1.78 ns on merged outputs  hold repair on the ports: the i/o registers'  flow/place.tcl: the i/o registers' clock
of u_part0's block, hold buffers  tree, which starts at the south pin, stood    passes a chain of twelve of the trunk's
3.03% of the cell area            0.6 to 1.1 ns ahead of the mean arrival that  buffers (sg13g2_buf_8) behind the mux; the
                                  the budgets count from, so every output got   block of u_part0 keeps room for buffers on
                                  up to four delay cells (673 of 1,808 hold     its west side instead of meeting the die edge
                                  buffers drove an output port)
================================= ============================================= ==============================================

Asking the tree builder for the i/o registers' latency did not serve.
Asked for 1.6 ns, then 2.2 ns, the registers still arrived 0.64 ns (slow)
ahead of the north strip's mean; in rounds that asked for the measured
difference, their offset went from -0.61 to -2.22, -0.15 and +2.93 ns. A
chain of the trunk's own cell keeps the two sides tracking over the corners;
six buffers left -0.61 ns and twelve were taken. The tck groups, which the
clock-tree stage balances in rounds (run 016), stayed within +0.225 ns.

Results
-------

Top at density 0.85 (commit of this record), partition views of the same
flow; slow corner for setup, both for hold, in ns:

============================== ========= ========= ========= ===========
stage                          setup     hold slow hold fast hold cells
============================== ========= ========= ========= ===========
clock tree                     +0.133    +0.218    +0.100    611, 1.33%
global route, before repair    +0.016    -0.052    -0.126    611, 1.33%
global route, repaired         +0.219    +0.291    +0.102    909, 1.95%
detailed route                 +0.212    +0.187    +0.076    909, 1.95%
ECO stage (extracted)          +0.212    +0.187    +0.076    909, 1.95%
============================== ========= ========= ========= ===========

Global route left no gcell edge short of free tracks; detailed route ended
with no violation in 29 s. Each fix above was rerun from the stage that it
changed.

Not checked here
----------------

The sign-off of the routed top, flat timing and the final-netlist
simulations are recorded with the sign-off run.
