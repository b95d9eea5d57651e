Run 027: four RTL mends, both levels laid out again
===================================================

Four faults were found in the RTL of both levels after release 1.1.2: a
memory test left a partition's unconsumed overlap pair fresh, an update
abandoned by a stop lost the reload that its answer carried, TRACE returned
update_count one update ahead of trace_pointer, and each domain's reset
cleared the other half of the bridge between the clock edges at which the
unreset logic beside it sampled it. The mends (bbd8e6d, 453ebaf) change the
history window, the RLS engine and the bridge, so both levels were laid out
again by the flow, with the row outline of release 1.1.2. The first layout
failed the top's clk_sample port skew at a sign-off preview, and the clock
tree stage's alignment target was moved for the second (2e65ff2), which
make signoff then rebuilt from a clean clone.

Tests before and after the mends
--------------------------------

The three functional faults each got a check in an existing run of the
top-level testbench (Verification, Runs). Each failed on the RTL of 880d53e
and passes on the mended RTL, at CHANNELS = 2 and at CHANNELS = 1
(scripts/bench_ch1.sh):

=========== ================================================================
run         first failing lines before the mend (CHANNELS = 2)
=========== ================================================================
mbist       channel 4 of u_part2 answered with a pair after a memory test of
            its partition: trace entry ff209b330000000c (hg 0 lg 0000);
            update_count went from 228 to 236 after the memory test,
            expected 4 loads of the untested partitions
reload      round 1, 16 WORK writes, a slot abandoned with the flag: channel
            6's first update after the restart is trace entry
            fdebb79103178bb6, expected a load of gain a1eb offset fed0
workload    25 of 120 TRACE reads had update_count and trace_pointer from
            different cycles (TRACE read 3 of 120: update_count 264 with
            trace_pointer 7)
=========== ================================================================

After the mends every run of the bench passes (reload, the longest, in
1.62 s of wall time), with 8 of the 14 sixteen-write rounds of the reload
check abandoning a slot that took the reload flag. The RLS and partition
unit benches and the pin-level partition bench pass unchanged, and the
partition bench's pair model now drops a pair during hold as the window
does.

The bridge's test is the crossings check with its reset entry narrowed to
the first stages of the two synchronizers that its reason names. On
release 1.1.2's layout, rebuilt from 880d53e with DEFs equal to the
release's, it fails in the func and mbist modes::

    fail unlisted/func: 2 crossings with no [[crossing]] entry:
      u_reset_sync_fabric.stage2 (clk_fabric) to
      u_bridge.u_fabric_reset_to_sample.stage2 (clk_sample),
      u_reset_sync_sample.stage2 (clk_sample) to
      u_bridge.u_sample_reset_to_fabric.stage2 (clk_fabric)

and on the mended layout it reads ``PASS crossings 16 of 16 items passed``.

Port skew and the alignment target (2e65ff2)
--------------------------------------------

The first layout of the mended RTL met timing in the flow and at the
preview (setup +0.163 ns, hold +0.023 ns), but the clocks check failed::

    fail port_skew/func/slow_1p08V_125C/clk_sample: 0.55114 ns (at most 0.5),
      gen_io[2].u_io_regs.part_hg_data[8]$_DFF_P_/CLK at 2.827, mean 3.378;
      104 of 344 port registers over

The clock tree stage had aligned the i/o registers as on release 1.1.2
(inputs 0.248 ns ahead of the mean, outputs 0.204 ns behind, against 0.234
and 0.211 then). After routing, the flow's own flat timing put the RLS
engine's registers 0.095 ns later than on release 1.1.2's layout (mean 3.168
against 3.073 ns) and the ADC input registers 0.388 ns ahead of the top's
mean (0.271 ns then), and sign-off's extraction adds about 0.16 ns more,
since the wires of the large trees weigh more there than in the i/o
registers' short chain. The column outline had shown the same offset
(runs/026), where the alignment already aimed 0.15 ns late. That target now
holds for both outlines, and the clock tree stage put six delay buffers
ahead of the i/o registers instead of four. The preview of the second
layout:

================================ ============ ============
sign-off preview, dgm_top        first        second
================================ ============ ============
setup slack                      +0.163 ns    +0.264 ns
hold slack                       +0.023 ns    +0.027 ns
clk_sample port skew, slow       0.551 ns     0.384 ns
clk_sample port skew, fast       0.267 ns     0.196 ns
================================ ============ ============

Layout figures
--------------

Flow figures after the ECO stage, slow corner for setup and the worse of
slow and fast for hold:

============================= ================== ==================
figure                        release 1.1.2      mended RTL
============================= ================== ==================
dgm_part setup / hold         +0.778 / +0.055 ns +0.900 / +0.087 ns
dgm_part hold cells           321 (0.77%)        235 (0.58%)
dgm_part cell area            491,739 um2        492,002 um2
dgm_top setup / hold          +0.358 / +0.060 ns +0.578 / +0.064 ns
dgm_top hold cells            464 (0.82%)        440 (0.85%)
dgm_top cell area             740,096 um2        716,788 um2
dgm_top synthesized cells     41,008             43,210
============================= ================== ==================

The partition's synthesis gives one cell fewer; the top's gives 2,202 more
cells and 9 more registers (the engine's eight reload_pending bits and one
more), and its estimate of the period fell from 5.68 to 5.31 ns, so the
top's cells after synthesis are not comparable one for one.

Antenna at the SRAMs' BIST inputs (4b4ce0a)
-------------------------------------------

A first make signoff from a clean clone of 9cc1208 passed the flow and
every own check at both levels, and the partition's sign-off passed 28 of
29 checks (setup +0.887 ns, hold +0.079 ns, power 33.401 mW) but failed
antenna on one net::

    net3714 Metal2 at u_gain_table.u_sram.g_256x64.u_macro/A_BIST_ADDR[3]:
      ratio 205.23 against 200

The kit's SRAM views give the gate area of four to eight inputs of each
macro on Metal3 alone, though their pins are on Metal2. Sign-off's check
counts that gate on Metal2 as well; the router's antenna check and repair
did not, so a Metal2 run of 265 um from the last BIST address buffer passed
the flow. The flow's setup now reads a copy of each SRAM view, written into
the level's build folder, in which such pins also carry the gate area on
their own layer; the kit's files are read, not changed. With it the route
stage's repair put one diode on that net, sign-off's antenna check alone on
the new partition layout passed, the partition's flow figures and timing
views came out the same, and the top's final DEF was the same file
(SHA-256 2db74cc1...) as before. That make signoff was stopped with the
machine before the top's sign-off ended, and is not counted; so was a
second, from 4b4ce0a.

make signoff
------------

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 4b4ce0a
beside the project's checkout, with build/ a link to an empty cache
folder, ended "every level and check passed" in 4,983 s: dgm_part SIGNOFF
PASS (29 checks, the pin-level bench included) and dgm_top SIGNOFF PASS (30
checks), with scan shift, memory BIST, the four-state check, hold-buffer
area, flat timing, the clock table, the scan link check, the summed static
drop and the hand-off views passing (027_make_signoff.txt). Its figures
are in runs/signoff.csv. A second make signoff, without --record, from a
clean clone of 6573197 (4b4ce0a with these records) compared each level's
figures with runs/signoff.csv (record: 17 of 17 items at each level) and
ended "every level and check passed" in 5,002 s: dgm_part SIGNOFF PASS (30
checks), dgm_top SIGNOFF PASS (31 checks), with both final DEFs the same
files as the first run's. No --release run was made on either build.

================================ ==================== ====================
sign-off figure                  release 1.1.2        4b4ce0a
                                 (runs/025, 05b02ef)
================================ ==================== ====================
dgm_part setup / hold            +0.800 / +0.059 ns   +0.887 / +0.079 ns
dgm_top setup / hold             +0.165 / +0.006 ns   +0.264 / +0.027 ns
clk_sample port skew, slow       0.389 ns             0.384 ns
tck port skew, scan, slow / fast 0.357 / 0.266 ns     0.464 / 0.293 ns
static drop dgm_top, VDD / VSS   0.409% / 0.507%      0.359% / 0.499%
static drop dgm_part, VDD / VSS  0.032% / 0.038%      0.033% / 0.025%
power, peak workload             190.1 mW             200.7 mW
dgm_part power, own run          30.21 mW             33.40 mW
synthesized cells                4 x 23,526 + 41,002  4 x 23,525 + 43,204
mutants, dgm_top all / control   29 of 30, 20 of 20   29 of 30, 20 of 20
================================ ==================== ====================

The top's worst setup path at sign-off is u_rls.d_theta_q[10] into
u_rls.theta1_stage[25] (+0.264 ns), through a one-drive buffer on 245 fF
(1.31 ns) and an xor2_1 on 87 fF (1.01 ns); the ECO stage's worst path,
on the layout tool's extraction, also starts at u_rls.d_theta_q[10]
(+0.58 ns, into theta2_stage[26]). The worst hold is
u_part1/mrg_data[11] into its i/o register in the scan modes at fast
(+0.027 ns). The workload run that the power figures come from now ends
with the 120 TRACE reads of the workload check while every channel
updates, so its figures are not comparable with release 1.1.2's one for
one. The top's rtl check leaves 379 of 16,403 compare points to its 64
random runs (signoff/pending, rtl_proof). The one mutant that survives at
the top is the known clear of the memory test's fail flags
(dgm_mbist_ctrl.sv line 118).

Flat timing with sign-off's parasitics (scripts/flat_timing.tcl, each
level's SPEF from its sign-off run, joined), run outside make signoff on
the same build: setup / hold +0.26 / +0.21 ns at slow and +1.88 / +0.03 ns
at fast in func and mbist, +1.97 / +0.20 and +2.61 / +0.03 ns in the scan
modes; the make signoff step's flat timing with the flow's extraction reads
+0.58 / +0.14 and +2.04 / +0.07 ns in func. The partition was laid out
again, so its views were compared with flat timing again
(scripts/view_compare.tcl on the same build, 027_view_compare.txt): 0 of
654 pins flagged, the view at most 0.016 ns optimistic (u_part2/bist_check,
setup at slow).

CI (.ci/run) on clean clones with an empty HOME and an empty environment
but PATH and PDK_ROOT passed at 4b4ce0a in 801 s and at 6573197 in 796 s,
each beside a make signoff run.

No ECO script or metal-change patch was made for the mends: both levels
are the flow's own run from the mended RTL, through its scripted ECO
stage, and no script or patch of an earlier layout's ECO is in the tree.
