Run 021: one latency for the sample clock, the ECO stage's limits, and one make signoff
=======================================================================================

This record covers the changes after runs/020 and the ``make signoff`` run
that judged them, at commit 2268a0e in a clean clone beside the project's
checkout. Trial layouts were built from the layout of main's head at the
time (the pin keep-out over the SRAMs' halos, e44bb51) in scratch copies,
at the pinned thread count.

Clock arrival table
-------------------

Flat timing now writes, when FLAT_ARRIVALS is set, the arrival of every
register's and SRAM's clock pin for each clock, mode and corner (the mean
of early and late, as the port budgets take it), and scripts/clock_table.py
groups them: the i/o registers, the RLS engine, the configuration master,
the memory BIST, the TAP, the bridge, other top registers, the top's SRAMs,
each partition's registers and each partition's SRAMs, with each group's
mean, spread and offset from the top's mean (the top's own registers, the
mean that the top's port budgets count from) and the flat mean (both
levels' registers). A partition's registers are taken flat, that is at its
clock pin's arrival at the top plus its own tree. make signoff writes the
table after flat timing (build/flat_timing/clock_table.txt, with the flow's
extraction). The script fails on a missing arrival file, a garbled line and
an unknown group; it was seen failing on the first two.

The tables in this folder were made with sign-off's parasitics of both
levels:

- 021_arrivals_020.txt: the runs/020 layout (4b44389), before.
- 021_arrivals_after.txt: this run's layout, after.

Excerpt, functional mode (mbist alike), offset from the top's mean in ns:

=================== ============ ============ ============ ============
group               020 slow     020 fast     021 slow     021 fast
=================== ============ ============ ============ ============
i/o registers       -0.656       -0.332       -0.031       -0.004
RLS engine          +0.053       +0.027       +0.010       +0.005
configuration       +0.023       +0.002       -0.145       -0.079
memory BIST         +0.018       +0.002       -0.150       -0.082
bridge (sample)     +0.016       +0.002       -0.150       -0.081
u_part0 .. u_part3  -0.165 ..    -0.094 ..    -0.123 ..    -0.055 ..
                    -0.103       -0.051       +0.038       +0.066
top's SRAMs         -0.45 (on purpose: sram_clock_lead 0.5 ns)
flat mean           -0.106       -0.055       -0.043       -0.003
=================== ============ ============ ============ ============

In the scan modes (tck) the i/o registers stood at +0.029 ns (slow) before
and at -0.079 ns after; the bridge's fabric registers at -0.114 before and
-0.248 after; the partitions from -0.214 to -0.152 before and from -0.110
to +0.051 after (slow). The TAP's falling-edge TDO register, which the
table does not list (its clock comes through an inverter), stands 1.2 ns
ahead of tck's mean (see clocks below).

The clock plan
--------------

The table showed one cause for the clocks miss and the output delay chains
of runs/020: on clk_sample the i/o registers stood 0.66 ns ahead of the
mean, because the ten buffers behind the south mux are sized for tck, which
comes down from the north edge, while clk_sample starts at the south pin
and reaches the north strip through the trunk. The clock-tree stage now
puts sg13g2_buf_8 delay buffers between the clk_sample pin and the south
mux's clk_sample input, where tck does not pass, measures the i/o group's
offset from the mean at the slow corner after the trees are built, and
counts again from the delay that the buffers gave, until the offset is
under 0.05 ns. On this layout it took two rounds: -0.522 ns with none,
-0.068 ns with five, +0.021 ns with six (0.091 ns each). The tck balancing
that follows left the fabric registers at -0.181 ns after five rounds
(-0.192 ns after three). The first try placed the buffers
on the mux, whose rows are kept clear, and the legalizer moved one 1.4 mm
north (one buffer then gave 1 ns); they now start beside the i/o chain, and
the stage stops if one lands over 100 um from there.

The partitions' registers already stood near the mean: the tree builder
takes the partitions' insertion delay from their timing views (min/max
clock tree path 0.78/1.46 ns at slow, 0.34/0.64 ns at fast) and reaches
their clock pins early by it. The common latency is therefore that of the
north strip's tree, whose RLS engine holds 4,187 of the top's 4,829 sample
registers.

Trials
------

Each trial is the head layout with the change named, judged by the ECO
stage's extracted timing and, where it looked closed, by
``signoff run --only slack,electrical,clocks``. Hold area is the flow's
count (cells named hold*), which leaves out the port buffers that repair
turned into delay cells; the project's hold-area check counts those too
(see below).

====================================== ======== =========== ======== ============================
trial                                  ECO      sign-off    hold     note
                                       setup    setup       (flow)
====================================== ======== =========== ======== ============================
head (e44bb51), runs/020 settings      +0.092   -0.376      3.06%    cfg_rdata into u_cfg_master
1 i/o delay buffers (6)                +0.120   -0.009      2.10%    electrical and clk_sample
                                                                     port skew pass
2 as 1, repair_design wire limit       -0.074   .           2.67%    more buffers everywhere
  600 um
3 as 1, flow-only max transition       .        .           .        global route stopped:
  0.8 ns                                                             206 gcell edges short in the
                                                                     south strip
5 as 1, routed repair for any gain     +0.120   .           2.10%    same database as 1
6 as 1, i/o target +0.15 ns            +0.016   .           2.07%    dropped
7 as 1, hold margin 0.05, five tck     +0.126   +0.046      1.98%    chosen; equal to this run's
  rounds                                                             layout to the cell
8 as 1, hold margin 0.05               +0.093   -0.015      1.79%    u_part1/scan_out[7] into
                                                                     u_part2/scan_in[7]
9 as 7, TDO register in its group      .        .           .        global route stopped at
                                                                     setup -0.194 ns
====================================== ======== =========== ======== ============================

Trial 4 (trials 3 and 6 together) was stopped with trial 3. The setup
misses of the head layout and trial 1 are the configuration master's read
multiplexer: u_part1/cfg_rdata[6], or u_cfg_master.waiting[1], through a
buf_1 on 186 to 202 fF and an a22oi_1 and a nand3_1 on about 100 fF each
(slews of 1.0 to 1.4 ns at sign-off's slow corner), whose delay follows the
wire's capacitance closely, so that sign-off's 1.12 times capacitance read
them 0.13 to 0.47 ns slower than the ECO stage. Trials 2 and 3 went at that
cause by buffering and were worse elsewhere; a register at the partition
boundary in the RTL was not tried. In trial 7 the same path passes.

Boundary paths
--------------

021_boundary_paths.txt (scripts/boundary_paths.tcl with OpenROAD's timer,
this run's layout, sign-off's slow parasitics, functional mode) lists the
five worst endpoints each way with the worst path in full:

- partition to the top: u_part1 and u_part0 cfg_rdata into
  u_cfg_master.rdata[0], [2], [1], [18], [10], +0.127 to +0.543 ns;
- the top into a partition: the scan chains' lockup latches into the
  partitions' scan inputs, +0.226 ns and up; without them the
  configuration master's writing, data, cfg_req and address registers,
  +1.027 to +1.340 ns;
- partition to partition (scan_out into the next partition's scan_in):
  +0.046 to +0.117 ns.

The RLS engine's overlap pairs and estimates are not among the five worst
either way.

The ECO stage and the tool rule
-------------------------------

The ECO stage now holds slew and capacitance with the other stages' 20%
margins: where the least share of a limit in hand is under 20%, it runs
repair_design with the margins on the extracted wires and routes the
changed nets again. On trial 1 capacitance had 12.3% in hand before and met
the margin after; the top's electrical check passes on trial 7 and this
run's layout, and its pending row is gone. The routed repair of the layout
tool is now called through routed_repair in tools/repair_hook.tcl, so no
file outside tools/ names it. Trial 7's layout came out equal to the cell
(final DEF) in the make signoff run, as did the partition's DEF against
runs/020's: the settings repeat their results at eight threads.

Hold buffers
------------

The project's check counts every delay cell and every cell named hold*:
on this run's layout 1,329 cells, 17,784.7 of 750,121.9 um2, 2.371% (limit
2%), against 2.451% in runs/020. Of these, 1,006 are hold buffers and 314
are port buffers that repair turned into delay cells (167 output, 147
input). The flow's own figure (1.98%) counts only the first kind, and the
choice between trials 7 and 8 was made on it; by the project's count trial
8 would have been lower too, but trial 8 missed setup at sign-off. With the
i/o registers at the mean, the merged outputs still need delay: their
min-0 budgets compare an early launch (derate 0.95) with a late reference
(1.05) on clock paths that share only the pin, about 0.15 ns at the fast
corner, and the ADC inputs need the same on the other side. Moving the i/o
registers 0.15 ns later (trial 6) did not lower the area.

make signoff
------------

A first ``make signoff`` from a clean clone of 7ed427d stopped at the clock
table step: its title held commas, which split the step's arguments in
make. The fix is 2268a0e (the Makefile alone), and ``make signoff
SIGNOFF_ARGS=--record`` ran from a clean clone of 2268a0e placed beside the
project's checkout, so the lock check compared the locked limits. It
started at 22:01 and ended after 9,831 s (2 h 44 min), beside the two
release runs below. The layouts of both levels equal, to the cell, those of
trial 7 and of runs/020's partition.

=================== ==========================================================
step                outcome
=================== ==========================================================
dgm_part sign-off   SIGNOFF PASS, 29 checks, lock compared: setup +0.800 ns,
                    hold +0.059 ns, drop 0.032% VDD and 0.038% VSS, 30.21 mW
                    (4,570 s at 6 cores)
dgm_top sign-off    SIGNOFF OPEN, 29 checks pass (drc, lvs, slack, electrical,
                    ir, equiv, gatesim, mutants, levels among them), open:
                    clocks (the pending row): tck port skew 1.223 ns against
                    1.2 ns in the scan modes at slow, at u_tap.tap_tdo.
                    Setup +0.046 ns, hold +0.020 ns, drop 0.316% VDD and
                    0.519% VSS, 196.4 mW with the partitions (5,158 s)
summed drop         pass: VDD 0.349%, VSS 0.557% (0.436% and 0.696% at 1.25
                    times the peak), limit 1.6% (2%)
hold-buffer area    fail: dgm_top 2.371% (dgm_part 0.773%), limit 2%
scan shift, BIST,   pass (16 chains; March C- on all 18 SRAMs from the TAP;
four-state check    reset check)
flat timing         fail, see below
clock table         written (021_arrivals_make_signoff.txt)
hand-off            pass at both levels
=================== ==========================================================

Flat timing of this run (the flow's extraction, both levels' SPEF joined):

============== ====== ========= =========
mode           corner setup_ns  hold_ns
============== ====== ========= =========
func           slow   -0.02     -0.07
func           fast   +1.78     -0.06
scan_shift     slow   +3.38     -0.11
scan_shift     fast   +3.14     -0.10
scan_capture   slow   +3.38     -0.11
scan_capture   fast   +3.14     -0.10
mbist          slow   -0.02     -0.07
mbist          fast   +1.78     -0.06
============== ====== ========= =========

With sign-off's parasitics of both levels the same layout gives setup
-0.26 ns (func, slow) and hold -0.06 ns (func, fast) and -0.12 ns (scan,
fast). The hold misses run from adc_* into gen_io[2]'s i/o registers: flat
timing's budgets count from the mean over both levels' registers, 0.069 ns
(slow) below the top's mean, while the i/o registers stand 0.036 ns above
the top's mean; the top's sign-off, whose budgets count from the top's
mean, meets them. The setup misses run from u_part1's last lockup latch
into u_part2's first scan register, a path that the partition's timing view
times 0.25 ns better than flat timing does (sign-off's parasitics); and,
with the flow's extraction, one RLS multiplier path at -0.01 ns.

Release runs
------------

On the build of this run (clean clone of 2268a0e), with their own output
folders: ``signoff run signoff/dgm_part.toml --release -j 4`` started at
22:03, beside the make signoff run, and ended SIGNOFF PASS (30 checks). The
top's release run first started at 22:12 stopped in drc, which reads the
partition's sign-off report (build/signoff/dgm_part/report.json) that the
make signoff run had not yet written; it was stopped and started again at
23:19, once that report stood. At 01:16 it had passed lock, design, size,
placement, antenna, grid, structure, equiv, lvs, crossings, drc,
routing, parasitics, electrical, slack, corners, coverage, power, bench and
rtl, and was still running gatesim, ir, clocks and mutants; its verdict is
not recorded here. Its clocks check is the one that is open in the make
signoff run on the same build, and a release run admits nothing open.

The hand-off manifests of the make signoff run (build/handoff/LEVEL/
manifest.txt), by SHA-256:

- dgm_part: 7167d14ed35a8c23b91af1d3a50c5243c7010b52236cea7a271cb72d23ec5b52
- dgm_top: 191974935f45e7ad8e3fe2bcf891e417221dabc7d4062ff0a7323289c22825c6

Both name commit 2268a0e "with uncommitted changes": doc/images/dgm_top.png,
which the same run's picture step redrew from the new layout before the
manifests were written; the picture is committed after the run.
