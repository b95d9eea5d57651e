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

![dgm_top as routed: four partitions in a row, the RLS engine and its two SRAMs in the north strip, the I/O registers in the south strip; the supply trunks on TopMetal2 cover most of the die](doc/images/dgm_top.png)

The picture is written by scripts/layout_picture.tcl (`make pictures`) from the top's final DEF of the flow at commit 8fcda29.

## Status

The design is not signed off. The partition's whole sign-off gives SIGNOFF
PASS on the current flow (runs/018). The top is routed with no router
violation and meets setup and hold at sign-off, but its first whole
sign-off fails DRC along the partitions' edges, and LVS and the levels
check on a partition GDS streamed again after its own run (runs/019);
signoff/pending lists the misses. `make signoff` from a clean checkout was
not completed. The RTL is frozen at 9b6520e, its last change; no run since
has called for another. Figures name the run record in runs/ and the commit
that produced them.

| target | limit | measured | run, commit |
|---|---|---|---|
| dgm_part sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | runs/010, 706bc39; runs/018, 2c7956c |
| dgm_top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; drc (4,188 markers at the partitions' edges), lvs and levels fail; equiv and rtl pass when run alone after a configuration fix | runs/019, 8fcda29 |
| dgm_top setup / hold slack, sign-off | at least 0 | +0.054 / +0.092 ns | runs/019, 8fcda29 |
| dgm_top static drop, sign-off | 1.0% | passed | runs/019, 8fcda29 |
| power at the peak workload | | 75.3 mW (top with its partitions) | runs/019, 8fcda29 |
| make signoff, clean checkout | SIGNOFF PASS at both levels and own scripts passing | partition SIGNOFF PASS; stopped during the top's flow, not run again | runs/019, 8fcda29 |
| flat timing, every mode, slow and fast | at least 0 | setup met; hold -0.09 ns in scan_shift at fast | runs/018, 8fcda29 |
| scan shift, memory BIST, four-state check on final netlists | pass | pass (16 chains, 18 SRAMs) | runs/018, 2c7956c |
| merged throughput | at least 1,200 Msample/s | 1,200 | bench workload, runs/010, 706bc39 |
| latency, HG in to merged out | at most 14 cycles | 14, every channel | bench workload, runs/010, 706bc39 |
| dgm_part setup slack, slow, all modes | at least 0 | +0.902 ns | runs/010, 706bc39 |
| dgm_part hold slack, slow and fast | at least 0 | +0.068 ns | runs/010, 706bc39 |
| dgm_part static drop, VDD / VSS | 0.6% | 0.038% / 0.026% | runs/010, 706bc39 |
| dgm_part DRC, LVS | clean | clean | runs/010, 706bc39 |
| dgm_part hold buffers | under 2% of cell area | 0.73% | runs/010, 706bc39 |
| dgm_top global route | no overflow, no cut over 80% | no gcell edge short at densities 0.82, 0.85, 0.88; busiest cut 63.5% | runs/015, 7898a63 |
| dgm_top setup, routed, slow (flow) | at least 0 | +0.212 ns | runs/017, 2c7956c |
| dgm_top hold, routed, slow / fast (flow) | at least 0 | +0.187 / +0.076 ns | runs/017, 2c7956c |
| dgm_top router violations | none | 0 | runs/017, 2c7956c |
| dgm_top hold buffers | under 2% of cell area | 1.95% | runs/017, 2c7956c |
| scan-mode tck skew over all registers, slow / fast | | 0.75 / 0.55 ns | runs/016, faf3023 |
| equivalence, last netlist against RTL | proved | proved at both levels, the top on its final netlist | runs/011, 338f828; runs/017, 2c7956c |
| die area | at most 7 mm2 | 6.986 mm2 (3,924.00 x 1,780.38 um) | runs/015, 7898a63 |
| outline | about 2.5:1 | 2.20:1 (see doc/floorplan.rst, Top outline) | runs/015, 7898a63 |
| cells, synthesized | about 128,000 | 136,700 (4 x 23,530 + 42,583, the top built for speed) | runs/001, 282d222; runs/015 |
| scan chains | 16, lengths within 2% | 16 x 1,367 (0.00%), TAP registers outside the chains | runs/016, faf3023 |
| mutants, main testbench alone | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (27 and 18 at seed 2) | doc/verification.rst, 7979196 |

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the flow at full size at both levels through
detailed routing, the ECO stage, fill and GDS, the router check against
signoff/pending, the proof that each level's last netlist equals its RTL,
the early constraint check on each placed design, the macro and grid checks
of each routed layout, and the floorplan and scan check. .ci/run installs
the Debian packages (make, git, coreutils) and the KLayout module that the
build uses.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off at each level and the project's own checks (scan shift through every
chain, March C- from the TAP on all 18 SRAMs, a four-state reset check,
hold-buffer area and flat timing across the levels). `make cut-table` counts
the nets across the routing cuts of the placed top against the tracks left
there (runs/015).

The project needs the machine's `signoff` command (the sign-off), and the
synthesis, layout and simulation tools named in tools/README.rst, with the
IHP SG13G2 kit in $PDK_ROOT. build/ may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views of each level into build/handoff/LEVEL from
its final layout; `make handoff-part` and `make handoff-top` write one level,
and the top's always follows the partition's, since its chain definitions
include the partition's chains. manifest.txt lists every file with its size
and checksum, the run that made it (script, log and stage hash) and the
commit, noting uncommitted changes. Nothing built is committed.

| view | file | made by |
|---|---|---|
| layout | LEVEL.gds | GDS merge of the final DEF with the cell and SRAM layouts, and at the top the partition's |
| placement, routing | LEVEL.def | final stage |
| netlist | LEVEL.v | final stage, without fill cells |
| netlist with supply | LEVEL_supply.v | scripts/handoff/supply_netlist.tcl from final.odb, checked against LEVEL.v |
| parasitics | LEVEL.spef | final stage; the flow extracts at the kit's one RC corner, so it serves every corner |
| abstract | LEVEL.lef | views run at the slow corner, checked against the final DEF: pins, obstructions, supply pins on TopMetal1 (partition) or the five TopMetal2 taps of each rail (top) |
| timing | LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib | one views run per corner |
| constraints | constraints/, modes.txt | the SDC of each sign-off mode and the files it sources |
| scan chains | LEVEL_chains.json | scripts/handoff/chain_definitions.py |
| simulations | simulations.txt | scan shift through every chain and, at the top, March C- on all 18 SRAMs from the TAP, on the final netlists |

The chain definitions are traced in the final netlist from each scan_in port
through buffers to the next scan input, and must match the list that the
scan stitching wrote. Each entry gives the scan-in and scan-out pins, the
length and the elements in shift order: registers with their clock root and
edge, and lockup latches with the crossing that each serves. At the top each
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

- DRC at the top: the partition's edge rails put via stacks 0.63 um past
  its outline, which its abstract no longer obstructs; the partition's edge
  rows must go, as the top's did, and the partition be signed off again
  (runs/019).
- `make signoff` from a clean checkout has not run to its end; the top's
  LVS and levels checks wait for a partition run and a top run on one build.
- Flat timing misses hold by up to 0.09 ns in the scan modes (runs/018).
- The top's outline is 2.20:1 against about 2.5:1: the partitions' row fixes
  the width, and the north strip needs the height (doc/floorplan.rst, Top
  outline; runs/015).
- The top holds about 42,600 cells against the planned 32,000, almost all in
  the RLS engine (runs/001); the die is 6.986 mm2 of the 7 mm2 allowed.
- At this size the top's DRC leaves out the kit's extra rules, as a release
  does; the partition's runs take them in.
- Mutants that no pin can show stay survivors: the clear of the memory
  test's fail flags, and at seed 2 three more (doc/verification.rst,
  Mutants).
