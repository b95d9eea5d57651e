Run 010: partition sign-off
===========================

The full sign-off of dgm_part ran on the build of run 003, copied aside so
that no other run could change it during the 28 minutes (signoff run
signoff/dgm_part.toml --record, with the build folder given by -D build).
It ended in::

  SIGNOFF PASS dgm_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and wrote the first rows of runs/signoff.csv.

============================= ==================== ===================
figure                        sign-off             limit
============================= ==================== ===================
setup slack (all modes, slow) +0.902 ns            0
hold slack (all modes, fast)  +0.068 ns            0
clock skew / latency          0.151 / 1.607 ns     .
clock pin slew (typical)      56 ps                150 ps
port skew                     0.085 ns             0.3 ns
power (workload, typical)     31.7 mW              .
static drop, VDD / VSS        0.038% / 0.026%      0.6%
router markers                0                    0
DRC (main and extra rules)    0                    0
LVS                           clean                clean
cell area / utilization       495,498 um2 / 64.9%  .
wire                          1.63 m, 202,940 vias .
============================= ==================== ===================

The drop at the sign-off's workload (31.7 mW, typical corner, fed over the
93 TopMetal1 pin shapes of each net) is far below the flow's estimate of
0.39% (61 mW at the slow corner, each clock gate as one 0.2 mW load, fed
every 100 um along the straps), which stays the design margin.

Earlier runs of the same checks
-------------------------------

A run on the build before the coefficient table's keep-out change failed
drc with the NW.b1 marker of run 003; the same run failed bench, coverage,
mutants and gatesim on testbench tests (workload, covariance, reload,
frozen) that since pass on the RTL and both netlists.

Not covered here
----------------

The top's sign-off, and flat timing across the levels, which needs the
routed top.
