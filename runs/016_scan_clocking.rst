Run 016: scan-mode clocking of the top and the tap_tdo budgets
==============================================================

In the scan modes tck reaches every register of the top, but through three
routes: the sample clock muxes (u_clock_mux_sample for the I/O registers,
clk_trunk_mux for the north strip and the partitions' clk_sample pins), the
fabric clock mux, and straight from the tck pin for the 75 TAP registers.
The clock-tree stage built the tck tree in one call with the trees behind
the muxes and took the muxes' tck inputs for plain leaves, so they were
reached as early as the TAP's registers and each mux then added its whole
tree. After the tree, scan_in[0] and scan_en also missed their budgets into
u_tap.tap_tdo by 0.58 ns (runs/013). This run measures the tck arrival by
group, rebalances the tree and takes the TAP out of the chains.

Cause
-----

tck arrival in scan_shift on run 013's clock-tree database (commit 826b460),
earliest to latest, in ns:

========= ============= =============
group     slow          fast
========= ============= =============
TAP       1.56 to 1.73  0.81 to 0.90
fabric    2.17 to 2.41  1.06 to 1.18
north     3.76 to 4.19  1.82 to 2.07
I/O       4.13 to 4.76  2.13 to 2.57
mean      3.92          1.93
========= ============= =============

Timed in their own constraints, which the flow had not done, the scan modes
missed hold on 34 AHB outputs by up to 1.26 ns (slow) and 0.70 ns (fast),
from fabric registers 1.6 ns ahead of the mean, and on 208 paths from the ADC
inputs to the I/O registers by up to 0.69 ns; TNS was -161 and -128 ns.

scan_in and scan_en reached u_tap.tap_tdo because the TAP's registers were
swapped and stitched like every other register. tap_tdo is the only
falling-edge register, and the stitching put falling-edge trees first, so it
led chain 0 with scan_in[0] on its SCD and scan_en on its SCE. Both ports are
budgeted 16 ns after the rising edge, so the falling-edge capture left 4 ns
for 1.2 ns of setup uncertainty and 0.41 ns of setup time, and the TAP's own
tree clocked it at 1.62 ns against the 4.17 ns mean arrival that the budget
counts from.

Changes
-------

- flow/scan_top.tcl: registers clocked straight from the tck pin (the TAP's)
  go back to their plain flops and stay out of the chains, as test logic of
  an IEEE 1149.1 TAP normally does. The TAP keeps its state while the chains
  shift, and every chain starts on a rising-edge register. Each chain ends on
  four registers of the largest rising tree nearest the scan_out pins.
- flow/cts.tcl: the trees behind the muxes are built first, then the tck
  tree from the pin, which the builder balances against them. Because the
  builder balances the spread behind each mux and not each group's mean, up
  to three rounds then measure each group's mean tck arrival and ask the
  tree for the offset (set_clock_latency on tck, removed after the round).
- flow/clock_checks.tcl: the stage prints the tck arrival over every
  register at both corners, and warns where a register is more than 2% of
  the period from the mean.
- constraints/dgm_top_common.sdc: in the flow's own constraints the ADC,
  merged-output and AHB ports also carry their scan budgets on tck
  (-add_delay), so that the clock-tree stage repairs scan-mode port hold.

Results
-------

After the clock tree on run 013's floorplan, each mode in its own
constraints, worst slack slow / fast in ns:

============================== ================= =================
figure                         before            after
============================== ================= =================
func, mbist setup              -0.009 / -0.000   +0.160 / +1.845
func, mbist hold               +0.178 / +0.100   +0.154 / +0.105
scan modes setup               -0.574 / -0.000   +1.530 / +2.311
scan modes hold                -1.261 / -0.702   +0.114 / +0.083
tck skew over all registers    2.90 / 1.60       0.75 / 0.55
chains                         16 x 1371 to 1372 16 x 1367
lockup latches                 19                18
============================== ================= =================

The group means after the last round (slow, scan_shift) are north 3.86,
fabric 3.89, I/O 3.99 and TAP 3.83 ns. The partitions' clock pins see 2.37
to 2.73 ns, and the partition's own tree adds 0.94 to 1.55 ns inside. On
run 015's floorplan the same change took the scan modes from -0.712 ns of
setup and -1.224 / -0.659 ns of hold to +1.285 / +2.200 and +0.056 /
+0.005, with 850 hold cells (1.81%) after the tree against 644 (1.40%).

The tck warning was seen to fire on the database before the change (1.640 to
4.537 ns, furthest 2.283 ns from the mean). A scan-shift simulation on the
placed netlists of this change passed on all 16 chains (1,367 cycles each).
The clock-tree stage takes about 230 s instead of 134 s.
