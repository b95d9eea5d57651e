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

![dgm_top as placed: four partitions in a row, the RLS engine and its two SRAMs in the north strip, the I/O registers in the south strip](doc/images/dgm_top.png)

The picture is written by scripts/layout_picture.tcl (`make pictures`) from the top's placed DEF at commit 826b460.

## Status

The design is not signed off. The partition is: the whole sign-off of
dgm_part gives SIGNOFF PASS. The top is placed with setup met and passes its
clock-tree stage with hold met, but its global routing still overflows on 29
gcell edges, so it has no detailed route, GDS or sign-off yet (see Open
items). Figures name the run record in runs/ and the commit that produced
them.

| target | limit | measured | run, commit |
|---|---|---|---|
| dgm_part sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | runs/010, 706bc39 |
| dgm_top sign-off | SIGNOFF PASS | not run (top not routed) | |
| merged throughput | at least 1,200 Msample/s | 1,200 | bench workload, runs/010, 706bc39 |
| latency, HG in to merged out | at most 14 cycles | 14, every channel | bench workload, runs/010, 706bc39 |
| dgm_part setup slack, slow, all modes | at least 0 | +0.902 ns | runs/010, 706bc39 |
| dgm_part hold slack, slow and fast | at least 0 | +0.068 ns | runs/010, 706bc39 |
| dgm_part static drop, VDD / VSS | 0.6% | 0.038% / 0.026% | runs/010, 706bc39 |
| dgm_part DRC, LVS | clean | clean | runs/010, 706bc39 |
| dgm_part hold buffers | under 2% of cell area | 0.73% | runs/010, 706bc39 |
| dgm_top placed setup, slow corner | within 5% of the period (-0.33 ns) | 0.00 ns (met) | runs/012, 6985ea7 |
| dgm_top setup after the clock tree | at least 0 | -0.58 ns (scan port budgets into the TAP) | runs/013, 826b460 |
| dgm_top hold after the clock tree, slow / fast | at least 0 | +0.18 / +0.10 ns | runs/013, 826b460 |
| dgm_top global route overflow | none | 29 gcell edges short | runs/013, 826b460 |
| equivalence, last netlist against RTL | proved | proved at both levels | runs/011, 338f828 |
| dgm_top static drop, VDD / VSS (estimate) | 1.0% | 0.59% / 0.47% | runs/007, 6872fd9 |
| die area | at most 7 mm2 | 6.99 mm2 (4080 x 1712.34 um, 2.38:1) | runs/012, 6985ea7 |
| cells, synthesized | about 128,000 | 134,100 at first synthesis (4 x 23,530 + 40,017); the top built for speed has 42,583 | runs/001, 282d222; CI log of 826b460 |
| scan chains | 16, lengths within 2% | 16 x 1371 to 1372 (0.07%) | runs/014, 826b460 |
| scan shift and memory BIST simulations | pass on the final netlist | pass on the placed netlists; no final top netlist yet | runs/014, 826b460 |

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the flow at full size as far as each level goes (the
partition to GDS, the top through placement and as far as it goes), the
router check against signoff/pending, the early constraint check on each
placed design, the floorplan and scan check, and the proof that each
level's last netlist equals its RTL.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
sign-off at each level and the project's own checks (scan shift through every
chain, March C- from the TAP on all 18 SRAMs, a four-state reset check,
hold-buffer area and flat timing across the levels). `make handoff` writes
the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, chains) into
build/handoff/.

The project needs the machine's `signoff` command (the sign-off), and the
synthesis, layout and simulation tools named in tools/README.rst, with the
IHP SG13G2 kit in $PDK_ROOT. build/ may be a link to a cache folder.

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

Misses that the sign-off command reports stand in signoff/pending with their
figure and cause. The rest:

- The top's global routing overflows on 29 gcell edges, under the trace
  table's pin edge, beside the bus ports and in the central channel near the
  south strip (runs/013). The top therefore has no detailed route, ECO stage
  run, GDS, hand-off views or sign-off, and `make signoff` fails at the
  top's route stage. Flat timing across the levels, and the scan-shift and
  memory BIST simulations of the final netlists, have run only on placed
  netlists (runs/011 and doc/verification.rst), not on a final top.
- After the top's clock tree, setup misses by 0.58 ns on the scan_in and
  scan_en port budgets into the TAP's falling-edge tap_tdo register, whose
  tree is not balanced against the sample trees behind the test-mode clock
  muxes; scan-mode hold on those paths varied between trials (runs/012).
- The top's static drop (0.59% / 0.47% of its 1.0% share) is the flow's
  estimate at a uniform activity of 0.25, not the sign-off's figure.
- The top's mutation check passes with both testbenches (28 of 30 caught);
  by the main testbench alone, which is what binds at a release, it is
  83.3% against 85%. Mutants that no pin can show stay survivors: the clock gate held open, the
  memory BIST clear decode, and four in the partition's control logic
  (doc/verification.rst, Mutants).
- The top holds about 42,600 cells against the planned 32,000, almost all in
  the RLS engine (runs/001); the die is 6.99 mm2 of the 7 mm2 allowed.
