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

The picture is drawn by scripts/layout_picture.tcl (`make pictures`) from the
top's final DEF of the make signoff run of runs/021 (commit 2268a0e). The
power grid, TopMetal1 and TopMetal2 are left out, and the signal routing on
Metal1 to Metal5 is drawn dim grey.

## Status

The design is not signed off. One `make signoff` from a clean clone of
2268a0e, placed beside the project's checkout, ran to its end in 2 h 44 min
(runs/021): the partition's sign-off gives SIGNOFF PASS; the top's gives
SIGNOFF OPEN, with 29 checks passing and one open on its pending row:
clocks, where the port skew of tck in the scan modes at the slow corner is
1.223 ns against 1.2 ns, at the TAP's falling-edge TDO register. Of the own
checks, scan shift, memory BIST, the four-state check, the summed static
drop, the clock table and the hand-off views pass; hold-buffer area
(2.371% against 2%) and flat timing (hold -0.07 ns into the i/o registers,
setup -0.02 ns on a scan path between partitions) fail. The partition's
release run on that build gives SIGNOFF PASS; the top's release run is
recorded in runs/021. signoff/pending lists every miss with its figure and
cause. The RTL is frozen at 9b6520e, its last change. Figures name the run
record in runs/ and the commit that produced them.

Release 1.0 is cut from the build of that make signoff run, commit
2268a0e (later commits touch only runs/, doc/, signoff/pending and this
file), although the top is not signed off. On that build the partition's
`signoff run signoff/dgm_part.toml --release` gives SIGNOFF PASS (30
checks); the top's release run had not ended when this was written (its checks so far pass, with gatesim, ir, clocks and mutants still running; runs/021). The hand-off
manifests' SHA-256 are 7167d14e…5b52 (dgm_part/manifest.txt) and
191974935f…25c6 (dgm_top/manifest.txt), in full in runs/021; each names the
commit "with uncommitted changes", the layout picture that the same run
redrew. From a clean checkout `make signoff` took 9,831 s, of which `make
handoff` 124 s.

| target | limit | measured | run, commit |
|---|---|---|---|
| dgm_part sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock compared); release run SIGNOFF PASS (30 checks) | runs/021, 2268a0e |
| dgm_top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 pass; clocks open (tck port skew 1.223 ns against 1.2 ns at u_tap.tap_tdo, scan modes, slow) | runs/021, 2268a0e |
| make signoff, clean clone | SIGNOFF PASS at both levels and every own check | ran to its end in 9,831 s; not met: dgm_top sign-off (OPEN), hold-buffer area, flat timing | runs/021, 2268a0e |
| dgm_top DRC markers | none | 0 (runs/020: 4 NW.b1) | runs/021, 2268a0e |
| dgm_top setup / hold slack, sign-off | at least 0 | +0.046 / +0.020 ns | runs/021, 2268a0e |
| dgm_part setup / hold slack, sign-off | at least 0 | +0.800 / +0.059 ns | runs/021, 2268a0e |
| static drop, VDD / VSS, dgm_part | 0.6% | 0.032% / 0.038% | runs/021, 2268a0e |
| static drop, VDD / VSS, dgm_top | 1.0% | 0.316% / 0.519% | runs/021, 2268a0e |
| summed static drop, VDD / VSS | 1.6% (2% at 1.25 times the peak) | 0.349% / 0.557% (0.436% / 0.696%) | runs/021, 2268a0e |
| power at the peak workload | | 196.4 mW, each partition at its own run's 30.21 mW | runs/021, 2268a0e |
| flat timing, every mode, slow and fast | at least 0 | setup -0.02 ns (func, slow); hold -0.07 ns (func), -0.11 ns (scan modes) | runs/021, 2268a0e |
| clk_sample port skew at the i/o registers, slow | 0.5 ns | 0.062 ns (runs/020: 0.697) | runs/021, trial 7 = 2268a0e |
| dgm_top hold buffers | under 2% of cell area | 2.371% (dgm_part 0.773%) | runs/021, 2268a0e |
| scan shift, memory BIST, four-state check on final netlists | pass | pass (16 chains, 18 SRAMs) | runs/021, 2268a0e |
| hand-off views, both levels | written and checked | pass | runs/021, 2268a0e |
| dgm_top global route | no overflow | finished without congestion error at density 0.82 (0.85 left seven gcell edges short) | runs/021, 2268a0e |
| dgm_top router violations | none | 0 | runs/021, 2268a0e |
| merged throughput | at least 1,200 Msample/s | 1,200 | bench workload, runs/021, 2268a0e |
| latency, HG in to merged out | at most 14 cycles | 14, every channel | bench workload, runs/021, 2268a0e |
| equivalence, last netlist against RTL | proved | proved at both levels (sign-off equiv) | runs/021, 2268a0e |
| die area | at most 7 mm2 | 6.986 mm2 (3,924.00 x 1,780.38 um); dgm_part 1.3126 mm2 | runs/021, 2268a0e |
| outline | about 2.5:1 | 2.20:1 (Floorplan and power grid, Top outline) | runs/015, 7898a63 |
| cells, synthesized | about 128,000 | 136,082 (4 x 23,526 + 41,978) | runs/021, 2268a0e |
| scan chains | 16, lengths within 2% | 16 x 1,367 (0.00%), TAP registers outside the chains | runs/021, 2268a0e |
| mutants, main testbench alone | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (27 and 18 at seed 2) | Verification, 7979196 |
| CI, clean clone | about 30 min | 22 min 39 s | c03d7b2 |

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
(make, git, coreutils) and the KLayout module that the build uses. A clean clone of c03d7b2 passed .ci/run with an empty HOME in
22 min 39 s (1,359 s), at lower priority beside a make signoff run, where
the same checks in series had taken 49 min 39 s.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the sign-off at each level and the project's own checks on the final
netlists: scan shift through every chain, March C- from the TAP on all 18
SRAMs, a four-state reset check, hold-buffer area, flat timing across the
levels (with the two levels' SPEF joined across the partition pins), the
summed static drop of both levels, and the hand-off views with their
checks. Steps that need nothing of each other run side by side: the
partition's sign-off beside the top's flow, and the own checks beside the
top's sign-off, which starts only once the partition's run has judged the
GDS and views that it reads. Each step leaves its outcome, time and log in
build/steps. `make signoff SIGNOFF_ARGS=--record` writes each run's figures
into runs/signoff.csv instead of comparing them. Run it from a clone beside
the project's checkout, so that the lock check finds the locked limits.
`make cut-table` counts the nets across the routing cuts of the placed top
against the tracks left there (runs/015).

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
| scan chains | LEVEL_chains.json | scripts/handoff/chain_definitions.py, traced in the final netlist and matched against the stitching's list |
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

- The top's clocks check: tck port skew of 1.223 ns against 1.2 ns in the
  scan modes at slow (runs/021). The TAP's TDO register, on the falling
  edge behind a clock inverter, is left out of the tck balancing groups; a
  trial that asked its inverter for the group's latency moved the layout
  and stopped at global route with setup -0.194 ns (runs/021, trial 9).
- The top's hold buffers are 2.371% of its cell area against under 2%
  (runs/021): with the i/o registers at the mean, the merged outputs and the
  ADC inputs each still need about 0.15 ns at the fast corner under their
  min-0 budgets. A later i/o clock and a lower hold margin were tried.
- Flat timing misses hold by up to 0.11 ns on ADC inputs, which the top's
  sign-off meets, since flat budgets count from the mean over both levels'
  registers, and setup by 0.02 ns on a scan path from one partition's
  lockup latch into the next partition, which the partition's view times
  better than flat timing (runs/021).
- The configuration master's read multiplexer (cfg_rdata of the four
  partitions) is spread over the north strip on one-drive cells; it meets
  setup by 0.127 ns at sign-off on this layout, and missed on others
  (runs/021). A register at the partition boundary was not tried.
- The top's outline is 2.20:1 against about 2.5:1: the partitions' row fixes
  the width, and the north strip needs the height (Floorplan and power grid,
  Top outline; runs/015).
- The top holds about 42,000 cells against the planned 32,000, almost all in
  the RLS engine (runs/001); the die is 6.986 mm2 of the 7 mm2 allowed.
- At this size the top's DRC leaves out the kit's extra rules, as a release
  does; the partition's runs take them in.
- Mutants that no pin can show stay survivors: the clear of the memory
  test's fail flags, and at seed 2 three more (Verification,
  Mutants).
