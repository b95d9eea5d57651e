Run 011: equivalence of the netlists with the RTL
=================================================

`make ci-equiv` proves the last netlist of each level equal to its RTL with
the equivalence checker, through tools/equiv.py. It runs after the flow in
`make ci`, checks both levels and fails if either is not proved, whether the
checker finds a difference, gives no answer or can't run.

The partition is checked on its final netlist (final.v). The top is checked
on the netlist of the last layout stage that the flow finished, written from
that stage's database when the final netlist doesn't exist yet, with
dgm_part as a black box compared at its pins. The reference is written from
the RTL of each level's design description, and the checker runs in
build/equiv/LEVEL with both inputs copied one folder below it.

Results
-------

Both runs used the build of this session, with 4 threads. Times are those of
the check alone; writing the reference and the netlist adds 2 to 3 s.

========= =============================== ============= ========
level     netlist                         result        time
========= =============================== ============= ========
dgm_part  final.v (final stage)           equivalent    2 to 3 s
dgm_top   4_place database (placement)    equivalent    17 s
dgm_top   5_cts database (clock tree)     equivalent    17 to 19 s
========= =============================== ============= ========

The top's clock-tree stage finished during the session, so the later runs
took its netlist. Each pass is checked by the tool's own proof checker.

What each pass assumes
----------------------

- Scan enable is held at 0, and the scan outputs are taken off the
  reference and off a copy of the netlist (the RTL ties them low and the
  flow stitches the chains after synthesis). Shifting is covered by the
  scan simulation, not here.
- At the top, the partitions' scan inputs are taken off the boxes on both
  sides, because the flow feeds them from the top's lockup latches where the
  RTL chains the partitions directly. With scan enable at 0 the partition
  check shows that its function doesn't depend on them.
- Registers are matched by behaviour, not one to one, and each power-up
  state of the netlist must act as some power-up state of the RTL.
- Pulses on clocks and clears are not looked for, at both levels. The top
  has three asynchronous clocks. In the partition, the four registers that
  reset to 1 are clear flops holding the complement (the kit has no flop
  with a preset), which the pulse rule could not pair with the RTL. Clock
  domain crossings are left to the sign-off's crossing checks.

Seen to fail
------------

`tools/equiv.py LEVEL --break-gate --tag broken` checks a copy of the
netlist in which the first two-input NAND is made a NOR:

========= ======================== ================ ==================
level     gate changed             result           first difference
========= ======================== ================ ==================
dgm_part  _1168_ (nand2 to nor2)   not equivalent   an SRAM enable pin
dgm_top   _1300_ (nand2 to nor2)   not equivalent   ahb_hreadyout
========= ======================== ================ ==================

Two input bits of the u_part0 box (adc_hg_data) swapped in a copy of the
top's netlist also failed, at u_part0's pin, so the box pins are compared.
With a wall budget of 1 s (`--budget 1`) the top gave no answer, and the
script exited 1. While the partition's layout was being rebuilt under it,
its stage databases were older than their stamps, so the script refused to
take the stale final netlist and `make ci-equiv` failed. After the flow has
run, as in `make ci`, every stamp is up to date and this can't happen.

Not covered
-----------

The top's routed and final netlists, which don't exist yet. The partition's
internals inside the top's check (covered by the partition's own check) and
the scan chain order.
