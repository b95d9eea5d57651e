Verification
============

The top-level testbench (tb/dgm_tb.sv with the package tb/dgm_tb_pkg.sv) drives
dgm_top at its pins only. It runs clk_sample at the period given by
+period_ns (6.666 ns in sign-off), clk_fabric at 10 ns and tck at 40 ns, holds
every reset low at the start, and ends each run with BENCH PASS or BENCH FAIL.
A watchdog ends a run that hangs. scripts/bench.sh builds it with Verilator and
runs the tests, and scripts/bench_ch1.sh does the same at CHANNELS = 1 from a
scratch copy of the RTL.

Expected values
---------------

The package holds a transcription of the arithmetic of the Channel datapath
and RLS engine documents: filter, correction, crossfade, overlap flag, the RLS
update with its covariance bound, the seed formula and the trace entry. The
vectors run checks this transcription against the reference models: the
datapath vectors that model/datapath.py writes, and RLS vectors that
scripts/bench_rls_vectors.py writes from model/rls.py into
tests/cases/bench_rls_*.hex.

Every sample cycle the bench checks mrg_valid of every channel and, where it is
1, mrg_data against the model, by the valid rules of the Channel datapath
document (HG valid, four LG taps valid, enable over the whole window) at a
latency of 14 cycles. Settings written through the register port reach the
datapath at a cycle that depends on the bridge, so from the start of the
transfer until 40 cycles after it ends an output may follow the old or the new
settings, each stage group (taps and coefficients, overlap limits, gain and
crossfade) on its own. Outside that window only the new settings are accepted.

While write-backs run, the working gain and offset change at cycles that the
pins do not show. Such outputs are logged and checked after the estimate trace
has been read: the working values of a channel form a list in trace order (its
software values and its written-back words), each output must match an entry
at or after the previous match, and an entry may not be used earlier than 20
cycles after the output of its pair.

The trace is checked entry by entry. Each entry's pair must be a later overlap
pair of the same channel, a load must carry a value that software set, a
channel must load on its first pair after reset and on its first pair seen
more than 20 cycles after a change of its working values, and an update must
give the model's gain and offset. Before the trace is read every history
window is frozen, so pairs stop and the engine runs dry with every update
traced. Halting the engine instead can keep one update without its trace
entry (RLS engine document, Halt).

Runs
----

============ ======================================================= ==============
run          what it checks                                          covers
============ ======================================================= ==============
workload     all channels in overlap, engine updating every slot     throughput,
             with write-back on; every output and 220 trace entries  latency
             against the model; prints merged_msps and
             latency_cycles (the lag at which 24 outputs of every
             channel fit the model)
registers    reset values, read and write of every register, unused  R8
             bits, seed rows, coefficient holding register, gain
             entries, broadcast, tables_invalid clear, address-map
             ERRORs
mbist        IDCODE, IR capture, BYPASS, an unassigned code; March   R1
             C- on all controllers from the TAP in mid-traffic,
             status, tables_invalid, engine halted while invalid,
             seed row zero, reload and recovery checked on the trace
resets       sample reset at its minimum length cutting a transfer   R2, R17
             at offsets 0 to 11, a read during the reset (ERROR),
             tables_invalid after it, fabric reset cutting a write,
             TAP reset, then accesses
reload       bias step change and row rewrite with the estimator     R3, R14, R15
             converged, two reloads back to back, sixteen reloads
             without pairs (tag wrap), bias step writes at every
             phase of the slot schedule, WORK and gain-table row
             after the last write-back
enable       disable and enable in mid-stream at delays 0 and 15,    R4
             random samples while disabled
bringup      loads at phase 0 and bias step 0 after reset, rewrite   R6, R7, R18
             of the rows in use, gaps in each valid stream, delay
             and phase change 3 + 250/256 to 4 + 4/256 on a pulse
             edge
frozen       unfrozen window read (0) and trace read, frozen trace   R8
             (pointer holds, count runs, entries against the model),
             frozen windows against the pairs seen
covariance   constant overlap input with m = 4 until the bound       R16
             acts, then a step in gain and offset, checked on the
             trace
vectors      the bench's arithmetic against the reference models'
             vectors
============ ======================================================= ==============

Results
-------

On the RTL as it stood when the bench was written, every run passed except
resets. There a read during a sample reset at a transfer offset of one or
more fabric cycles ended without ERROR, and the following reads of STATUS and
ID returned 0. The workload gave 1,200 merged samples per microsecond at
6.666 ns and a latency of 14 cycles on every channel. All runs together took
about 6 seconds. An off-by-one planted in the crossfade weight of a scratch
copy of the RTL made bringup and workload fail on the first samples inside the
overlap window.

Not checked
-----------

The pins of the macros around BIST_EN changes, the exact sample on which a
delay change switches, and the missing pair on that sample, are not visible at
the top and are left to the unit benches. The window check accepts any pairs
the bench saw, so it does not prove that the switch sample wrote no pair. A
random start state of the design's registers is left to gate-level
simulation; the resets run varies only the traffic and the timing.
