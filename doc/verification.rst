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

The channel clock gate stops the data registers of a disabled channel (Channel
datapath document, clock gate), and the egress and output registers only pass
the crossfade's result on. So mrg_data must not change while a channel is
disabled, although it is not specified. From the first reset of a run on, the
bench checks this in every cycle in which the settings have said disabled for
the last 20 cycles, with both old and new settings counted. Test mode opens the
gates, so the check stops when the registers run enters it.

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
             channel fit the model); then 120 TRACE reads 0 to 7
             cycles apart while every channel updates, each with
             update_count modulo 256 equal to trace_pointer
registers    reset values, read and write of every register, unused  R8
             bits, seed rows, coefficient holding register, gain
             entries, broadcast, tables_invalid clear, address-map
             ERRORs, a coefficient row write swept across the end
             of a memory test of u_part0 while both channels' loads
             are pending, a read of ID in test mode with the bus
             driven on tck
mbist        IDCODE, IR capture, BYPASS, an unassigned code, data    R1
             and instruction scans through Pause-DR and Pause-IR;
             March C- on all controllers from the TAP in
             mid-traffic with the windows frozen, table and window
             reads during the test (0), busy and no done 340 TCK
             cycles after the start, status at the end, tables
             and windows holding 0 after it, tables_invalid,
             engine halted while invalid; seed-table accesses
             with trace writes (no effect) between them; a test
             of the RLS controller alone, with seed and trace
             accesses answered with 0 while it runs and busy, done
             and fail in STATUS and from the TAP; reload and
             recovery checked on the trace; a test of u_part0 and
             u_part2 while every channel holds an unconsumed pair
             and the engine is stopped, after which no channel of
             a tested partition answers with a pair and each
             channel of u_part1 and u_part3 loads the pair it held
resets       sample reset at its minimum length cutting a transfer   R2, R17
             at offsets 0 to 11, a read during the reset (ERROR),
             a STATUS read whose address phase starts exactly 8
             cycles after the release, fabric reset cutting a
             write and a read on the first cycle after it, TAP
             reset, both resets together at four release phases
             with a write on the first cycle (ERROR and no effect,
             or effect), a seed row and a gain-table entry read
             with a sample reset falling at each nanosecond of the
             last 60 ns of the read on both clock phases, 20 to
             40 ns low (a read that ends OKAY returns the word;
             ERROR and OKAY after the reset both seen), then every
             channel from reset through random samples against the
             model
reload       bias step change and row rewrite with the estimator     R3, R14, R15
             converged, two reloads back to back, sixteen reloads
             without pairs (tag wrap), bias step writes at every
             phase of the slot schedule, WORK and gain-table row
             after the last write-back; 16 rounds of sixteen WORK
             writes with the engine stopped (15 and 1 in two of
             them), then one AHB write of run time at a moving
             stop point, so that a slot of the channel takes the
             pair and the reload flag and is abandoned, and the
             channel's next update must be a load of the software
             values; then 180 reads and writes
             of gain-table rows out of use in u_part3 while its
             write-backs run, each to another row than the one
             before, so that some meet a write-back cycle
enable       disable and enable in mid-stream at delays 0 and 15,    R4
             random samples while disabled
bringup      loads at phase 0 and bias step 0 after reset, rewrite   R6, R7, R18
             of the rows in use, gaps in the HG, the LG or both
             valid streams on every channel at delay 0, delay
             and phase change 3 + 250/256 to 4 + 4/256 on a pulse
             edge
datapath     every channel with random HG from 40 below to 40 above  R4, R18
             the overlap window, random LG, about 8% of HG and 12%
             of LG samples invalid, and coefficient rows of random
             taps over the whole range; 300 cycles of inputs on
             disabled channels at delay 0, then 26 crossfade slopes
             from 1 to 0xFFFF, each with the window sized to it,
             while every channel steps through delays 0, 2, 4, 8,
             12 and 15; WINDOW pair count and write pointer while
             disabled (0), soon after the enable (within 48 of the
             pairs the bench saw) and twice after more than 256
             pairs (256); no load pending in STATUS at the end
frozen       unfrozen window read (0) and trace read, frozen trace   R8
             (pointer holds, count runs, entries against the model),
             frozen windows against the pairs seen, pair count
             held at 256
covariance   constant overlap input with m = 4 until the bound       R16
             acts, then a step in gain and offset, checked on the
             trace; then lambda_m 0, 3, 1, 15, 2, 13, 14, 4 and 12,
             each written while the engine is dry and followed by a
             step in gain and offset, every update checked on the
             trace against m clamped to 4 to 12
vectors      the bench's arithmetic against the reference models'
             vectors
============ ======================================================= ==============

Results
-------

Every run passes on the RTL. The resets run used to fail from offset 1 on
because of the bench itself. Its fabric-reset step ran the cut transfer and the
reset pulse in one fork and ended it with the first branch to finish. During a
fabric reset the slave drives ahb_hreadyout = 1, so the cut transfer ended
inside the 20 ns pulse, and the branch that was to release rst_fabric_n was
disabled. The fabric domain stayed in reset, every later transfer got a
zero-wait OKAY with ahb_hrdata = 0, and so the read during the next sample
reset gave no ERROR and STATUS and ID read 0. The pulse is now driven by the
main thread, and the transfer is abandoned when the reset asserts, as it is on
a bus whose master shares HRESETn. The RTL follows the reset rules of the Top
registers and AHB port document in every step of the run.

The workload gave 1,200 merged samples per microsecond at 6.666 ns and a
latency of 14 cycles on every channel. The eleven runs together took 6.8 seconds
of simulation in the sign-off's bench check (5.4 seconds for the ten runs before
the datapath run and the checks below were added). An off-by-one planted in the
crossfade weight of a scratch copy of the RTL made bringup and workload fail on
the first samples inside the overlap window.

Each check added with the datapath run was seen to fail on a fault planted in
a scratch copy of the RTL:

================================================= ===========================
fault planted                                     runs that failed
================================================= ===========================
channel clock gate enable tied to 1               datapath, enable, workload
                                                  (mrg_data moved while
                                                  disabled)
history window pair count not held at 256         datapath, frozen
taps_valid ignoring entry 0 at delay 0            datapath, bringup
TAP going from Exit1-DR to Update-DR only         mbist
RLS register port left pending after an access    mbist
answered with 0
gain-table register port granted in a write-back  reload
cycle
bit 21 of a filter product stuck at 0             datapath, bringup
negation of the filter's high tap pair stuck at 0 datapath
bit 5 of delay-line entry 17 inverted             datapath, enable
coefficient load shown busy while idle            datapath (STATUS)
descending March elements ending after one row    mbist (done too early)
memory enable held at 0 through March C-          mbist (tables not 0)
test input of the clock muxes tied to 0           registers (ID read in test
                                                  mode)
================================================= ===========================

A window read granted during a memory test, planted the same way, did not
fail the mbist run (see Mutants).

Mutants
~~~~~~~

The datapath step at the end of the resets run runs local channel 0 of every
partition at delay 9 with random LG samples, so delay-line entry 10 feeds tap x1
with bit 11 set about half the time. Every channel uses a coefficient row whose
tap 1 magnitude, 390, gives the radix-4 digit 011 at multiplier bits 3:1 and
9:7. Bit 11 of entry 10 stuck at 0, the digit 011 at bits 3:1 lost, and the
digit at bits 9:7 decoded against 001 instead of 011, all in a scratch copy of
the RTL, each made the run fail on the first checked samples.

The covariance run ends with the forgetting exponent's clamp: lambda_m is set
below 4 and above 12 as well as to 4 and 12, and each value runs for 250
sample cycles after a step of 6% in gain and 15 in offset, so that every
channel's 13 or 14 updates move the estimate by much more than a gain or
offset word's step. The model takes m clamped to 4 to 12. In a scratch copy
of the RTL, the low clamp giving m = 3 failed the run at the first update
with lambda_m = 0, the high clamp giving m = 11 at the first with
lambda_m = 15, and the high clamp starting above 13 instead of 12 at the
first with lambda_m = 13. Before this step, lambda_m never left 4 to 12 in
any run, so no output could tell a wrong clamp.

The registers run ends with a search for the start cycle at which a write of
coefficient row 20 stops being dropped by a memory test of u_part0, and tries
the cycles around it. Both channels get a new phase during the test, so their
loads hold the table port for the first two cycles after bist_hold falls. The
loaded rows must read as the test's background afterwards. Granting the
register port while a load is pending writes the row into a loaded row, and
made the run fail in a scratch copy.

The mutation check counts both testbenches, but a release counts this one
alone. Run alone (the sign-off configuration without the second testbench,
checks bench, coverage and mutants), it caught:

================ ============================ ================
draw             before the datapath run      now
================ ============================ ================
default, all     25 of 30                     29 of 30
default, control 17 of 20                     20 of 20
seed 2, all      21 of 30                     27 of 30
seed 2, control  17 of 20                     18 of 20
================ ============================ ================

The limits are 26 of 30 and 14 of 20. Of the seed 2 draw, the datapath run's
random coefficient rows and its delays up to 15 caught a product bit, the
negation of the high tap pair and a bit of delay-line entry 17, none of which
the earlier runs reached. The STATUS read at its end caught a load shown busy
while idle. In the mbist run, the status read 340 TCK cycles after the start
caught a March C- that ended early, and the reads of the tables after the test
caught one whose memory enable stayed at 0. The read of ID in test mode caught
the test input of the fabric clock mux stuck at 0.

These changes cannot be seen at the top's pins:

- the clear of the fail flags lost, or stretched into the first writes of a
  test, because a test of working memory never fails and no pin injects a
  fault,
- the fabric reset's path into the sample half of the bridge held inactive, and
  the sample half starting a transfer while the config master is still busy.
  Both act only when a transfer cut by a fabric reset still runs in the config
  master when the next request reaches the sample half, at least 9 sample
  cycles after a reset of the minimum length. A sweep of fabric resets cutting
  a partition read at 1 to 12 fabric cycles did not show either in a scratch
  copy,
- bit 1 of the RLS engine's negative saturation value, because an estimate
  saturates only far outside the range of the gain and offset words, which
  then clamp, and a difference of 2 in 2^31 does not reach the next update's
  error term,
- a window read granted during a memory test, because the window answers 0 in
  the cycle of the request and the late second answer meets no request,
- pair_offset loading every cycle, because the RLS engine uses it only from
  the cycle in which pair_ack is 1,
- cmd_addr of the partition's command register loading every cycle, because
  the config master changes cfg_addr only at the start of its next transfer,
  long after the partition has answered,
- gain_req repeating after its grant, because the repeated reads end after the
  command unless bist_hold reaches the partition exactly two cycles after the
  cfg_req of a gain-table read. The command then ends a cycle early with 0.
  At the top's pins a read that meets the start of a memory test may return
  either the entry or 0, so the shifted boundary does not show,
- the first stage of the partition's reset synchronizer stuck at 1, which
  releases the partition one sample cycle early, at a time when no config
  request, pair request or enabled sample can reach it.

The clear of the fail flags at the start of a test of u_part3 was also run
against the whole top-level testbench (every run of both testbenches), with
the value of every top-level output recorded at each change. The traces
matched those of the unchanged RTL.

The last four changes are in dgm_part, and its own pins do show them. The
pin-level partition testbench (tests/unit/part/tb_dgm_part_pins.sv, run by
make -C tests/unit/part pins) drives dgm_part alone, looks only at its ports,
and checks these cases of the Interface document:

======================== ============================================ =================
change                   check                                        section
======================== ============================================ =================
cmd_addr loading every   a gain-table read held off for one cycle by  Config bus,
cycle                    a dropped write-back, with cfg_addr naming   Latencies
                         another entry from the next cycle on,
                         returns the first entry after 6 cycles
gain_req repeating after bist_hold rising 0 to 4 cycles after the     Memory test,
its grant                cfg_req of a gain-table read gives 0 after   Latencies
                         3 cycles or the entry after 5 (the change
                         gives 0 after 4)
pair_offset loading      outside an answer pair_fresh is 0 and the    Pair delivery
every cycle              other pair outputs hold while WORK writes
                         change the working values
reset synchronizer       no answer to a request in the first or       Reset
stage 1 stuck at 1       second cycle of rst_sample_n high, and an
                         answer after 3 cycles in the third
======================== ============================================ =================

Each check failed on its change in the sign-off's mutated netlist and passes
on the RTL. The partition's sign-off runs this testbench as a second bench
(signoff/dgm_part.toml), where it catches all four; a release counts the
top-level testbench alone, so the four stay survivors in a release run.

Not checked
-----------

The pins of the macros around BIST_EN changes, the exact sample on which a
delay change switches, and the missing pair on that sample, are not visible at
the top and are left to the unit benches. The window check accepts any pairs
the bench saw, so it does not prove that the switch sample wrote no pair. A
random start state of the design's registers is left to gate-level
simulation; the resets run varies only the traffic and the timing.

Second testbench
----------------

dgm_extra_tb is a second testbench of dgm_top, run by the sign-off next to the
main one for coverage and mutants. It drives the same AHB-Lite and TAP
sequences and has four runs of 13 to 70 us of simulated time each. Its checks
are also made by the main testbench's datapath, mbist and reload runs, so the
figures in Mutants hold without it, and it stays as a second reading of the
datapath document.

============ ================================================================
run          checks
============ ================================================================
datapath     every channel at delay 0 with coefficient row 0 set to tap 0 at
             1.0, random HG over the overlap window, and about 8 % of HG and
             12 % of LG samples invalid; mrg_valid in every cycle and mrg_data of
             every valid sample against the formulas of the datapath
             document, for 26 xf_scale values from 1 to 0xFFFF with the window
             sized to the slope; the WINDOW pair count while the channels are
             disabled (0), early after the enable (within 48 of the pairs the
             bench counts) and twice after more than 256 pairs (256)
tap          IDCODE and BYPASS scans that leave Shift-DR after various bits and
             return through Exit1-DR, Pause-DR and Exit2-DR
seed         trace writes, which end without effect, between seed-table
             accesses; a memory test of the RLS controller alone with seed
             and trace accesses answered with 0 while it runs, then a test of
             every controller, each checked for busy, done and fail from the
             TAP and in STATUS
writeback    240 register reads and writes of gain-table rows 5, 9 and 13 in
             u_part3, each to another row than the one before, while the RLS
             engine runs with write-backs enabled, so that some meet a
             wb_valid cycle; every read returns the value last written
============ ================================================================

The merged data check uses the tap 0 sample as the aligned LG value, so it
holds only for that coefficient row, and it assumes the 14-cycle latency from
the ADC pins to mrg_data.

Changes that the second testbench does not reach:

- fail flags of one memory test left set into the next (bist_clear never
  raised), because a test of working memory never fails and the design has
  no pin that injects a fault,
- the channel clock gate held open, because it checks mrg_data only where
  mrg_valid is 1. The main testbench checks that mrg_data holds while a
  channel is disabled.
