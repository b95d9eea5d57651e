Partition registers and behaviour
---------------------------------

The partition window holds one block of partition registers, one block of
registers per channel, the coefficient table, the gain table and the two history
windows. Offsets are byte offsets in the window. Bits not listed read as 0 and
ignore writes, and every offset that no table names reads as 0 and ignores
writes. Every request is answered, including those to such offsets.

All cycle counts below are at the partition pins, counted from the cycle in
which the request is on the pins (cfg_req, pair_req, wb_valid or a memory-test signal).

Partition registers
~~~~~~~~~~~~~~~~~~~

====== =========== ======= ====== ===== ===================================================
offset name        bits    access reset function
====== =========== ======= ====== ===== ===================================================
0x000  BIAS_STEP   7:0     RW     0     APD bias step, the gain-table row in use
0x004  STATUS      1:0     RO     0     coefficient load pending or in flight, channel 1, 0
\      \           3:2     RO     0     gain reload pending or in flight, channel 1, 0
\      \           4       RO     0     bist_hold as registered at the pin
\      \           11:8    RO     0     bist_fail as driven at the pin
====== =========== ======= ====== ===== ===================================================

Every write of BIAS_STEP, also of the value it already holds, reloads the
working gain and offset of both channels from the new row.

Channel registers
~~~~~~~~~~~~~~~~~

Channel 0 starts at 0x040 and channel 1 at 0x080. At CHANNELS = 1 the channel 1
registers and window 1 read as 0 and ignore writes, and the channel 1 entries
of the gain table are plain storage.

====== =========== ======= ====== ====== ==================================================
offset name        bits    access reset  function
====== =========== ======= ====== ====== ==================================================
0x00   CTRL        0       RW     0      enable
\      \           1       RO     0      running: the datapath is enabled
0x04   DELAY_PHASE 3:0     RW     0      integer delay, 0 to 15 samples
\      \           15:8    RW     0      phase, the coefficient-table row in use
0x08   OVERLAP     11:0    RW     0      ovl_lo, lower HG threshold of the overlap window
\      \           27:16   RW     0      ovl_hi, upper HG threshold
0x0C   XFADE       15:0    RW     0      xf_scale, crossfade weight slope
0x10   WORK        15:0    RW     0      working gain (Q4.12)
\      \           31:16   RW     0      working offset (Q12.4)
0x14   WINDOW      0       RW     0      freeze: no pairs are written, the register
                                         port may read the window
\      \           15:8    RO     0      write pointer, the row the next pair goes to
\      \           24:16   RO     0      pairs written since reset, held at 256
0x18   STATUS      3:0     RO     0      reload tag
\      \           4       RO     1      reload flag
\      \           5       RO     0      coefficient load pending or in flight
\      \           6       RO     0      gain reload pending or in flight
====== =========== ======= ====== ====== ==================================================

A write of CTRL with bit 0 set starts a coefficient load and a gain reload of
the channel, also when the channel is already enabled. The datapath is enabled
(CTRL bit 1) on the sample on which that load takes effect, so a channel always
starts with the coefficient set of its phase. A write with bit 0 clear stops the
datapath in the next cycle. A load that lands after such a write leaves the
datapath stopped.

Every write of DELAY_PHASE starts a coefficient load. The integer delay and the
phase always change together.

OVERLAP and XFADE reach the datapath in the cycle after the write.

A software write of WORK sets the working values at once, steps the tag and sets
the reload flag. It does not write the gain table.

Coefficient table
~~~~~~~~~~~~~~~~~

Row r holds the four 12-bit coefficients of phase r, tap k in bits
[12k+11:12k] of the 48-bit row.

============ ======= ================================================
offset       bits    content
============ ======= ================================================
0x800 + 8r   31:0    row r bits 31:0
0x804 + 8r   15:0    row r bits 47:32
============ ======= ================================================

A write of a low word goes into a holding register and leaves the table as it
is. A write of a high word writes its row in one SRAM cycle, with the holding
register as bits 31:0, whichever row the low word was written to. Reads return
the SRAM word, never the holding register. The holding register has no reset.

Gain table
~~~~~~~~~~

Row r holds the working values of bias step r for both channels, each entry as
{offset[15:0], gain[15:0]}.

============ ======= ================================================
offset       bits    content
============ ======= ================================================
0x1000 + 8r  31:0    row r, channel 0 entry
0x1004 + 8r  31:0    row r, channel 1 entry
============ ======= ================================================

Each write changes its own entry alone.

History windows
~~~~~~~~~~~~~~~

Each channel writes its aligned overlap pairs into a circular window of 256
entries at the write pointer. Window 0 is at 0x1800 + 4i and window 1 at
0x1C00 + 4i.

======= ===============================
bits    content
======= ===============================
11:0    HG value of the pair
15:12   0
31:16   aligned LG value of the pair
======= ===============================

The newest pair is at row (write pointer - 1) mod 256. The register port reads a
window only while its freeze bit is set, so the two SRAM ports never meet on one
row. Writes to a window are acknowledged and ignored. Contents have no reset.

Loads and reloads
~~~~~~~~~~~~~~~~~

A coefficient load reads the row named by the channel's phase and moves the row
and the integer delay into the datapath together, with a one-cycle
setting_change pulse in the cycle in which both first appear. Without other
requests pending this is 6 cycles after the cfg_req of the write that started
the load (3 cycles after its cfg_ack).

A gain reload reads the row named by BIAS_STEP and sets the working gain and
offset of every channel whose reload was requested, 6 cycles after the cfg_req
when nothing else is pending. In general a load or reload reads the SRAM in the
cycle after it is requested, when the port is free, and takes effect 3 cycles
after that read. Each change of a channel's
working values by a reload or a software write steps its 4-bit tag (modulo 16)
and sets its reload flag in the same cycle.

A coefficient load is started by:

- a write of DELAY_PHASE (that channel),
- a write of CTRL with bit 0 set (that channel),
- a high-word write of the row in use (every channel whose phase names the row).

A gain reload is started by:

- a write of BIAS_STEP (both channels),
- a write of CTRL with bit 0 set (that channel),
- an entry write to row BIAS_STEP (the channel of that entry).

The coefficient-table port serves, in each cycle: a pending load of channel 0,
else a pending load of channel 1, else the register port. The gain-table port
serves: a write-back, else the pending reloads (all channels in one read), else
the register port. A cycle with wb_valid set also holds the register port off
when the write-back is dropped. A dropped write-back does not hold off the
pending reloads.

Write-back
~~~~~~~~~~

A write-back on the pins in cycle w is judged in cycle w + 1. It is accepted
when wb_tag equals the channel's tag, the reload flag is clear, no gain reload
of the channel is requested, pending or in flight, no software write of WORK of
the channel executes in that cycle, and bist_hold is not set. An accepted
write-back sets the working values (tag and reload flag stay) and writes the
channel's entry of row BIAS_STEP as it is in that cycle. A write-back for a
channel that the partition does not have is dropped.

Register writes execute 2 cycles after their cfg_req. So a write-back in the
same cycle as the cfg_req of a BIAS_STEP, CTRL or WORK write is judged before
it, and one cycle later it meets it and is dropped.

Pair delivery
~~~~~~~~~~~~~

A request on the pins in cycle q looks at the channel's window in cycle q + 1.
The pair is fresh if a pair has been written since the last fresh answer for
that channel and since the last cycle with bist_hold set, and bist_hold is not
set. So a memory test drops the unconsumed pairs, whose window rows it
overwrites. The answer is on the pins in cycle
q + 4. pair_hg and pair_lg are 0 when pair_fresh is 0. pair_gain, pair_offset,
pair_tag and pair_reload are the channel's values in cycle q + 3, the last cycle
before the answer. A request for a channel that the partition does not have
gets pair_fresh = 0 and zero values. pair_ack and pair_fresh are 0 outside an
answer, and the other pair outputs hold their values until the next answer.

A fresh answer that carries a set reload flag clears the flag at the edge that
starts cycle q + 4. If a reload or a software write of WORK changes the working
values at the same edge, the flag stays set. The RLS engine keeps such a reload
until it has loaded the channel, also when it abandons the answer's update.

Memory test
~~~~~~~~~~~

While bist_hold is set (from the cycle after it is on the pins), no functional
access reaches any SRAM: loads and reloads stay pending and run after bist_hold
is cleared, write-backs are dropped, pairs are not written, and pair requests are
answered with pair_fresh = 0. A table request that finds bist_hold set in the
cycle in which it executes, 2 cycles after its cfg_req, or in a later cycle in
which it waits for the port, is acknowledged without effect. bist_en drives
BIST_EN of all four macros one cycle after the pins.

A read with bist_check set is compared against bist_data replicated over the
word. A mismatch sets the SRAM's bit of bist_fail (bit 0 coefficient table, 1
gain table, 2 window 0, 3 window 1) 5 cycles after the read is on the pins. The
bits stay set until bist_clear, and a mismatch at the same edge as a clear sets
its bit. A window is written on port A and read on port B.

After a test the tables and windows hold the last background and the working
values and settings are unchanged. Software reloads the tables, and the writes
of the rows in use start new loads.

Reset
~~~~~

rst_sample_n resets the partition asynchronously, also for a single cycle. Its
release passes two register stages of the partition's own reset synchronizer,
so the first request taken is one on the pins in the third cycle of
rst_sample_n high, counting the cycle in which it rises. Requests, write-backs and pair requests
before that are ignored and get no answer, and an answer that was in flight is
lost. In test mode the synchronizer is bypassed. A reset sets every register to
its reset value, clears pending loads and reloads, sets both reload flags,
clears the write pointers and pair counts and marks both windows as having no
fresh pair. Table and window contents are kept.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================================ ================================================
case                                             outcome
================================================ ================================================
DELAY_PHASE write while that channel's load is   the pending request stays one; a load already
pending or in flight                             in flight is followed by another, so the last
                                                 write ends up in the datapath, each load with
                                                 its own setting_change
low word of a coefficient row written, load of   the load reads the row as committed last
that row before the high word
high-word write to the row in use                the row is written, then every channel on that
                                                 row loads it
coefficient or gain table access while loads or  the register port waits behind them (see the
reloads are pending                              order above); the answer still comes within 16
                                                 cycles
BIAS_STEP written while a reload is pending      one reload reads the new row
BIAS_STEP written while a reload is in flight    the reload in flight lands, then a second one
                                                 reads the new row; the tag steps twice
entry write to row BIAS_STEP                     the entry is written, then that channel reloads
software write of WORK while a reload of the     the software value is set first and the reload
channel is pending or in flight                  overwrites it when it lands; the tag steps for
                                                 each
software write of WORK at the edge at which a    the software value wins; the tag steps once
reload lands
software write of WORK and a write-back judged   the write-back is dropped
in the same cycle
write-back judged while a reload is requested,   dropped, and the table is not written
pending or in flight
register read of a window that is not frozen     returns 0, the SRAM is not read
register read of a frozen window and a pair      the pair read goes first, the register read
request for that channel in the same cycle       takes the next free cycle
pair written (pair_valid of the channel) in the  the answer carries the pair that was newest
cycle in which a request looks at the window,    before, and the new pair stays fresh
q + 1
pair produced while the window is frozen         lost; pair delivery goes on from the window
fresh answer clearing the reload flag at the     the flag stays set
edge at which it is set
cfg write of a register during bist_hold         takes effect; loads and reloads that it starts
                                                 wait for the end of bist_hold
table write during bist_hold                     acknowledged without effect; a coefficient low
                                                 word still goes into the holding register
table or window read during bist_hold            returns 0
write-back or pair request during bist_hold      write-back dropped; pair_fresh = 0 (see Pair
                                                 delivery)
cfg_req before the previous cfg_ack              not allowed
================================================ ================================================

Latencies
~~~~~~~~~

=========================================== =========================================
transfer                                    cycles from the request on the pins
=========================================== =========================================
register read or write, coefficient low     cfg_ack after 3
word, any request during bist_hold, read of
an unfrozen window
table or window read                        cfg_ack after 5, plus 1 for each load,
                                            reload, write-back cycle or pair read
                                            served first
table write                                 cfg_ack after 3, plus the same waits
pair request                                pair_ack after exactly 4
memory test read with a mismatch            bist_fail after 5
ADC sample to merged sample                 12 (stages 2 to 13)
=========================================== =========================================
