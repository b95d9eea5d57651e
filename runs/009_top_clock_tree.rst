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

Second trial
------------

On the next placement of the top (setup WNS -0.34 ns, TNS -22.2 ns, 90%
utilization, I/O registers fixed under their pins, a reset trunk down the
central channel) the stage stopped twice at detailed placement::

  [ERROR DPL-0036] Detailed placement failed, 287 sites short

first for the 456 port buffers (269 inputs, 187 outputs), which have no
sites beside the fixed I/O registers, and then, with the port buffers left
out, for the repairs (8,025 sites short after 4,719 repair buffers and
1,206 hold cells). The sample tree itself had improved: 4,853 sinks,
latency 1.74 to 3.41 ns, 84 ps of slew at the registers. The SRAMs led
their DOUT registers by only 0.06 to 0.09 ns at the slow corner and -0.009
to 0.018 ns at the fast one.

So the top needs room before its clock tree: port buffers placed with the
I/O registers (buffer_ports ahead of fixing them), and sites for the tree
and repairs (the top's logic stands at 90% of the room it is allowed).

Unchecked
---------

Routing, the ECO stage and sign-off of the top.
