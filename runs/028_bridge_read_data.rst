Run 028: the bridge's read data without reset, the top laid out again
====================================================================

Since the bridge's reset crossings were mended (453ebaf, runs/027) the
fabric half of the bridge enters a sample reset through a two-stage
synchronizer on clk_fabric, two or three edges after the sample half. The
sample half's reset also cleared ack_rdata at once, so a read whose
acknowledge was already in the fabric half's synchronizer was finished by
the fabric half with the cleared word and ended OKAY with 0x00000000. The
mend (1925082) takes ack_rdata out of the reset; the address, write flag
and write data words already had none. The same cause stood at the TAP,
where the TAP reset cleared start_select while the sample side, which may
already hold the synchronized start request, takes it on the request's
rising edge; start_select has no reset now either. Only the top's RTL
changed, so the partition's layout is the one of runs/027 (final DEF
cbb59ec3..., the same file), and the top was laid out again by the flow
from synthesis. No ECO script or metal-change patch was made, and none is
in the tree.

Tests before and after the mend
-------------------------------

The top-level testbench's resets run now reads a seed row (0x05B8, holding
0x000054F5) and a gain-table entry of u_part2 (0xD400, row 128, channel 0,
holding 0x26BCBCDD) with rst_sample_n falling at each nanosecond from
60 ns before the end of the longest uncut read to 2 ns after it, on both
phases of clk_sample against clk_fabric, low for 20 to 40 ns. A read that
ends OKAY must return the word, and the sweep must see reads that end with
ERROR and reads that end OKAY after the reset fell (scripts/bench.sh and
scripts/bench_ch1.sh, Verilator).

On the RTL of 4988413 the run fails at CHANNELS = 2 and at CHANNELS = 1,
with the same messages at both (the times differ; these are CHANNELS =
2's)::

    BENCH FAIL 58793000 ns: read of 05b8 cut by a sample reset 99 ns after
      its start (38 ns low, phase 0) ended OKAY with 00000000, expected
      000054f5

and it stops at the bench's limit of 20 failures. With the mend it passes
at both:

============== ============ ========== ======= ===================== ==========
CHANNELS       address      uncut read ERROR   OKAY, reset before    OKAY,
                                               the end               after
============== ============ ========== ======= ===================== ==========
2              0x05B8       129 ns     60      60                    6
2              0xD400       129 ns     71      51                    4
1              0x05B8       129 ns     60      60                    6
1              0xD400       139 ns     50      61                    15
============== ============ ========== ======= ===================== ==========

(126 reads each.) Every other run of the bench passes with the mend, at
CHANNELS = 2 (all eleven runs of the bench) and at CHANNELS = 1 (the six
runs of scripts/bench_ch1.sh).

The register-port unit bench (tests/unit/top/run.sh, which no make target
runs) checked that every transfer cut by a sample reset ends with ERROR.
That no longer matched the interface since 453ebaf, and the bench failed 6
of its 12 runs on 4988413. A transfer cut by the sample reset may now end
OKAY, within four clk_fabric edges of the reset asserting, and a read must
then return the word that was read. With that check, 4988413 fails the
sample_reset and random_reset runs with reads that end OKAY with 0 (for
example "read of 0004 cut by the SAMPLE reset at step 11 ended OKAY with
00000000, expected 00000080"), and the mend passes them (8 and 5 transfers
ended OKAY by the bridge at the two seeds of sample_reset, 17 and 11 of
random_reset). The short_reset runs, which pulse each reset for 0.5 ns
against the interface's minimum of 20 ns, fail on both RTLs::

    write to 8010 not seen

They stay in the bench as a listed miss (README, Open items). The cause
is reasoned, not traced: the top's internal sample reset of so short a
pulse lasts at most about two sample cycles, which a clk_fabric edge can miss,
so the fabric half never enters it while the sample half has been
cleared.

The TAP change has no test that fails before it: a select cleared before
it is taken starts no controller, which the pins cannot tell from a
request cut by the reset; the hazard it removes is the metastable capture
of five bits. The mbist run of the bench, and the scan shift and BIST
simulations of make signoff on the final netlist, pass with it.

Layout
------

The top's synthesis gives 42,572 cells (43,210 at runs/027), with 5,056
registers as before, and estimates the period at 5.49 ns (5.31 ns). Flow
figures after the ECO stage, slow corner for setup and the worse of slow
and fast for hold:

============================= ================== ==================
figure                        runs/027           this run
============================= ================== ==================
dgm_top setup / hold          +0.578 / +0.064 ns +0.517 / +0.061 ns
dgm_top hold cells            440 (0.85%)        475 (0.86%)
dgm_top cell area             716,788 um2        747,796 um2
router violations             0                  0
============================= ================== ==================

Placement's repair inserted 484 buffers and resized 9,553 cells where it
inserted 64 and resized 14,554 at runs/027; the cell area is 4.3% larger.
The cause was not analysed.

A sign-off preview of this layout (slack, electrical, clocks and crossings
on the build of the main checkout) passed all four:

================================ ============ ============
sign-off preview, dgm_top        runs/027     this run
================================ ============ ============
setup slack, func slow           +0.264 ns    +0.268 ns
hold slack, func fast            +0.034 ns    +0.026 ns
hold slack, every mode           +0.027 ns    +0.0006 ns
clk_sample port skew, slow       0.384 ns     0.312 ns
tck port skew, scan, slow / fast 0.464 /      0.398 /
                                 0.293 ns     0.283 ns
crossings                        16 of 16     16 of 16
================================ ============ ============

The worst setup path is u_rls.u_mult_d.partial_high[1] into
u_rls.theta1_stage[12] (+0.268 ns), through an a22oi_1 on 92 fF (1.00 ns).
The worst hold is u_tap.start_select[3] into u_mbist_sync.mbist_select[3]
in the scan modes at fast, +0.6 ps, past a delay cell that the flow's hold
repair put there; the path is not among the 80 worst hold paths of the
flow's ECO stage at fast (worst +0.06 ns, on the layout tool's
extraction). In the functional modes the path is a crossing held to one
sample period, and hold there is +0.026 ns. The margin is positive but
thin (README, Open items).

make signoff
------------

A first ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
1925082 failed its first step: the layout tool ended with a bus error at
the end of the partition's fast timing view, which ran beside the slow and
typ views; the same view, run again alone by the top's flow step, passed.
The three runs rewrote the shared SRAM view copies of the partition's build
folder in place while the others could be reading them. Three rounds of
the three views side by side in a scratch folder did not repeat the bus
error, so its cause is not proven, but the in-place rewrite is a race of
its own, and b752fe1 removes it: each run writes its copies under a name of
its own and renames them into place. The views written with the change are
the same files as before. The run was stopped and is not counted.

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of b752fe1
beside the project's checkout, with build/ a link to an empty cache
folder, ended "every level and check passed" in 4,861 s: dgm_part SIGNOFF
PASS (29 checks, the pin-level bench included) and dgm_top SIGNOFF PASS (30
checks), with scan shift, memory BIST, the four-state check, hold-buffer
area, flat timing, the clock table, the scan link check, the summed static
drop and the hand-off views passing (028_make_signoff.txt). Both final
DEFs are the files of the trial build above: the partition's cbb59ec3...
(runs/027's), the top's 1a119370.... Its figures are in runs/signoff.csv.
A second make signoff, without --record, from a clean clone of a1c5dd1
(b752fe1 with these records) compared each level's figures with
runs/signoff.csv (record: 17 of 17 items at each level) and ended "every
level and check passed" in 4,805 s: dgm_part SIGNOFF PASS (30 checks),
dgm_top SIGNOFF PASS (31 checks), with both final DEFs the same files as
the first run's. No --release run was made on either build.

================================ ==================== ====================
sign-off figure                  runs/027, 4b4ce0a    this run, b752fe1
================================ ==================== ====================
dgm_part setup / hold            +0.887 / +0.079 ns   +0.887 / +0.079 ns
dgm_top setup / hold             +0.264 / +0.027 ns   +0.268 / +0.0006 ns
dgm_top hold, func fast          +0.034 ns            +0.026 ns
clk_sample port skew, slow       0.384 ns             0.312 ns
tck port skew, scan, slow / fast 0.464 / 0.293 ns     0.398 / 0.283 ns
static drop dgm_top, VDD / VSS   0.359% / 0.499%      0.342% / 0.508%
summed static drop, VDD / VSS    0.392% / 0.524%      0.375% / 0.533%
power, peak workload             200.7 mW             202.7 mW
dgm_top cell area                723,935 um2          754,910 um2
dgm_top wire length              3.479 m              3.787 m
hold buffers, dgm_top            440 (0.847%)         475 (0.862%)
synthesized cells                4 x 23,525 + 43,204  4 x 23,525 + 42,566
rtl check, points left to random 379 of 16,403        344 of 16,403
mutants, dgm_top all / control   29 of 30, 20 of 20   29 of 30, 20 of 20
================================ ==================== ====================

The flat timing of the make signoff step, on the flow's extraction, reads
+0.52 / +0.11 ns at slow and +2.04 / +0.05 ns at fast in func and mbist,
+1.58 / +0.11 and +2.38 / +0.05 ns in the scan modes. Flat timing with sign-off's parasitics
(scripts/flat_timing.tcl, each level's SPEF from its sign-off run, joined),
run outside make signoff on the same build, passes: setup / hold +0.27 /
+0.17 ns at slow and +1.99 / +0.03 ns at fast in func and mbist, +1.68 /
+0.17 and +2.54 / +0.00 ns in the scan modes, where the worst hold is the
same u_tap.start_select[3] path as at sign-off. The one top mutant
that survives is the known clear of the memory test's fail flags
(dgm_mbist_ctrl.sv line 118). The partition's views are the files of
runs/027, so its view comparison (027_view_compare.txt) stands for them.


CI (.ci/run) on clean clones with an empty HOME and an empty environment
but PATH and PDK_ROOT passed at 1925082 in 803 s and at 239a959 in 749 s,
each beside a make signoff run.
