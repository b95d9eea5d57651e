Run 009: first clock tree of the top
====================================

The clock-tree stage ran once on the top's placement of this session
(setup WNS -2.81 ns, TNS -1069 ns at placement, 89% utilization), in a
scratch build and with the stage settings of the partition, to see how far
the top is from routing. It was not routed.

Trees
-----

The first try built one tree from tck through both clock muxes, with 4.1 ns
of skew and 848 ps of slew at a register. The stage now builds a tree on
each mux output and one on the tck port for the TAP's own registers:

============= ======= ============ =========== ==============
tree          sinks   latency (ns) skew (ns)   slew at a
                                               register (ps)
============= ======= ============ =========== ==============
clk_sample    4,320   0.88 - 5.60  4.71        703
clk_fabric    144     0.60 - 0.60  0.005       54
tck (TAP)     78      1.19 - 1.23  0.04        72
============= ======= ============ =========== ==============

Cause
-----

The late sinks are the 344 I/O registers in the south strip (clocked at 3.8
to 7.1 ns at the slow corner, against 3.5 to 3.8 ns for the rest of the
top's registers and 2.3 to 2.7 ns at the partitions' clock pins). The
sample clock mux stands in the north strip (2130.7, 1459.1), although
clk_sample enters at the centre of the south edge, and the channels between
the partitions are hard blockages, so the tree reaches the south strip over
1.4 mm with no place for a buffer on the way. The worst setup paths end at
those registers::

  Startpoint: u_reset_sync_sample.stage2$_DFF_PN0_
  Endpoint: gen_io[0].u_io_regs.part_hg_valid[1]$_DFF_PP0_
                                   -4.08   slack (VIOLATED)

After repair the stage ended at setup -5.70 ns, hold -2.39 ns (slow) and
-1.47 ns (fast), with 856 hold cells (1.8% of the cell area).

What it needs
-------------

- The sample clock mux beside the clk_sample pin, so that the south strip
  is clocked locally and one trunk rises through the central channel to
  the north strip, the RLS logic and the partitions' clock pins.
- Buffer sites for that trunk, or clock trunks allowed on TopMetal1
  (clock_layers), since a channel holds no cells.
- The top's stage settings (the partition's are in its configuration:
  cluster size, skew bound, SRAM clock lead, repair margins, routing
  adjustments, fill cells).

Unchecked
---------

Routing, the ECO stage and sign-off of the top.
