Run 024: an accurate partition view, flat timing on sign-off's parasitics, make signoff
========================================================================================

This record covers the partition's timing view and flat timing with
sign-off's parasitics, the two items that release 1.1 left open, and the
``make signoff`` run that judged them. The comparisons were made on the
release 1.1 build (5457aae, runs/022).

Flat timing's cell library
--------------------------

Flat timing with sign-off's parasitics missed by 0.01 ns (setup) and 0.05
to 0.07 ns (hold) on paths inside the RLS engine that the top's sign-off
met on the same parasitics. The cause recorded in runs/022 (the timer takes
a pin capacitance range as separate early and late loads) is true of every
timer, but sign-off never meets it: scripts/flat_timing.tcl read the kit's
cell Liberty (libs.ref, revision 0.1.4), whose inputs have capacitance
ranges, while the layout and sign-off read the flow platform's (revision
0.1.3), whose ranges are single values. On clknet_0_tck at the fast corner
the kit's library gave 0.0818 / 0.1045 pF early / late and the platform's
0.0922 pF for both, as sign-off reads it. The SRAM libraries are the same
files in both places. With the platform's cell library (worst setup / hold,
ns; mbist equals func and scan_capture equals scan_shift):

==================== =============== =============== ===============
mode, corner         kit library     platform        top sign-off
                     (before)        library (now)   (release 1.1)
==================== =============== =============== ===============
func slow            -0.01 / +0.12   +0.19 / +0.17   +0.145 / +0.175
func fast            +1.97 / -0.05   +2.01 / +0.01   +1.994 / +0.006
scan slow            +2.23 / +0.09   +2.21 / +0.17   +2.206 / +0.175
scan fast            +2.72 / -0.07   +2.70 / +0.01   +2.703 / +0.006
==================== =============== =============== ===============

With sign-off's parasitics, scan fast reads 2.7028 / 0.0061 ns, sign-off's
own figures. The func slow setup differs from sign-off's +0.145 ns, which is
the lockup latch into u_part0/scan_in[12] timed against the partition's
view; flat timing follows that path into the partition's registers. With
the flow's extraction the check passes at every mode and corner with either
library (func slow +0.34 / +0.13 ns now). The same change was made in
scripts/view_compare.tcl. A timer that reads each level's SPEF by instance
was also tried; it times an output delay's reference pin as a capture clock
and read scan_out[2] hold at -0.005 ns where sign-off reads +0.084 ns, so
flat timing stays in OpenSTA with the joined SPEF.

The partition's timing view
---------------------------

The views of release 1.1 were written on the layout tool's extraction and
from an SDC that sourced the partition's functional constraints (runs/022).
They are now written as follows (flow/abstract.tcl,
constraints/dgm_part_views.sdc):

- on the open extractor's nominal SPEF of the final layout
  (scripts/extract_nominal.tcl, the extraction that sign-off runs), with the
  capacitance scaled 1.12, 1.0 and 0.88 by corner as sign-off scales it;
- from a self-contained SDC: the clock, propagated, scan_en at 0, no
  driving cell and no port budget or exception of the partition's own
  modes;
- with the derates of the partition's SDC (0.95 early, 1.05 late on cell
  and net delays). The model puts them into its setup and hold arcs (data
  late and clock early for setup, the reverse for hold) and writes the
  clock-to-output arcs at nominal delay, which the top derates as cell
  delays; the top derates no check arc. At adc_hg_data[23] the hold arc
  moved from 0.865 to 0.949 ns, the derated path's 1.228 - 0.279 ns;
- with a model for each state of test_mode, merged by scripts/view_merge.py
  under when conditions on test_mode. Only rst_sample_n differs: its
  reset checks move from the synchronizer to the bypass (about 5 ns apart).
  With test_mode held at 0 the view was 4.9 ns optimistic there in the scan
  modes; left free, it was 4.9 ns pessimistic in func and the top would
  miss setup at that pin. The merge script was seen to fail on a truncated
  file, on views whose pins differ, on a timing group without a related pin
  and on a missing file.

The top's flow SDC leaves test_mode free, and with both states in the view
it timed u_partN/rst_sample_n against the bypass state's check on the
sample clock (-0.68 ns on global routes, a trial build); the flow now holds
the partitions' test_mode pins at 0, and the scan modes time the bypass
state on tck.

View against flat timing (scripts/view_compare.tcl with the platform
library, u_part1 and u_part2, every pin, on the release 1.1 build;
optimism is how much better the view times a pin than flat timing with
sign-off's parasitics, pessimism the reverse, in ns):

========================= ===================================== ==============================
mode, corner              release 1.1 views: optimism /         new views
                          pessimism / pins over 20 ps
========================= ===================================== ==============================
func, mbist slow          +0.243 / -0.213 / 648 (66 checks      +0.026 / -0.035 / 2
                          missing)
func, mbist fast          +0.112 / -0.110 / 648                 +0.010 / -0.012 / 0
scan modes slow           +4.736 / -0.213 / 648 (64 missing)    +0.026 / -0.035 / 2
scan modes fast           +1.869 / -0.110 / 648                 +0.010 / -0.012 / 0
========================= ===================================== ==============================

The two pins left over 20 ps were cfg_wdata[17] of u_part1 (+0.026 ns) and
u_part2 (+0.024 ns), hold at slow, with about 2.3 ns of hold slack, and the
same pin was the most pessimistic setup (-0.035 ns). The difference lies in
the flat reference, not in the view. scripts/stitch_spef.py, which joins
the two levels' SPEF for flat timing, kept the partition's own net names on
the inner nodes of each net that crosses a partition pin, and the timer
drops the coupling capacitance of such nodes: flat timing missed the
partition side's coupling on every boundary net. cfg_wdata[17]'s net has
the most of it (3.32 fF at slow, the median is 0.05 fF) and a weak, long
driver at the top (slews of 0.4 to 0.68 ns), which moved its arrival by
27 ps (hold) and 35 ps (setup); its net read 0.2735 pF flat against 0.2801
pF with the nodes named after the top's net and 0.2802 pF in the view. The
pin goes through one delay cell to one register in both, and the view's
arcs equal the partition timed alone (hold 0.6530 against 0.6521 ns). With
the inner nodes named after the top's net, the comparison on the same
views flags no pin: the worst optimism is +0.009 ns at slow (u_part1
cfg_rdata[27], hold) and +0.003 ns at fast, the worst pessimism -0.012 and
-0.003 ns, and cfg_wdata[17] reads +0.004 / +0.003 ns. The stitching fix
was found after the make signoff run below started; it changes no layout
or view, only the two checks that join the SPEF, and lands after the
release commit (below).

The release 1.1 top timed against the new views in OpenSTA with sign-off's
libraries and parasitics gives func slow setup +0.195 ns (+0.145 with the
old views) and the same hold (+0.006 ns at fast); the configuration read
paths from u_part1 and u_part0 (+0.206, +0.255 ns) enter its five worst,
where the old views were optimistic.

The flow
--------

The top's flow constraints leave test_mode free. With both states in the
view the flow timed u_partN/rst_sample_n against the bypass state's check
on the sample clock, and a trial build stopped at global route with
-0.68 ns; the flow now holds the partitions' test_mode pins at 0, and the
scan modes time the bypass state on tck. The views' scan input arcs, which
now carry the derates, also moved the flow's timing of the scan links
between partitions: the flow's constraints time them on the sample clock's
half period, which no sign-off mode does (the functional modes hold them
false, the scan modes time them on tck), and the top's ECO stage read
-0.047 ns on u_part0 into u_part1. CI's route check failed on it. The stage
figures and reports now leave those links out (the exception is lifted
again before the stage goes on, and the release build's layout was
reproduced bit for bit), and the ECO stage reads +0.330 ns.

make signoff
------------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 5e2ded1
beside the checkout ended "every level and check passed" in 8,034 s
(024_make_signoff.txt). The partition's layout and GDS are bit for bit
those of release 1.1; its views are new.

=================== ===================== ========================================
step                outcome               figures
=================== ===================== ========================================
flow-part           pass, 118 s
signoff-part        pass, 3,761 s         SIGNOFF PASS (29 checks): setup +0.800,
                                          hold +0.059 ns, 30.21 mW
flow-top            pass, 444 s
signoff-top         pass, 4,154 s         SIGNOFF PASS (30 checks): setup +0.059,
                                          hold +0.007 ns, 190.1 mW
drop-sum            pass                  0.441% / 0.545% (VDD / VSS)
hold-area           pass                  top 0.823% (464 cells), partition
                                          0.773% (321 cells)
scan-shift, bist,   pass
xcheck
flat-timing         pass, 405 s           flow's extraction (joining before
                                          63e7a5d): +0.33 / +0.05 ns at worst
clock-table         pass
scan-link           pass                  16 partition scan inputs, 16 scan
                                          outputs of u_part1
handoff             pass, 171 s
=================== ===================== ========================================

The top's five worst setup paths at sign-off (func, slow) all start at
u_rls.u_mult_d.partial_low[20]: +0.059 and +0.076 ns into
u_rls.theta1_stage[28] and [7], +0.073 and +0.108 ns into
u_rls.theta2_stage[7] and [18], +0.100 ns into theta1_stage[6]; an o21ai_1
drives 79 fF on that path with 1.1 ns of delay. The worst hold is +0.007 ns
at the fast corner from u_mbist_rls.bist_addr[3] into the seed SRAM. Port
skew: tck 0.357 ns (slow) and 0.266 ns (fast) in the scan modes, clk_sample
0.389 ns (slow). The top's setup margin is 0.086 ns below release 1.1's,
whose views timed the partition pins optimistically; the RLS engine path
moved with the top's new placement.

Flat timing and the view comparison on this build, with the joining of
8a0fac0 (024_flat_timing.txt, 024_view_compare.txt): flat timing passes in
every mode and corner with sign-off's parasitics (+0.06 / +0.01 ns, the
top's sign-off figures) and with the flow's extraction (+0.33 / +0.05 ns);
the view comparison flags no pin (worst +0.010 ns, u_part1 cfg_wdata[30]
hold at slow; +0.004 ns at fast).

Release runs on this build, each with its own output folder: ``signoff run
signoff/dgm_part.toml --release`` SIGNOFF PASS (30 checks, 54 min, beside
make signoff's own partition run); ``signoff run signoff/dgm_top.toml
--release`` SIGNOFF PASS (31 checks, 64 min). CI (.ci/run on a clean clone of 63e7a5d, empty
HOME): make ci passed, 19 min 46 s; on 8a0fac0 it had failed the route
check on the scan link above.

Not done: the typ view was not compared with flat timing; the top's
hand-off views, now also timed on the open extractor's SPEF, were checked by
the hand-off step but not compared with flat timing.
