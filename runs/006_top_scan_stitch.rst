Run 006: top scan stitching
===========================

The crossings check failed on the first trial's netlist:

::

  fail synchroniser/...: stage 1 of 2 (u_bridge.u_fabric.u_ack_sync.stage1) must
       feed one flip-flop of its own clock and nothing else, and feeds
       scan_lockup_15_2, u_bridge.u_fabric.u_ack_sync.sync_out
  fail synchroniser/...: stage 1 of 2 (u_tap.u_status_sync.stage1[5]) must feed
       one flip-flop of its own clock and nothing else, and feeds scan_out[0], ...
  fail unlisted/func: u_tap.dr_shift[2] (tck) to u_rls.u_mult_n.partial_low[38]
       (clk_sample)

Cause
-----

Chains were cut at fixed counts, so a first stage could end a chain or stand
before a lockup latch, and the swap that was meant to prevent it fails when
two first stages are neighbours. The tck to clk_sample finding was no scan
link. Synthesis had tied scan_out[5] low with the same constant net that
feeds four constant bits of multiplier N. Stitching moved the port to its
chain but left that net with the port's name, and a netlist written from the
layout joined the two again, so dr_shift[2] drove the multiplier's inputs.

Fix
---

A first stage and its own second stage form one unit that is never split, so
no chain end, cut or lockup latch falls between them. Chains are cut at unit
boundaries nearest the planned lengths. The constant net left behind by a
scan_out port is renamed. The falling-edge tree still comes first, so
tap_tdo leads chain 0 ahead of every rising-edge register. Lockup latches
stand at every change among the tck, clk_fabric and clk_sample trees, 18 at
the top, and each partition segment ends in its own.

Results
-------

=================================== ================== ===================
check                               first trial        final
=================================== ================== ===================
top crossings                       12 of 16, FAIL     16 of 16, PASS
partition crossings                 not run            9 of 9, PASS
top chain lengths                   1338 to 1339       1338 to 1339
partition segments                  264 to 265         264 to 265
floorplan check, synchronizer pairs none               0 broken
=================================== ================== ===================

The floorplan check now also fails a chain whose first stage is not followed
by its own second stage. It was seen to fail on a copy of the chain file
with a lockup inserted after u_tap.u_reset_sync.stage1, and on a placed DEF
with one I/O register moved into the north strip. A scan shift simulation of
the stitched chains was not run here.
