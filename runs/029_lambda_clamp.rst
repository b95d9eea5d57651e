Run 029: the forgetting exponent's clamp under test, make signoff again
======================================================================

No run of either testbench wrote lambda_m outside 4 to 12, so the RLS
engine's clamp of the register value (Top registers and AHB port, TOP_CTRL;
RLS engine, notation) was never exercised: the low clamp giving m = 3
instead of 4 passed every test. The covariance run of the top-level
testbench now ends with lambda_m at 0, 3, 1, 15, 2, 13, 14, 4 and 12 (d841a50;
Verification, Runs and Mutants). Each value is written while the engine
is dry, follows a step of 6% in gain and 15 in offset, and runs for 250
sample cycles; every update on the trace is checked against the model
with m clamped to 4 to 12. The RTL and the layouts are unchanged.

Tests
-----

Covariance run alone (scripts/bench.sh, Verilator, +test=covariance):

========================================= ======================================
RTL                                       result
========================================= ======================================
d841a50, CHANNELS = 2                     pass, 108 to 111 updates a value
d841a50, CHANNELS = 1 (bench_ch1.sh)      pass, 44 to 46 updates a value
low clamp giving 3 (scratch copy)         fail at the first update with
                                          lambda_m = 0 (trace entry 523)
high clamp giving 11 (scratch copy)       fail at the first update with
                                          lambda_m = 15 (trace entry 850)
high clamp from 14, not 13 (scratch copy) fail at the first update with
                                          lambda_m = 13 (trace entry 1069)
========================================= ======================================

The first failing line on the low-clamp copy::

    BENCH FAIL 215435000 ns: trace entry 523: channel 0 update of pair
      (1200, 029a) gave gain 9688 offset efb1, model 965e efd9

CI and make signoff
-------------------

.ci/run from a clean clone of d841a50 with an empty HOME passed (make ci
passed) in about 17 minutes, beside the make signoff below. The top's
coverage read 99.1% of lines and 98.0% of branches by the design's own
bench (runs/028: 97.8% of branches).

make signoff, without --record, from a clean clone of d841a50 placed
beside the project's checkout, ended "every level and check passed" in
6,361 s (029_make_signoff.txt): dgm_part SIGNOFF PASS (30 checks) and
dgm_top SIGNOFF PASS (31 checks), each comparing 17 of 17 recorded figures
with runs/signoff.csv, with scan shift, memory BIST, the four-state check,
hold-buffer area, flat timing, the clock table, the scan link check, the
summed static drop and the hand-off views passing. Both final DEFs are the
files of runs/028 (part cbb59ec3..., top 1a119370...), so every layout
figure of runs/028 stands. The mutation check read dgm_top 29 of 30 and
20 of 20 by the top-level testbench alone, as in runs/028, the survivor
being the memory test controller's fail-flag clear that no pin shows
(README, Open items), and dgm_part 30 of 30 and 16 of 20 by the top-level
testbench alone. No mutant of the top's draw is on the clamp's line, so
the check's figure does not show the new test. The run took longer than runs/028's because CI ran beside it
for its first 17 minutes. The hand-off manifests name d841a50 without
uncommitted changes.
