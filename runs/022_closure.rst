Run 022: the TDO register's clock, hold cells by cause, flat timing's reference and the partition view
========================================================================================================

This record covers the changes after runs/021 and the ``make signoff`` run
that judged them. Trial layouts were built in scratch copies from the
placed top of the 2268a0e build (runs/021), at the pinned thread count
except where noted.

Release 1.0's top release run
-----------------------------

The release run of the top on the 2268a0e build (``signoff run
signoff/dgm_top.toml --release``, its own output folder, 43 minutes) ended
``SIGNOFF FAIL``: 29 checks passed, and two failed. The clocks check failed
on tck's port skew at the TDO register (1.2232 ns against 1.2 ns, scan_shift
and scan_capture at slow), which make signoff had listed as open. The
record check failed because the figures recorded in runs/signoff.csv at
that commit were those of an earlier run (power 196.41 against 188.72 mW,
wire length and excepted endpoints likewise); the run of 2268a0e recorded
its own figures only in the commit after it.

The TDO register
----------------

The clock arrival table now lists registers clocked by a falling edge
(their arrival less the edge's time in the waveform) and marks every
register on a port path with its port group and direction
(clock_table.py ``--ports-out`` lists each with its offset from the top's
mean in every mode and corner). On the 2268a0e layout it showed the TDO
register at -1.079 ns (flow extraction) and -1.211 ns (sign-off's
parasitics) from tck's mean in the scan modes at slow, -1.123 ns in func;
every other port register of tck lay within 0.19 ns.

The register (u_tap.tap_tdo, a rising-edge flop behind an inv_16 on
clknet_leaf_2_tck) hangs on a leaf of the tck tree near the pin, while the
TAP's rising-edge registers are delayed by the rounds of latency asks.
Trial 9 of runs/021 asked the tree builder for the difference at the
inverter's input: the builder rebuilt the whole tck tree with that one
sink 1.2 ns late, and the layout moved as a whole. This time nothing is
asked of the builder. After the rounds the clock-tree stage puts
sg13g2_buf_2 cells between the leaf and the inverter, beside it, counted
from the measured offset as the i/o delay buffers are: -0.919 ns with
none, -0.218 ns with six, -0.014 ns with eight (0.113 ns each). The trees
are left as built.

Sign-off's clocks check on the trial layout (t4 below): tck's port skew
0.416 ns at slow and 0.170 ns at fast in the scan modes (limit 1.2 ns),
0.135 ns and 0.041 ns in func and mbist, the TDO register 0.135 ns after
tck's mean in func.

Hold cells by cause
-------------------

scripts/hold_table.tcl classes every hold and delay cell of the routed top
(the hold repair's hold<N> cells and every delay cell, port buffers that
repair turned into delay cells included) by the paths through it, and
times the endpoints with all of them taken out. On the 2268a0e layout
(022_hold_table_before.txt, sign-off's parasitics, fast):

=================================== ===== ========= ======== ===========
class                               cells area      share    worst
                                          um2       %        without, ns
=================================== ===== ========= ======== ===========
ADC inputs                          239   3,616     0.482    -0.109
merged outputs                      436   6,372     0.849    +0.067
AHB ports                           34    552       0.074    +0.264
scan shift inside the top           141   1,524     0.203    -0.080
functional, top to partition        11    160       0.021    +0.277
functional, partition to top        153   2,056     0.274    +0.105
bridge                              71    515       0.069    +0.293
MBIST to SRAMs                      37    390       0.052    -0.032
other                               207   2,600     0.347    -0.064
all                                 1,329 17,785    2.371
=================================== ===== ========= ======== ===========

990 of the 1,329 cells (1.728% of the cell area) serve endpoints that meet
hold without them at sign-off. The repair on global routes put in most of
them: its estimate read hold misses of up to -0.25 ns at fast that the
routed, extracted wires did not have (on the merged outputs, the reference
register of the output budgets arrived at 1.83 ns there and at 1.40 to
1.54 ns extracted).

The flow's hold-area metric counted the delay cells alone (932 cells,
1.98%), not the hold buffers built from sg13g2_buf_*; runs/021 said the
opposite. It now counts what the project's check counts (2.371% on the
same layout).

Changes, each judged on trial layouts from the placed 2268a0e top:

================================================ ======== ======== ======== ==========
trial                                            ECO      sign-off sign-off hold cells
                                                 setup    setup    hold     (project)
================================================ ======== ======== ======== ==========
2268a0e (runs/021)                               +0.126   +0.046   +0.020   2.371%
t1 TDO buffers, i/o split 0.3 ns, delay cells    +0.092   .        .        2.519%
   dlygate4sd1/4sd2 barred from hold repair
t2 as t1, hold repair free                       +0.134   .        .        2.232%
t3 as t1, only dlygate4sd3 for hold repair       +0.097   .        .        2.314%
t4 as t2, no hold repair on global routes        +0.132   +0.075   +0.006   0.804%
t4 with the scan link exception (below)          .        +0.195   +0.006   0.804%
================================================ ======== ======== ======== ==========

- The i/o split: the tree behind the south mux is built with the ADC
  input registers 0.3 ns early and the merged output registers 0.3 ns
  late, and the delay buffers at the mux centre the two on the mean. On
  t1 the inputs stood at -0.233 ns and the outputs at +0.312 ns at slow.
  The output ports' delay cells went from 167 to 6; the cells that the
  outputs had needed reappeared at first inside, on the partitions' paths
  into the output registers, until hold repair on global routes stopped.
  sign-off's clocks check: clk_sample port skew 0.345 ns (limit 0.5 ns).
- The delay cell with the most delay for its area (dlygate4sd3, about
  0.3 ns at fast for 16.3 um2) alone (t3) gave fewer cells but more area
  than a free choice (t2), since small fixes then take a whole 0.3 ns
  cell; barring the two smaller delay cells (t1) sent the repair to chains
  of sg13g2_buf_1. The choice stays free.
- Hold is repaired after the clock tree (placement estimate) and in the
  ECO stage on extracted wires, no longer on global routes. On t4 the
  hold table (022_hold_table_trial.txt) has 466 cells: 223 at the ADC
  inputs (which now meet at +0.011 ns without them at sign-off), none at
  the merged outputs, 37 for scan shift in the top, 68 from the
  partitions, 85 other (78 inside the RLS engine).
- The scan chains were not reordered: scan shift inside the top now holds
  37 cells (0.060%).
- The ECO stage's hold margin is 0.06 ns: sign-off's fast corner read the
  worst hold 0.030 ns (2268a0e), 0.044 ns (t4) and 0.059 ns (t6) below the
  ECO stage's.

The scan links in the functional modes
--------------------------------------

The path that flat timing failed (u_part1's last lockup latch through
scan_out into u_part2's first scan register, -0.02 ns flow, -0.26 ns with
sign-off's parasitics) is timed in func and mbist because the scan flops'
SCD setup and hold arcs in the kit's Liberty carry no condition on SCE:
case analysis holds scan_en at 0, but the arc stays, and the latch opens
on the falling edge, so the link got half a sample period. With scan_en at
0 the flop takes D, so the path is false there; in the scan modes it is
timed on tck. The top's SDC now has ``set_false_path -setup -through
[get_pins u_part*/scan_in*]`` in func and mbist, and
scripts/scan_link_check.tcl shows on the partition's netlist that every
scan input ends only at SCD pins whose SCE is the scan_en port through
buffers (16 of 16; it was seen failing on a scan input moved to a D pin,
an SCE tied high, an inverted SCE and a lockup latch feeding a D pin).
make signoff runs it. The hold checks on these paths stay.

The first form, ``set_false_path -setup -through [get_pins
u_part*/scan_in*]``, also covered u_part0's scan inputs, which the top's
first chain segments feed through lockup latches on every clock; on chain
15 that is a clk_fabric latch, and the false path took the bound off that
crossing (CI's early sign-off run failed the constrained check on
u_part0/scan_in[15]; the trial's --only run had shown the same, which was
missed). A ``-from [get_clocks clk_sample]`` form matched no path at
sign-off. The exception now names u_part1 to u_part3 alone, the links from
one partition into the next; u_part0's scan inputs stay timed (the top's
worst setup at sign-off, +0.145 ns, is one of them). The make signoff run
at fc8bb6f was stopped for this during the partition's sign-off and
started again at 5457aae.

Flat timing's reference
-----------------------

The hand-off publishes the top's mean clock arrival (Integration notes,
Clocks and budgets), which the top's sign-off counts its port budgets
from; flat timing counted from the mean over both levels, 0.043 to
0.069 ns earlier. It now takes, for each clock, mode and corner, the
top-level register nearest the mean of the top's own rising-edge
registers as the reference pin. On the 2268a0e layout (worst setup / hold,
ns):

========================= ============= ============= ============= =============
mode, corner              flow before   flow after    sign-off      sign-off
                                                      before        after
========================= ============= ============= ============= =============
func, mbist slow          -0.02 / -0.07 -0.02 / +0.05 -0.26 / +0.03 -0.26 / +0.10
func, mbist fast          +1.78 / -0.06 +1.78 / -0.01 +1.81 / -0.06 +1.81 / -0.04
scan modes slow           +3.38 / -0.11 +3.38 / +0.01 +3.54 / -0.09 +3.51 / +0.01
scan modes fast           +3.14 / -0.10 +3.13 / -0.05 +3.25 / -0.12 +3.23 / -0.11
========================= ============= ============= ============= =============

The fast hold misses left have another cause: the timer in flat timing
takes the kit's pin capacitance ranges as separate early and late loads
(clknet_0_tck 0.081 pF early, 0.104 pF late, where sign-off reads 0.092
pF for both), so flat clock paths spread about twice as far between early
and late as at sign-off (clkbuf_leaf_1_tck: 0.470/0.569 ns flat against
0.492/0.544 ns). This was not changed.

The partition's timing view
---------------------------

scripts/view_compare.tcl times every partition pin of u_part1 (u_part2
agreed within 5 ps) flat and through the view, in each mode at slow and
fast, with sign-off's parasitics and with the flow's extraction, and lists
how much better the view times each pin (022_view_compare_before.txt).
Every pin was optimistic by more than 20 ps. The causes found:

- The views were written on the layout tool's extraction, which reads the
  partition's wires with about 5% more capacitance but 2 to 6 times less
  resistance than OpenROAD's extractor that sign-off runs (sign-off's
  slow and fast SPEFs are that extraction with the capacitance times 1.12
  and 0.88), and with no corner scaling. This is the 0.24 ns between flat
  timing with the flow's extraction and with sign-off's on the scan link.
- The view SDC sourced the partition's own constraints, whose functional
  false hold paths at scan_in and rst_sample_n left the view with no hold
  check there (520 checks missing, scan shift included), and test_mode at
  0 left the scan modes' reset bypass out (4.8 ns optimistic at
  rst_sample_n in the scan modes).
- What remains after both (0.07 to 0.37 ns, 022_view_compare_after.txt) is
  most likely the derates: the view is written without them, so its setup
  and hold arcs hold the inner paths at nominal, while flat timing derates
  them by 5%. Not proven.

Views written from OpenROAD's nominal extraction scaled by corner, with a
self-contained view SDC (clock only, scan_en and test_mode at 0), were
tried on the whole top (t6: new views, synthesis onwards): hold cells
0.983%, ECO setup +0.132 ns, and sign-off setup -0.004 ns (inside the RLS
engine) and hold -0.009 ns (scan modes, bridge into the configuration
master). The ECO stage's extraction is the layout tool's, so the flow's
slack and sign-off's still part by up to 0.14 ns; with the time left the
views stay as they were for this release and the finding is listed.

Setup margin at the top
-----------------------

A register stage for each partition's cfg_ack and cfg_rdata at the top was
written and tried (t5: synthesis onwards with the 2268a0e views). The
north tree came out 1.2 ns longer (depth 14 to 27 against 4 to 16, the
i/o registers needing fourteen delay buffers), hold cells 1.742%, and
sign-off setup -0.400 ns inside the RLS engine (u_rls.tag_q to
u_rls.load). The cause of the longer tree was not found, and the RTL
stays as it was. On t4 with the scan link exception the top's worst
setup at sign-off is +0.195 ns, inside the RLS engine; the configuration
read path is not among the worst.

make signoff
------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 5457aae beside
the project's checkout (started 06:23:45 UTC):

=================== ==========================================================
step                outcome
=================== ==========================================================
dgm_part flow       pass, 79 s; DEF and views equal to the 2268a0e build's
dgm_part sign-off   SIGNOFF PASS, 29 checks, 3,819 s
dgm_top flow        pass, 437 s; DEF equal to the trial layout of fc8bb6f
dgm_top sign-off    SIGNOFF PASS, 30 checks, 3,928 s: setup +0.145 ns,
                    hold +0.006 ns, clocks, electrical, drc, lvs, ir pass
hold-buffer area    pass: dgm_top 0.848% (498 cells), dgm_part 0.773%
flat timing         pass (flow's extraction): setup/hold func +0.11/+0.07
                    slow, +2.06/+0.03 fast; scan +2.08/+0.05 slow,
                    +2.59/+0.01 fast
clock table         written (022_arrivals_make_signoff.txt)
scan link check     pass, 16 of 16 scan inputs
scan shift, BIST,   pass
four-state check
hand-off            pass, 99 s
drop sum            pass: 0.399% VDD, 0.570% VSS (1.6%)
=================== ==========================================================

make signoff took 7,828 s and ended "every level and check passed".
The hand-off manifests name the commit clean (the pictures are drawn into
build/pictures); their SHA-256 are in 022_make_signoff.txt with the
verdicts and figures of both levels.

The top's sign-off, in detail:

- Setup +0.145 ns (func and mbist, slow), hold +0.006 ns (func, fast, the
  seed SRAM's A_ADDR[6]). The five worst setup endpoints: u_part0/scan_in[12]
  from scan_lockup_12_1 (+0.145), u_rls.load[6] (+0.195),
  u_rls.u_mult_d.partial_low[45] (+0.233), u_part0/scan_in[13] (+0.303),
  u_rls.u_mult_d.partial_low[41] (+0.306). The configuration read path's
  worst, u_part1/cfg_rdata[3] into u_cfg_master.rdata[3], is +0.409 ns
  (runs/021: +0.046 ns as the top's worst).
- Clocks: tck port skew 0.417 ns (slow) and 0.170 ns (fast) in the scan
  modes, 0.135 and 0.041 ns in func and mbist, limit 1.2 ns; clk_sample
  0.347 ns (slow) and 0.157 ns (fast), limit 0.5 ns.
- Static drop 0.367% VDD and 0.532% VSS of 1.0%; 197.33 mW.
- Global route finished; its congestion report lists 10 gcell edges one
  track over (6 in runs/021), and detailed routing left no violation.

A first make signoff at fc8bb6f (05:21) was stopped during the
partition's sign-off once CI's early run had shown the constrained check
failing on the first form of the scan link exception (above); the partition
and top layouts of that run and of this one are equal.

Flat timing with sign-off's parasitics of both levels (the top's from this
run's sign-off, the partition's likewise) fails by a little on paths inside
the RLS engine that the top's sign-off meets on the same parasitics:

========================= ============ ============
mode                      slow         fast
                          setup / hold setup / hold
========================= ============ ============
func, mbist               -0.01 / +0.12 +1.97 / -0.05
scan_shift, scan_capture  +2.23 / +0.09 +2.72 / -0.07
========================= ============ ============

The worst are u_rls.d_b_q[10] into u_rls.u_mult_d.partial_low[45] (setup),
u_rls.dn_hold[0][21] into the seed SRAM (func hold) and scan_in[12] into
u_rls.pair_hold[4][66] (scan hold). The flat timer takes the kit's pin
capacitance ranges as separate early and late loads, so that its clock
paths spread about twice as far between early and late as sign-off's do;
this was seen on clknet_0_tck and clkbuf_leaf_1_tck and not changed. A
session of the same script in OpenROAD's timer, which sign-off uses, could
not read the joined SPEF of the hierarchical netlist.

The port-path registers with sign-off's parasitics
(022_arrivals_signoff.txt; every register in 022_port_registers_signoff.txt),
offset from the top's mean in ns:

============================= ========== ========== ========== ==========
group                         func slow  func fast  scan slow  scan fast
============================= ========== ========== ========== ==========
ADC inputs (208)              -0.312     -0.126     -0.148     -0.098
merged outputs (136)          +0.231     +0.109     +0.394     +0.137
AHB in / out (51 / 34)        -0.001 /   -0.004 /   -0.121 /   -0.157 /
                              +0.001     +0.002     -0.119     -0.151
TAP inputs (8)                +0.002     -0.000     -0.129     -0.169
TDO register                  +0.139     +0.044     +0.008     -0.125
scan in / out (16 / 16)       .          .          +0.012 /   +0.008 /
                                                    -0.184     -0.089
============================= ========== ========== ========== ==========

Release 1.1
-----------

On the build of that make signoff, each in its own output folder:

- ``signoff run signoff/dgm_part.toml --release``: SIGNOFF PASS, 30 checks
  (record compared), 06:25 to 08:01 UTC, 95 min, beside the make signoff
  run.
- ``signoff run signoff/dgm_top.toml --release``: SIGNOFF PASS, 31 checks
  (record compared), 08:41 to 09:43 UTC, 62 min, after make signoff had
  recorded its figures.

The runs' figures are those recorded in runs/signoff.csv by the make
signoff run.

Not done
--------

- The partition's view stays optimistic at every pin (signoff/pending,
  partition_view); the views from sign-off's extraction and the
  self-contained SDC are not in this release.
- Flat timing with sign-off's parasitics misses as above (signoff/pending,
  flat_timing).
- The scan chains inside the top were not reordered by clock group; the
  37 scan-shift hold cells left did not call for it.
- The configuration answer register stage is not in the RTL.
