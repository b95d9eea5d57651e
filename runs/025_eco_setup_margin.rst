Run 025: the ECO stage's repair past the scan links; make signoff (release 1.1.2)
===================================================================================

Release 1.1.1 (runs/024) left the top's sign-off setup margin at +0.059 ns,
on the RLS engine (u_rls.u_mult_d.partial_low[20] into theta1_stage and
theta2_stage), against the +0.10 ns that the top's closure aims at. This
record covers the cause, the change (05b02ef) and the ``make signoff`` run
that judged it.

Cause
-----

The ECO stage (flow/eco.tcl) repairs setup on the routed, extracted top
with 0.5 ns in hand, because sign-off reads the slow corner with 1.12 times
the capacitance and the open extractor's resistance. On the release 1.1.1
build the RLS path read +0.33 ns there, below the 0.5 ns asked, yet the
repair resized four cells and stopped. Its worst endpoint was
u_part1/scan_in[13] at -0.047 ns: the flow's constraints time the scan link
from u_part0's lockup latch into u_part1 on the sample clock's half period,
which no sign-off mode does (the functional modes hold the setup of the
links into u_part1 to u_part3 false, proven by scripts/scan_link_check.tcl,
and the scan modes time them on tck, 40 ns). The repair could not mend that
link, and the repair ended short of its target
(log of the release 1.1.1 build, 7_eco.log: "Unable to repair all setup
violations"; 54 endpoints under the margin before, 1 violating after).

On the same path at sign-off, u_rls._20055_ (o21ai_1) drives 79 fF with a
1.20 ns slew and 1.11 ns of delay, and the nand2_1 behind it takes 0.57 ns
on that slew: a weak cell on a long net that the repair would have sized or
buffered had it reached the path.

Change
------

flow/eco.tcl holds the setup of the same scan links false while the routed
repair runs (the exception of sign-off's functional modes, u_part1 to
u_part3's scan inputs and u_part1's scan outputs) and lifts it again
before the stage's reports. Hold on the links is repaired as before. The
links into u_part0's scan inputs stay timed, as sign-off's functional
modes time them (they come from the top's lockup latches on several
clocks). The partition's ECO stage has no such pins and is unchanged; its
layout and views are bit for bit those of release 1.1.1.

On the release 1.1.1 routed database the repair now inserts five buffers
and resizes one cell, the stage ends at +0.358 ns at the slow corner (its
worst endpoint is the link from scan_lockup_13_1 into u_part0/scan_in[13],
which it cannot mend and sign-off reads at +0.178 ns), hold +0.060 ns at
the fast corner, 464 hold and delay cells as before, and the router has no
violation. A preview of the top's sign-off (slack, electrical and clocks)
on that database read setup +0.165 ns and hold +0.006 ns, and passed all
three.

make signoff
------------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 05b02ef
beside the checkout ended "every level and check passed" in 8,136 s
(025_make_signoff.txt). The partition's layout and views are bit for bit
those of release 1.1.1 (its final DEF has the same SHA-256); the top's
layout is the routed database of release 1.1.1 through the new ECO stage
(its final DEF equals that of the preview above).

=================== ===================== ========================================
step                outcome               figures
=================== ===================== ========================================
flow-part           pass, 122 s
signoff-part        pass, 4,040 s         SIGNOFF PASS (29 checks): setup +0.800,
                                          hold +0.059 ns, 30.21 mW
flow-top            pass, 533 s
signoff-top         pass, 3,973 s         SIGNOFF PASS (30 checks): setup +0.165,
                                          hold +0.006 ns, 190.1 mW
drop-sum            pass                  0.441% / 0.545% (VDD / VSS)
hold-area           pass                  top 0.823% (464 cells), partition
                                          0.773% (321 cells)
scan-shift, bist,   pass
xcheck
flat-timing         pass, 385 s           flow's extraction: +0.40 / +0.05 ns at
                                          worst
clock-table         pass
scan-link           pass                  16 partition scan inputs, 16 scan
                                          outputs of u_part1
handoff             pass, 165 s
=================== ===================== ========================================

The top's worst setup paths at sign-off (func, slow; the five worst of the
25 paths in sign-off's report): +0.165 ns u_rls.gain_q[51] into
u_rls.pair_hold[0][31] (a chain of one-drive cells on 124 to 144 fF, the
pair registers' long nets), +0.178 and +0.231 ns from the lockup latches
scan_lockup_13_1 and scan_lockup_7_1 into u_part0's scan inputs, +0.233 ns
u_rls.answer_partition[0] into u_rls.busy[6], +0.412 ns
u_rls.u_mult_d.partial_low[19] into theta1_stage[19] (the path of release
1.1.1's +0.059 ns, now through the buffers that the ECO stage put in). The
worst hold is +0.006 ns at the fast corner (u_mbist_rls.bist_addr[3] into
the seed SRAM, as before). Port skew is unchanged: tck 0.357 / 0.266 ns
(slow / fast) in the scan modes, clk_sample 0.389 ns (slow), since the ECO
touches no clock net.

Flat timing on this build with sign-off's parasitics (scripts/flat_timing.tcl,
each level's SPEF from its sign-off run, joined): setup / hold +0.17 / +0.19
ns at slow and +1.95 / +0.01 ns at fast in func and mbist, +2.24 / +0.19 and
+2.69 / +0.01 ns in the scan modes, the top's sign-off figures. The partition
views were not compared with flat timing again: the partition and its views
are the files compared in runs/024.

Release runs
------------

Each in its own output folder, on the make signoff build
(025_make_signoff.txt):

- ``signoff run signoff/dgm_part.toml --release``, in a second clean clone
  of 05b02ef, started beside make signoff's partition run: SIGNOFF PASS (30
  checks, 57 min).
- ``signoff run signoff/dgm_top.toml --release``: SIGNOFF PASS (31 checks,
  66 min), started in the make signoff clone once its top run had recorded
  runs/signoff.csv. Two earlier starts were stopped: one in the second clone
  before make signoff's partition run had written the report that the top's
  run reads (its drc check failed on the missing file), and one there after
  it, since that clone's runs/signoff.csv held release 1.1.1's figures, which
  the release's record check compares within 2% (+0.059 against +0.165 ns).

The hand-off manifests' SHA-256 are a3d275de…8952 (dgm_part) and
f6a15897…660c (dgm_top), in full in 025_make_signoff.txt; both name
05b02ef. CI (.ci/run on a clean clone, empty HOME): make ci passed on
a07602f in 21 min 11 s, beside the top's release run, and on the release
commit 355e7d2 in 18 min 9 s.

Rebuilding from the release commit
----------------------------------

A plain ``make final-top`` from a clean build of a07602f (the column
trial's flow changes on top of 05b02ef) gave a different top: its
synthesis ran before the partition's views existed, so it synthesized the
top without the partition's slow view and gave 42,138 cells (make
signoff's run, which builds the partition first, gave 41,008). The top's
synthesis now waits for the view (Makefile). With that, ``make final-top``
from a clean build of the release commit gave the top's synthesized
netlist, placed DEF, ECO database and final DEF of the make signoff run bit
for bit, and the partition's final DEF likewise; the column trial's changes
leave the present outline's layout as it was.

Column outline, trial t9
------------------------

The column outline of runs/023 (t8's arrangement: 4,091.04 x 1,704.78 um,
2.40:1, the RLS engine placed freely, the configuration master, bridge and
bus slave fenced over the column's head, the column's foot held low, middle
scan segments) was laid out again on the flow of a07602f and the views of
runs/024 (``make TOP_OUTLINE=column``), as t9. The partition is release
1.1.1's, bit for bit.

At the project's pinned thread count (8) the top placed and built its
clock tree (setup 0.000 ns, hold met, 644 hold and delay cells, 1.35%), but
its repairs on the global routes ended at -0.344 ns: the link from the
top's lockup latch scan_lockup_13_1 into u_part0/scan_in[13], whose latch
hangs on a sample-clock leaf 2.4 ns after u_part0's clock pin (the tree
builder reported the lockups up to 2.25 ns off the latency asked). The route stage's floor
(-0.15 ns) stopped it before detailed routing.

Run at 4 threads, the placer put the same netlist elsewhere (the placement
repeated bit for bit in two builds at 4 threads) and the layout went
through:

================================ ================================================
stage                            t9 at 4 threads
================================ ================================================
clock tree                       setup +0.115 ns, hold met (+0.008 ns fast),
                                 589 hold and delay cells (1.18% of cell area)
global route                     46 gcell edges over the adjusted capacity, all
                                 with free tracks; no region over what detailed
                                 routing can fill (release 1.1.1: 465 edges)
repairs on global routes         setup +0.042 ns, hold -0.42 ns (fast; the ECO
                                 stage repairs hold on extracted wires)
detailed route                   0 violations, 72 s
ECO stage                        setup +0.148 ns (the lockup link into u_part0),
                                 hold +0.064 ns fast, 652 hold and delay cells
                                 (1.25%), 0 router violations
================================ ================================================

Two changes of the flow came from it (both leave the present outline's
layout as it was):

- The route stage's floor counted the scan links that the stage's figures
  leave out (they read -0.38 ns there, against +0.042 ns in the figures), so
  the first 4-thread run was stopped; the floor now leaves them out too
  (flow/route.tcl).
- The ECO's repair stalled on the lockup link into u_part0 (+0.148 ns on the
  flow's wires, which it cannot mend), and a preview of sign-off (slack,
  electrical and clocks) read setup -0.268 ns (u_rls.pair_hold[5][55] into
  trace_entry[59], a long wire to the trace at the east end; 5 endpoints).
  The column's settings add u_part0's scan inputs to the links that the
  ECO's repair leaves out (eco_free_links; the figures and sign-off still
  time them); the repair then inserted 35 buffers and resized 29 cells.

The second preview read:

=========================== =====================================================
check                       t9, ECO with u_part0's links left out of the repair
=========================== =====================================================
setup, every mode, slow     +0.037 ns (release 1.1.2's outline: +0.165 ns)
hold, scan modes, fast      -0.081 ns, 29 endpoints: u_bridge.u_fabric.req_wdata
                            and req_addr into u_cfg_master.data and address; in
                            the scan modes both are on tck, and the
                            configuration master's registers hang on a leaf of
                            the sample tree 0.40 ns after the bridge's fabric
                            leaf at the fast corner, against 0.22 ns of data
                            path; the ECO stage ended at +0.064 ns hold (fast)
                            on its own wires, and how the flow timed these
                            paths was not read
clk_sample port skew, slow  0.511 ns against 0.5: gen_io[0]'s i/o registers
                            0.51 ns before the mean (26 of 344 port registers
                            over), the i/o offsets not yet measured for this
                            outline
electrical                  pass
=========================== =====================================================

A further trial on t9 (t12, settings and script not committed) moved the
16 lockup latches ahead of u_part0 onto the net of u_part0's clock pin
after the tree (tracing back through the buffers that placement had put
between most latches and the pins) and kept 0.16 ns of hold in hand at the
ECO stage, the flow-to-sign-off difference measured on the bridge paths.
The route stage then met its floor (-0.003 ns) and routed clean, and a
preview passed hold in the scan modes, but the hold and delay cells came to
2.07% of the cell area (over the 2% limit), setup read -0.427 ns
(u_rls.theta2_select[2] into theta2_read[24], 43 endpoints) and the leaf
driving u_part0's clock pin had a fanout of 16 against the limit of 8: the
latches want a clock buffer of their own, and the extra hold margin only
the bridge's endpoints.

So t9 is the first column outline to route clean and meet setup at
sign-off's parasitics, and it is still open on three counts: the hold of
the bridge into the configuration master in the scan modes, the i/o clock
offsets of the column outline (the port skew), and a thread count that
placed it well only at 4 where the project pins 8. The rest of sign-off
(static drop at the column's foot, DRC, LVS, antennas, the own checks) was
not run on it. Its routed layout is drawn in 025_column_t9.png (scripts/
layout_picture.tcl, from t9's final DEF).
