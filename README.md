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
top's final DEF of the make signoff run of runs/020 (commit 4b44389). The
power grid, TopMetal1 and TopMetal2 are left out, and the signal routing on
Metal1 to Metal5 is drawn dim grey.

## Status

The design is not signed off. One `make signoff` from a clean clone of
4b44389, placed beside the project's checkout, ran to its end in 2 h 32 min
(runs/020): the partition's sign-off gives SIGNOFF PASS; the top's gives
SIGNOFF FAIL with 27 checks passing and three failing (four NW.b1 DRC
markers at the top's own SRAM corners, clk_sample port skew 0.697 ns
against 0.5 ns at the i/o registers, one pin 2% over its capacitance
limit). Of the own checks, scan shift, memory BIST, the four-state check,
the summed static drop and the hand-off views pass; hold-buffer area and
flat timing fail. The DRC cause is fixed on main after 4b44389, on a layout
that has not had a whole sign-off. signoff/pending lists every miss with
its figure and cause. The RTL is frozen at 9b6520e, its last change.
Figures name the run record in runs/ and the commit that produced them.

| target | limit | measured | run, commit |
|---|---|---|---|
| dgm_part sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks, lock compared) | runs/020, 4b44389 |
| dgm_top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 pass; drc (4 NW.b1), clocks (port skew), electrical (1 pin) fail | runs/020, 4b44389 |
| make signoff, clean clone | SIGNOFF PASS at both levels and every own check | ran to its end in 9,140 s; failed: dgm_top sign-off, hold-buffer area, flat timing | runs/020, 4b44389 |
| dgm_top DRC markers | none | 4 (runs/019: 4,188 at the partitions' edges) | runs/020, 4b44389 |
| dgm_top setup / hold slack, sign-off | at least 0 | +0.111 / +0.040 ns | runs/020, 4b44389 |
| dgm_part setup / hold slack, sign-off | at least 0 | +0.800 / +0.059 ns | runs/020, 4b44389 |
| static drop, VDD / VSS, dgm_part | 0.6% | 0.032% / 0.038% | runs/020, 4b44389 |
| static drop, VDD / VSS, dgm_top | 1.0% | 0.337% / 0.512% | runs/020, 4b44389 |
| summed static drop, VDD / VSS | 1.6% (2% at 1.25 times the peak) | 0.369% / 0.550% (0.461% / 0.688%) | runs/020, 4b44389 |
| power at the peak workload | | 188.7 mW, each partition at its own run's 30.21 mW | runs/020, 4b44389 |
| flat timing, every mode, slow and fast | at least 0 | setup met (+0.01 ns); hold -0.14 ns in the scan modes | runs/020, 4b44389 |
| dgm_top hold buffers | under 2% of cell area | 2.45% (dgm_part 0.77%) | runs/020, 4b44389 |
| scan shift, memory BIST, four-state check on final netlists | pass | pass (16 chains, 18 SRAMs) | runs/020, 4b44389 |
| hand-off views, both levels | written and checked | pass | runs/020, 4b44389 |
| dgm_top global route | no overflow | finished without congestion error at density 0.82 (0.85 left seven gcell edges short) | runs/020, 4b44389 |
| dgm_top router violations | none | 0 | runs/020, 4b44389 |
| merged throughput | at least 1,200 Msample/s | 1,200 | bench workload, runs/020, 4b44389 |
| latency, HG in to merged out | at most 14 cycles | 14, every channel | bench workload, runs/020, 4b44389 |
| equivalence, last netlist against RTL | proved | proved at both levels (sign-off equiv) | runs/020, 4b44389 |
| die area | at most 7 mm2 | 6.986 mm2 (3,924.00 x 1,780.38 um); dgm_part 1.3126 mm2 | runs/020, 4b44389 |
| outline | about 2.5:1 | 2.20:1 (Floorplan and power grid, Top outline) | runs/015, 7898a63 |
| cells, synthesized | about 128,000 | 136,082 (4 x 23,526 + 41,978) | runs/020, 4b44389 |
| scan chains | 16, lengths within 2% | 16 x 1,367 (0.00%), TAP registers outside the chains | runs/020, 4b44389 |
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

- The top's sign-off misses (runs/020): four NW.b1 markers, whose cause
  is fixed on main on a layout that gives setup -0.376 ns in the sign-off's
  slack check and 3.52% hold buffers and has had no whole sign-off;
  clk_sample port skew of 0.697 ns at the i/o registers, which a longer
  clock chain would mend at the cost of scan-mode hold buffers; one pin 2%
  over its capacitance limit, added by the ECO stage, which checks limits
  without the other stages' margin.
- Release 1.0 is not made: its `signoff run --release` at each level takes
  about as long again as make signoff and was not run on the build of the
  make signoff run in runs/020.
- The top's hold buffers are 2.45% of its cell area against under 2%
  (runs/020, signoff/pending). The i/o registers' clock chain trades the
  delay cells behind the merged outputs against those ahead of the ADC
  inputs; ten buffers, eleven and twelve gave 2.45%, 3.01% and 2.85%, and the
  default repair settings 1.72% with a sign-off setup miss.
- Flat timing misses hold by up to 0.14 ns in the scan modes on paths of the
  top alone, which the top's sign-off meets; the difference lies in where
  the mean clock arrival is taken and was not traced further (runs/020).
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
