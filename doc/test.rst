Test access and memory BIST
===========================

Vredenburg-DGM is tested through an IEEE 1149.1 test access port (TAP) on tck
and through 16 scan chains. The TAP starts a March C- test of the SRAMs, which
five controllers run at the full sample clock rate, and reports the result. Scan
and memory BIST are separate modes: memory BIST runs with test_mode = 0, on the
functional clocks.

TAP
---

The TAP controller (dgm_tap) follows the state diagram of IEEE 1149.1 on tck.
TMS and TDI are sampled on the rising edge of TCK. TDO changes on the falling
edge and is valid only in Shift-IR and Shift-DR. It is 0 in every other state,
since the port has no output enable.

trst_n resets the TAP asynchronously. Its release passes through a two-stage
reset synchronizer on tck, so the controller stays in Test-Logic-Reset until
the third rising edge of TCK after trst_n rises. TMS must be held at 1 for those
edges. Five rising edges with TMS = 1 also reach Test-Logic-Reset from any state.
Test-Logic-Reset selects IDCODE.

A new instruction takes effect on the rising edge of TCK that leaves Update-IR.
Update-DR also acts on its leaving rising edge. Neither is visible at TDO
before the next capture.

Instructions
~~~~~~~~~~~~

The instruction register is 4 bits long. Capture-IR loads 0001, so the first two
bits shifted out are 1 and then 0.

=========== ====== ================= =========================================
instruction code   data register     use
=========== ====== ================= =========================================
IDCODE      0001   device ID, 32     selected by Test-Logic-Reset
MBIST       1000   MBIST, 11         start a memory test, read its status
BYPASS      1111   bypass, 1         one-bit path from TDI to TDO
=========== ====== ================= =========================================

Every other code selects the bypass register. The design has no boundary scan,
so EXTEST and SAMPLE/PRELOAD are not implemented and their usual codes act as
BYPASS. The bypass register captures 0.

Device identification
~~~~~~~~~~~~~~~~~~~~~

The IDCODE register captures 0x10DA1001.

======= ========== =============================================================
bits    value      field
======= ========== =============================================================
31:28   0x1        version, a project value
27:12   0x0DA1     part number, a project value
11:1    0          manufacturer identity: none, since no JEDEC code is assigned
0       1          fixed by IEEE 1149.1
======= ========== =============================================================

MBIST register
~~~~~~~~~~~~~~

The MBIST data register is 11 bits long and bit 0 is shifted out first.
Capture-DR loads the status. Update-DR takes bits 5:0.

====== ========================== ==========================================
bits   captured                   updated
====== ========================== ==========================================
0      busy: a controller runs    start
5:1    done, one per controller   select, one per controller
10:6   fail, one per controller   ignored
====== ========================== ==========================================

The start bit is a level, start_request. A test starts when it changes from 0
to 1, with the controllers whose select bits are set. The select bits are
written only together with start = 1. A status read shifts in zeros and so
clears start_request, ready for the next test. A write with start = 1 while
start_request is already 1 starts nothing. A start with no select bit set
starts no test and leaves tables_invalid and halt as they are.

====== ============ ==============================================
bit    controller   SRAMs tested
====== ============ ==============================================
0      u_part0      coefficient table, gain table, history windows
1      u_part1      as u_part0
2      u_part2      as u_part0
3      u_part3      as u_part0
4      RLS engine   seed table, estimate trace
====== ============ ==============================================

done[i] is cleared when controller i starts and set when its test has ended and
its SRAMs are back under functional control. fail[i] is cleared at the same
start and holds the result of the last test until controller i starts again.
fail[i] is 1 when any compare of any of the controller's SRAMs failed. A start
is ignored by a controller that is still busy.

Crossings
~~~~~~~~~

start_request is synchronized into clk_sample by dgm_sync in dgm_mbist_sync,
which pulses mbist_start for one cycle on its rising edge and loads
mbist_select from start_select in the same cycle. start_select has no reset
and changes only on the TCK edge that raises start_request, so it has been
stable for at least one sample period when it is loaded, also when a TAP reset
has cleared start_request since. Controller i starts on mbist_start with
mbist_select[i] = 1.

The status travels back through dgm_sync on tck. busy is the OR of the five
controllers' busy, registered in the sample domain. done and fail come straight
from each controller's registers. A controller sets fail two cycles before done,
so a status that shows done[i] = 1 also shows the final fail[i].

=============== ================ ========== ===================================
signal          from             to         scheme
=============== ================ ========== ===================================
start_request   tck              clk_sample dgm_sync, rising edge detected
start_select    tck              clk_sample held, loaded on the detected edge
status_busy     clk_sample       tck        dgm_sync
status_done     clk_sample       tck        dgm_sync, one flag per controller
status_fail     clk_sample       tck        dgm_sync, settled before done
=============== ================ ========== ===================================

The path from start_select to mbist_select is constrained to one sample period
(6.666 ns) without clock skew, because it is held data rather than a
synchronizer input.

Memory BIST
-----------

Five dgm_mbist_ctrl instances run on clk_sample: one for each partition, driving
its bist\_ bus, and one for the two SRAMs of the RLS engine. Each drives the
Memory BIST bus of the Interface document and runs the same operation on every
SRAM behind it in the same cycle. Every SRAM has 256 rows. The partition
controllers read a 4-bit bist_fail and the RLS controller a 2-bit one
(parameter FAIL_WIDTH).

March C-
~~~~~~~~

Each operation takes one cycle, so a read and the write that follows it in an
element take two cycles on the same row. The test is 10 x 256 = 2,560
operations.

======= ========= ========== =================== ============
element order     operations cycles              background
======= ========= ========== =================== ============
1       up        w0         256                 0
2       up        r0, w1     512                 0, then 1
3       up        r1, w0     512                 1, then 0
4       down      r0, w1     512                 0, then 1
5       down      r1, w0     512                 1, then 0
6       up        r0         256                 0
======= ========= ========== =================== ============

Up is row 0 to 255 and down is 255 to 0. A write drives bist_data over the
whole word (bist_wen = 1). A read has bist_ren = bist_check = 1 and bist_data
set to the expected background, which the collar compares when the data
returns. After the test every tested SRAM holds all zeros.

Sequence
~~~~~~~~

Cycles are counted at the controller's outputs from the first cycle with
bist_hold = 1. Cycle 0 is the cycle after mbist_start, and halt is 1 from that
cycle.

============= ========= ==========================================================
cycles        phase     outputs
============= ========= ==========================================================
0 to 3        hold      bist_hold = 1, the functional side stops its SRAM accesses
4 to 5        enter     bist_en = 1, bist_men = 0; bist_clear = 1 in cycle 4
6 to 2565     March C-  one operation a cycle
2566 to 2573  drain     bist_men = 0 while the last compares reach bist_fail
2574 to 2575  release   bist_en = 0, bist_hold = 1
2576          done      bist_hold = 0, done = 1, busy = 0
============= ========= ==========================================================

fail is taken from the OR of bist_fail at the end of cycle 2573. A test keeps
busy high for 2,576 cycles, 17.17 us at 150 MHz. The parameters HOLD_CYCLES
(4), GUARD_CYCLES (2) and FAIL_LATENCY (8) give the lengths of the hold,
enter and release, and drain phases.

FAIL_LATENCY covers the 6 cycles from a read at the partition's pins to its
result on bist_fail that the Interface document allows, plus one register in
the top on each side of the partition boundary. A top that places more
registers on the bist\_ bus must raise FAIL_LATENCY by the extra round trip.

Halt and idle cycles around BIST_EN
-----------------------------------

The SRAM datasheet requires that no access takes place in the cycle before and
the cycle after a change of BIST_EN. The controller keeps bist_men at 0 for at
least two cycles on each side of every change of bist_en. The functional side
is stopped by bist_hold, which rises 4 cycles before bist_en and falls 2 cycles
after it.

bist_hold and bist_en reach a macro through the same registers (one in the top
and one at the partition pin), so the margins hold at the macro's pins. There
every functional MEN must be 0 from the cycle before BIST_EN rises until the
cycle after it falls. A block meets this when every functional MEN is 0 no later
than 3 cycles after its own registered copy of bist_hold rises, and stays 0
until that copy falls. A block that drops MEN one cycle after its registered
bist_hold, as the partition does, has two cycles of margin.

While bist_hold is 1:

- the RLS engine starts no update, reads no seed and writes no trace entry,
- a partition loads no coefficient or gain-table row, writes no overlap pair
  and accepts no write-back,
- a partition drops its unconsumed overlap pairs, whose window rows the test
  overwrites,
- the register port reaches none of the SRAMs under test.

After a test
------------

Every tested SRAM holds zeros, so the tables no longer hold valid data. The
start of a test sets the tables-invalid status of the top registers, and the RLS
engine stays halted after the test while that status is set. Software must:

1. read the MBIST status until every selected done bit is 1, and check fail,
2. reload the seed table if the RLS controller ran, and the coefficient and gain
   tables of every tested partition,
3. write each channel's delay and phase register and the bias step, which start
   the loads of the working coefficients, gain and offset,
4. clear the tables-invalid status, which lets the RLS engine run again.

The history windows and the estimate trace refill in operation and need no
reload.

Software sequence
~~~~~~~~~~~~~~~~~

A test of every SRAM from the TAP, with TCK at 25 MHz and clk_sample at
150 MHz:

1. shift 1000 into the instruction register,
2. shift 0x03F into the MBIST register (start = 1, select = 11111),
3. stay in Run-Test/Idle for at least 440 TCK cycles,
4. shift 0x000 into the MBIST register and read busy = 0, done = 11111 and
   fail = 00000 for a passing device.

The 440 cycles cover 2,576 sample cycles of test, up to 3 sample cycles to start
and 3 TCK cycles for the status to return. Step 4 also clears start_request.

Resets
------

A TAP reset (trst_n low for at least one TCK period) puts the TAP in
Test-Logic-Reset with IDCODE selected and start_request at 0. It does not stop
a test that is running, and it starts none. A start request written up to 3
sample cycles before the reset starts either the controllers that it selects
or none, since start_select has no reset and keeps the written select. The
status is read again through the synchronizers after the reset.
Test-Logic-Reset reached through TMS leaves start_request as it is.

A sample-domain reset stops every controller at once: bist_en and bist_hold
fall with the reset, and done and fail are cleared. The SRAMs then hold
partly written test patterns, which the tables-invalid status set by every
sample-domain reset already covers. The start detector resets with start_request taken as
1, so a request that is still high when the reset ends starts nothing. A start
written in the 3 sample cycles before the reset is lost and done stays 0,
which the status shows.

Scan
----

test_mode = 1 selects the scan modes. A clock mux at the root of clk_sample and
of clk_fabric then selects tck, so every register runs on tck.

============= ========= ======= =============================================
mode          test_mode scan_en clocks
============= ========= ======= =============================================
scan shift    1         1       tck on every register
scan capture  1         0       tck on every register
memory BIST   0         0       functional clocks, started from the TAP
============= ========= ======= =============================================

In test mode dgm_reset_sync passes its reset pin straight to its registers and
bypasses the two synchronizer stages. The reset pins rst_sample_n,
rst_fabric_n and trst_n then drive every reset of their domain directly, so
scan capture controls each reset and ATPG can test it. The reset pins must be
held at 1 during scan shift.

The TAP's own registers are not in the scan chains. They keep plain flops, so
the TAP holds its state while the chains shift; with tap_tms held at 1 it
stays in Test-Logic-Reset throughout scan. Its TDO register, the only
register on the falling edge of tck, would otherwise have taken scan_in and
scan_en with half a tck period (runs/016). Every chain starts and ends on a
rising-edge register.

Verification
------------

The unit testbench in tests/unit/test/ (run.sh) connects the TAP,
dgm_mbist_sync and the five controllers, with one register each way in the top
as in the integration, to models of the four partitions and the RLS engine. The
models hold the kit's SRAM models (FUNCTIONAL) behind a behavioural collar, with
pin registers and functional traffic that stops one cycle after the registered
bist_hold. TCK is 40 ns and clk_sample 6.666 ns.

The testbench checks the TAP against a reference state machine over every state
and all 32 transitions, IDCODE after trst_n and after Test-Logic-Reset, the IR
capture value, BYPASS and an unassigned code, and that TDO moves only on the
falling edge. Through the TAP it runs March C- on all 18 SRAMs and on a subset.
It checks every operation of each controller against March C-, the 2,576-cycle
length, the status after 440 TCK cycles, and the start crossing through both
resets. At every macro it checks that MEN and BIST_MEN are 0 in the cycle before
and after each change of BIST_EN.

========== =================================================== ===============
run        planted fault                                       result
========== =================================================== ===============
good       none                                                pass
stuck      stuck-at-1 cells in u_part2's gain table and in the fail = 10100,
           seed table                                          pass
slow_hold  u_part1 stops its functional MEN 4 cycles late      the MEN check
                                                               fails, as
                                                               intended
========== =================================================== ===============
