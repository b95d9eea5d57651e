Run 004: top placement timing
=============================

The first placed trial of the top read a setup WNS of -9.65 ns and a TNS of
-3446 ns at the slow corner with the flow constraints, while its report file
showed only the asynchronous group, whose worst path (the sample reset into
the I/O registers) was -0.32 ns. The groups were reported one by one with
20 paths each.

Cause
-----

The -9.65 ns is a real clk_sample path, from the RLS slot counter through the
operand select into the first stage of multiplier C:

::

  Startpoint: u_rls.slot_count[1]$_DFF_PP0_ (clocked by clk_sample)
  Endpoint: u_rls.u_mult_c.partial_low[33]$_DFF_P_ (clocked by clk_sample)
     15.67   data arrival time
     -9.65   slack (VIOLATED)

No exception or clock-mux crossing was involved: the tck and functional
clocks are logically exclusive in the flow constraints, and every failing
endpoint was clocked and launched by clk_sample. Synthesis estimated the same
path at -0.06 ns. The placer had spread the top's 620,000 um2 of logic over
the whole free area at a density of 0.62, although the north strip is its
only planned room: multiplier C sat in the south-west corner (x 22 to 867 um,
y 13 to 327 um), 1.4 mm from its operands, and the path ran 1.2 ns in one
NAND driving a long wire.

Fix
---

The floorplan fixes the 344 I/O registers in the south strip under their
pins, holds the rest of the south strip and the side margins at 20% density,
and the placer runs at 0.80, so the top's logic stays in the north strip.
Placement now removes the synthesis buffers before the first placement and
ends with setup repair. A fence region for the top's modules was tried first
and was worse (-12.82 ns): cells outside the group, the repair buffers among
them, were kept out of the north strip.

The AHB inputs then missed by up to 0.47 ns: the north pins had been spread
by the pin placer, and the AHB pins landed 2 mm from the slave. The AHB pins
(with clk_fabric and rst_fabric_n) now sit just east of the seed table and
the TAP pins just west of the trace table.

The flow constraints left test_mode free, so the reset pins reached every
register through the synchronizers' bypass and were bounded at one sample
period against tck's 1.2 ns uncertainty. Only the scan modes use that path,
so the flow now takes the scan bound (40 ns) for the raw pins, as the
reason in the constraints states. The synchronized resets keep their
recovery checks through the same buffers.

Results
-------

Setup at the slow corner after placement, with 5% derates and the flow
constraints (placement estimates, ideal clocks):

============================= ============ ============ ============ =========
run                           clk_sample   clk_fabric   tck          TNS (ns)
============================= ============ ============ ============ =========
first trial                   -9.65        2.23         0.00         -3446
top logic fenced              -12.82                                 -5779
north strip by blockages      -2.02        0.59                      -779
with full timed placement     -2.25                                  -741
final                         -2.34        1.79         0.00         -1245
partition, first trial        -0.87                                  -4.2
partition, final              0.60                                   0
============================= ============ ============ ============ =========

The tck figure is the lockup latch after tap_tdo, which borrows from the
latch and meets.

What remains
------------

The top misses the placed target of -0.33 ns by about 2 ns. All 754 failing
endpoints lie in the RLS engine. Placement changes that do not touch the
engine moved its WNS between -1.9 and -4.1 ns. The worst paths of the final
run:

================================ ================ ======= ===== ====== ===== ========
end register                     start            slack   logic buffer wire  distance
================================ ================ ======= ===== ====== ===== ========
u_rls.u_mult_n.partial_low       u_rls.slot_count -2.34   3.87  2.63   1.55  2.9 mm
u_rls.u_mult_e.partial_low       u_rls.slot_count -2.33   4.94  1.05   2.02  2.0 mm
u_rls.u_mult_c.partial_low       u_rls.slot_count -2.27   4.80  1.61   1.63  1.1 mm
u_rls.u_mult_d.partial_low       u_rls.slot_count -2.23   4.31  1.76   1.83  2.8 mm
================================ ================ ======= ===== ====== ===== ========

The engine needs about 690,000 um2 at the placed density, so it spans about
3 mm of the 4.08 mm strip whatever the placer does. In one cycle, slot_count
selects the channel for the state reads (an 8-to-1 mux over p11, p12, p22,
theta1 and theta2 of all channels), then the phase mux picks the operand, and
the multiplier forms its half products (dgm_rls.sv, c_a and c_b into u_mult_c,
and likewise for N, D and E). The select fans out from one counter to all four
multipliers, which stand up to 3 mm apart. This is RTL structure, not a
constraint or placement fault: registering the operands (c_a, c_b and their
N, D and E equivalents) one cycle earlier, from a per-multiplier copy of the
phase, gives the selects a cycle of their own to cross the strip.

The sample reset's recovery into the I/O registers' valid flops misses by
0.99 ns: its tree runs from the synchronizer in the north strip down 1.4 mm
of wire without a repeater, because the channels hold no cells. Letting the
placer use the channels at 10% density fixed that path (-0.35 ns) but
smeared an MBIST controller down a channel (-4.3 ns), so it was not kept.
