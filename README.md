# Vredenburg-DGM

Vredenburg-DGM is the dual-gain channel merger of an eight-channel APD lidar
receiver, in IHP SG13G2 at 150 MHz. Each channel's high-gain and low-gain
12-bit ADC streams are aligned by an integer delay and a 4-tap
fractional-delay filter, corrected by the channel's gain ratio and offset,
and blended across their overlap into one 16-bit sample per channel per
cycle (1,200 Msample/s). A shared recursive-least-squares engine tracks each
channel's gain and offset from overlap pairs. The block is a top level
(dgm_top) with an AHB-Lite register port, an IEEE 1149.1 TAP and memory BIST,
holding four copies of a hardened two-channel partition (dgm_part), with 18
SRAMs in all.

![dgm_top as routed: the four partitions in dark green with the channels between them, the RLS engine's cells in cyan and its two SRAMs in yellow across the north strip, the i/o registers in magenta in the south strip, other top-level cells in blue](doc/images/dgm_top.png)

The picture is drawn by scripts/layout_picture.tcl into build/pictures
(`make drawings`, which make signoff runs; `make pictures` copies it here)
from the top's final DEF of the make signoff run of runs/028 (commit
b752fe1). The power grid, TopMetal1 and TopMetal2 are left out, and the signal routing on
Metal1 to Metal5 is drawn dim grey.

## Status

After release 1.1.2 four faults were mended in the RTL of both levels
(runs/027): a memory test now drops a partition's unconsumed overlap
pairs, the RLS engine keeps a reload that an abandoned update took, TRACE
counts update_count on the edge that moves trace_pointer, and each
domain's reset reaches the other half of the bridge through a plain
synchronizer on that half's clock. That last mend let a read cut by a
sample reset in its last cycles end OKAY with the word 0, and it was
mended in turn at the top (runs/028): the words that cross the bridge and
the TAP's memory test select have no reset, so that a read that the
bridge finishes while a sample reset reaches its fabric half ends OKAY
with the word read. The RTL last changed at 1925082. For the last mend
the top was laid out again by the flow; the partition's layout is the one
of runs/027 (the same final DEF). No ECO script or metal-change patch was made for the mends,
and none of an earlier layout is in the tree. One `make signoff
SIGNOFF_ARGS=--record` from a clean clone of b752fe1, placed beside the
project's checkout, ended "every level and check passed" in 4,861 s:
dgm_part SIGNOFF PASS (29 checks, the pin-level bench included) and
dgm_top SIGNOFF PASS (30 checks), with scan shift, memory BIST, the
four-state check, hold-buffer area, flat timing, the clock table, the scan
link check, the summed static drop and the hand-off views passing (runs/028,
028_make_signoff.txt). The hand-off manifests' SHA-256 are c043d239…992d
(dgm_part/manifest.txt) and 45273666…a7a8 (dgm_top/manifest.txt); both
name b752fe1 without uncommitted changes. A second `make signoff`, without
--record, from a clean clone of a1c5dd1 (b752fe1 with these records)
compared each level's figures with runs/signoff.csv and ended "every level
and check passed" in 4,805 s: dgm_part SIGNOFF PASS (30 checks) and dgm_top
SIGNOFF PASS (31 checks), with both final DEFs the same files as the first
run's. No release run was made on either build, and no release has been
cut from them.

The top-level testbench's covariance run now also sets lambda_m below 4
and above 12 and checks every update against the model with m clamped to 4
to 12 (d841a50, runs/029); before it, no run left 4 to 12 and a wrong
clamp passed every test. The RTL and the layouts did not change. A
`make signoff`, without --record, from a clean clone of d841a50 compared
the recorded figures and ended "every level and check passed" in 6,361 s:
dgm_part SIGNOFF PASS (30 checks) and dgm_top SIGNOFF PASS (31 checks),
with both final DEFs the files of runs/028 (029_make_signoff.txt).

Release 1.1.2 (cut from the make signoff build of 05b02ef, runs/025; its
make signoff was rebuilt bit for bit at f04f56d, runs/026) holds the RTL
with the four faults. Release 1.1.1 was b4604b7 (runs/024), release 1.1
9b9284e (runs/022) and release 1.0 2268a0e (runs/021).

Not signed off, and listed in signoff/pending and under Open items: the
top's outline is 2.20:1 against about 2.5:1. Column outlines between
u_part1 and u_part2 were laid out (runs/023, runs/025, runs/026). At
2.40:1 the lockup, scan-mode hold and port skew misses of the first such
layout are mended, but sign-off reads the RLS engine's nets of about a
millimetre up to 0.445 ns short of the clock there and its static drop at
1.29% against 1.0% at the column's foot, so the outline stays the 2.20:1
row. Figures name the run record in runs/ and the commit that produced
them.

| target | limit | measured | run, commit |
|---|---|---|---|
| dgm_part sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock compared; 30 with the recorded figures compared) | runs/028, b752fe1; a1c5dd1; runs/029, d841a50 |
| dgm_top sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, lock compared; 31 with the recorded figures compared) | runs/028, b752fe1; a1c5dd1; runs/029, d841a50 |
| make signoff, clean clone | SIGNOFF PASS at both levels and every own check | every level and check passed, 4,861 s; again with the figures compared, 4,805 s, and after the testbench change 6,361 s (beside CI), the same final DEFs | runs/028, b752fe1; a1c5dd1; runs/029, d841a50 |
| dgm_top setup / hold slack, sign-off | at least 0 | +0.268 / +0.0006 ns (runs/027: +0.264 / +0.027 ns); hold +0.026 ns in the functional modes | runs/028, b752fe1 |
| dgm_part setup / hold slack, sign-off | at least 0 | +0.887 / +0.079 ns (release 1.1.2: +0.800 / +0.059 ns) | runs/028, b752fe1 |
| partition view against flat timing, every pin | optimistic by 20 ps at most | +0.016 ns at most, no pin flagged (release 1.1: 648 of 654 pins, up to 4.7 ns); the views of runs/028 are the same files | runs/027_view_compare.txt, runs/027, 4b4ce0a |
| tck port skew, scan modes, slow / fast | 1.2 ns | 0.398 / 0.283 ns | runs/028, b752fe1 |
| clk_sample port skew, slow | 0.5 ns | 0.312 ns (i/o inputs built early, outputs late) | runs/028, b752fe1 |
| static drop, VDD / VSS, dgm_part | 0.6% | 0.033% / 0.025% | runs/028, b752fe1 |
| static drop, VDD / VSS, dgm_top | 1.0% | 0.342% / 0.508% | runs/028, b752fe1 |
| summed static drop, VDD / VSS | 1.6% (2% at 1.25 times the peak) | 0.375% / 0.533% (0.469% / 0.667%) | runs/028, b752fe1 |
| power at the peak workload | | 202.7 mW, each partition at its own run's 33.40 mW | runs/028, b752fe1 |
| hold buffers, dgm_top / dgm_part | under 2% of cell area | 0.862% (475 cells) / 0.582% (235 cells) | runs/028, b752fe1 |
| flat timing, every mode, slow and fast | at least 0 | flow's extraction: pass (+0.52 / +0.05 ns at worst); sign-off's parasitics: pass (+0.27 / +0.00 ns; the hold is the +0.6 ps scan-mode path under Open items) | runs/028, b752fe1 |
| scan shift, memory BIST, four-state check on final netlists | pass | pass (16 chains, 18 SRAMs) | runs/028, b752fe1 |
| scan link check (proof of the functional false paths) | pass | pass, 16 of 16 scan inputs of the partition and 16 of 16 scan outputs of u_part1 | runs/028, b752fe1 |
| hand-off views, both levels | written and checked | pass | runs/028, b752fe1 |
| dgm_top DRC markers, router violations | none | 0 / 0 | runs/028, b752fe1 |
| dgm_top global route | no overflow | finished with no gcell edge short; detailed routing clean | runs/028, b752fe1 |
| merged throughput | at least 1,200 Msample/s | 1,200 | bench workload, runs/028, b752fe1 |
| latency, HG in to merged out | at most 14 cycles | 14, every channel | bench workload, runs/028, b752fe1 |
| equivalence, last netlist against RTL | proved | proved at both levels by the project's equivalence step (tools/equiv.py, make ci); sign-off's equiv proves the last netlist against the synthesized one, and its rtl check the synthesized top against the RTL except 344 of 16,403 compare points in the RLS engine, which rest on 64 random runs of 20,000 cycles (signoff/pending, rtl_proof) | runs/028, b752fe1; make ci at 1925082 |
| die area | at most 7 mm2 | 6.986 mm2 (3,924.00 x 1,780.38 um); dgm_part 1.3126 mm2 | runs/028, b752fe1 |
| outline | about 2.5:1 | 2.20:1; column outlines at 2.4 to 2.6:1 not closed (at 2.40:1 sign-off on t13 reads setup -0.445 ns in the RLS engine, -1.721 ns into scan_out[6] and static drop 1.288% / 1.183%, with hold, the lockup links and the port skew met) | runs/023, runs/025, runs/026 |
| cells, synthesized (sign-off's count) | about 128,000 | 136,666 (4 x 23,525 + 42,566) | runs/028, b752fe1 |
| scan chains | 16, lengths within 2% | 16 chains of 1,367 or 1,368 (0.07%), TAP registers outside the chains | runs/028, b752fe1 |
| mutants, main testbench alone | 26 of 30 and 14 of 20 | dgm_top 29 of 30 and 20 of 20 | runs/028, b752fe1; runs/029, d841a50 |
| mutants, dgm_part, with the pin-level bench | every one caught | 30 of 30 and 20 of 20 (the top-level testbench alone, which binds at a release: 30 of 30 and 16 of 20) | runs/028, b752fe1 |
| CI, clean clone | about 30 min | about 17 min, beside a make signoff run (239a959: 12 min 29 s) | runs/029, d841a50 |

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the flow at full size at both levels through
detailed routing, the ECO stage, fill and GDS, the router check against
signoff/pending, the proof that each level's last netlist equals its RTL,
the early constraint check on each placed design, the macro and grid checks
of each routed layout, and the floorplan and scan check. The front-end
checks need no layout, so they run beside the flow, three jobs at a time,
each at its pinned thread count. .ci/run installs the Debian packages
(make, git, coreutils) and the KLayout module that the build uses. A clean
clone of 239a959 passed .ci/run with an empty HOME in 12 min 29 s, beside a
make signoff run (runs/028; 1925082: 13 min 23 s).

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the sign-off at each level and the project's own checks on the final
netlists: scan shift through every chain, March C- from the TAP on all 18
SRAMs, a four-state reset check, hold-buffer area, flat timing across the
levels (with the two levels' SPEF joined across the partition pins, port
budgets counted from the top's mean clock arrival), the clock arrival
table with every port-path register, the scan link check behind the
functional false paths into the partitions' scan inputs and from u_part1's
scan outputs, the summed static
drop of both levels, the hand-off views with their checks and the layout
pictures (into build/pictures). Steps that need nothing of each other run side by side: the
partition's sign-off beside the top's flow, and the own checks beside the
top's sign-off, which starts only once the partition's run has judged the
GDS and views that it reads. Each step leaves its outcome, time and log in
build/steps. `make signoff SIGNOFF_ARGS=--record` writes each run's figures
into runs/signoff.csv instead of comparing them. Run it from a clone beside
the project's checkout, so that the lock check finds the locked limits.
`make cut-table` counts the nets across the routing cuts of the placed top
against the tracks left there (runs/015). `make TOP_OUTLINE=column final-top` lays
the top out in the column outline of runs/023 to runs/026 instead of the
signed-off one; its settings pin the layout's thread count at 4, and 4 and
8 threads gave it the same placement and clock tree (runs/026).

The project needs the machine's `signoff` command (the sign-off), and the
synthesis, layout and simulation tools named in tools/README.rst, with the
IHP SG13G2 kit in $PDK_ROOT. build/ may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views of each level into build/handoff/LEVEL from
its final layout; `make handoff-part` and `make handoff-top` write one level,
and the top's always follows the partition's, since its chain definitions
include the partition's chains. manifest.txt lists every file with its size
and SHA-256, the run that made it (script, log and stage hash) and the
commit, noting uncommitted changes. Nothing built is committed.

| view | file | made by, checked against |
|---|---|---|
| layout | LEVEL.gds | GDS merge of the final DEF with the cell and SRAM layouts, and at the top the partition's; gds_check.txt: one top cell of the die's extent, each master placed as in the DEF, the top's dgm_part equal to the partition's own GDS |
| placement, routing | LEVEL.def | final stage |
| netlist | LEVEL.v | final stage, without fill cells |
| netlist with supply | LEVEL_supply.v | scripts/handoff/supply_netlist.tcl from final.odb, checked against LEVEL.v |
| parasitics | LEVEL.spef | final stage; the flow extracts at the kit's one RC corner, so it serves every corner |
| abstract | LEVEL.lef | partition: the views run at the slow corner, supply pins its TopMetal1 straps; top: scripts/handoff/top_abstract.tcl, supply pins the five TopMetal2 taps of each rail, each open to the north edge; abstract_check.txt: pins, obstructions over every wire, nothing past the layout |
| timing | LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib | one views run per corner; abstract_check.txt: each corner one cell with the abstract's pins, no two corners alike |
| constraints | constraints/, modes.txt, sdc/LEVEL_MODE.sdc | the SDC of each sign-off mode with the files it sources, and each mode resolved on the routed layout so that it needs no helper script |
| scan chains | 16, lengths within 2% | 16 chains of 1,367 or 1,368 (0.07%), TAP registers outside the chains | runs/028, b752fe1 |
| simulations | simulations.txt | scan shift through every chain and, at the top, March C- on all 18 SRAMs from the TAP, on the final netlists |

Each chain entry gives the scan-in and scan-out pins, the length and the
elements in shift order: registers with their clock root and edge, and
lockup latches with the crossing that each serves. At the top each
partition's chain is listed in place under its instance name.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, partition, top |
| model/ | bit-exact reference models of the datapath and the RLS engine |
| tb/ | the top-level testbench |
| tests/ | unit benches, netlist benches, vectors (tests/cases/) |
| constraints/ | SDC by level and mode |
| flow/ | layout scripts by stage, with each level's settings |
| tools/ | everything that names a tool: synthesis script, make include, hooks |
| scripts/ | the project's own checks and helpers |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, floorplan, test, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

signoff/pending lists each miss with its figure and cause. The rest:

- The top's outline is 2.20:1 against about 2.5:1. The RLS engine places
  588,000 um2 of cells, half as much again as the plan counted, and a
  column of about 290 um between u_part1 and u_part2 holds only half of
  it: at 2.5:1 the rest loads the 200 um north strip past 80% of its tracks
  in every arrangement tried (runs/023). At 2.40:1 with the engine placed
  freely (runs/026) the lockup latches ahead of u_part0 now take its own
  clock beside its scan inputs (links +1.55 ns), the ECO keeps 0.15 ns more
  hold in hand at the configuration master's registers, and the i/o
  alignment aims 0.15 ns late (port skew 0.365 ns), so hold passes in every
  mode. A sign-off preview of that layout (t13) reads setup at -0.445 ns on
  the engine's nets of about a millimetre (u_rls.u_mult_c.partial_high[1]
  into c_a_q[3], where the flow reads -0.015 ns) and -1.721 ns from the
  register that ends chain 6 into scan_out[6], which the flow times on tck
  only. Its static drop at the peak workload is 1.288% (VDD) and 1.183%
  (VSS) against 1.0%, at the column's foot 1.4 mm from the taps. Two
  further layouts stopped at global route (t14) and at the route stage's
  floor (t15). DRC, LVS and the own checks were not run on the column.
- The top's worst setup path at sign-off is in the RLS engine,
  u_rls.u_mult_d.partial_high[1] into theta1_stage[12] (+0.268 ns),
  through an a22oi_1 on 92 fF (1.00 ns) (runs/028).
- The top's worst hold at sign-off is +0.6 ps, u_tap.start_select[3] into
  u_mbist_sync.mbist_select[3] in the scan modes at the fast corner, past
  a delay cell that the flow's hold repair put there. The path is not
  among the 80 worst hold paths of the flow's ECO stage at fast (worst
  +0.06 ns), which read the layout tool's extraction. The functional
  modes hold +0.026 ns (runs/028).
- The flow's extraction at the top is the layout tool's, so the ECO
  stage's slack and sign-off's part on the same layout: +0.517 against
  +0.268 ns (setup, slow) on the layout of runs/028, where the long nets of
  the RLS engine weigh more in sign-off's extraction; the margins hold it.
  The views are timed on sign-off's extraction instead.
- The top's layout of runs/028 has 4.3% more cell area and 8.9% more wire
  than that of runs/027 from a netlist 638 cells smaller; placement's
  repair inserted 484 buffers where it inserted 64. The cause was not
  analysed.
- The flow's constraints time the scan links between partitions on the
  sample clock's half period, which no sign-off mode does; the flow's
  clock tree and route stages still repair them, while the stage figures,
  the route stage's floor and the ECO stage's repair leave them out.
  Holding them false in the flow's constraints moved the row's layout and
  sign-off's preview then read setup -0.058 ns, so it was reverted
  (runs/026).
- A register stage for the partitions' configuration answers was tried and
  not landed: on that netlist the north clock tree came out 1.2 ns longer
  and sign-off missed setup by 0.40 ns in the RLS engine, for a cause not
  found (runs/022).
- The top holds about 43,000 cells against the planned 32,000, almost all in
  the RLS engine (runs/001, runs/028); the die is 6.986 mm2 of the 7 mm2
  allowed.
- At this size the top's DRC leaves out the kit's extra rules, as a release
  does; the partition's runs take them in.
- Mutants that no pin can show stay survivors: the clear of the memory
  test's fail flags at the top (traced at every output change over every
  run of both testbenches, with no difference), and at seed 2 three more
  (Verification, Mutants). Four partition mutants that the top never
  shows are caught by the partition's pin-level bench, which a release
  does not count (runs/026).
- The register-port unit bench (tests/unit/top/run.sh) fails its two
  short_reset runs: with each reset pulsed for 0.5 ns, below the 20 ns
  minimum, a write to 0x8010 ends OKAY without effect. The cause is
  reasoned, not traced: the internal sample reset of so short a pulse
  lasts at most about two sample cycles, which a clk_fabric edge can miss, so
  the fabric half of the bridge never enters it while the sample half has
  been cleared. The other ten runs pass. No make target runs the unit benches, so neither
  make ci nor make signoff shows this (runs/028).
- A sample reset clears each memory test controller's done and fail flags
  at once, and the TAP reads them through a synchronizer each. A status
  read whose capture meets that reset can show done without the fail that
  was there, a pass that was never the result; the interface's rule that a
  status with done also shows the final fail holds only away from a
  sample reset. No test shows it, since the simulators change both flags
  at one instant. It is not mended (runs/028).
