RLS engine
==========

The RLS engine (dgm_rls) at the top tracks the gain ratio and offset of each of
the eight channels from the overlap pairs that the partitions deliver. For a pair
of aligned LG value x and HG value y it fits

.. math::

   y = g \cdot x + o

with an exponentially weighted recursive least-squares update. The engine serves
the channels in turn, one slot every four cycles of clk_sample, and sends every
new estimate back to the partition, where it becomes the working gain and offset
of the channel. A 256 x 16 seed table gives the first approximation of the
reciprocal in each update, and a 256 x 64 estimate trace records every update.

This section gives the arithmetic exactly, so that a testbench can compute every
write-back and trace entry bit for bit. The reference model of the project
implements it and generates the unit-test vectors.

Channel state
-------------

Each channel c (0 to 7) has its own state in registers.

=========== ====== ========= ==================================================
field       bits   format    meaning
=========== ====== ========= ==================================================
theta1      32     s Q14.18  scaled gain G, in HG units per 256 LG units
theta2      32     s Q14.18  offset o, in HG units
p11         32     s Q6.26   covariance, gain term
p12         32     s Q6.26   covariance, cross term
p22         32     s Q6.26   covariance, offset term
tag         4      unsigned  reload tag of the values last loaded
loaded      1                set by the first load after reset
=========== ====== ========= ==================================================

The regressor is scaled so that both estimates are in HG units. With x the raw
Q13.2 word of the aligned LG value, the regressor is phi = [u, 1] with
u = x / 1024, which is x / 256 in LG units. The scaled gain is then G = 256 g,
so that the gain word of the interface (Q4.12) equals 16 G and the offset word
(Q12.4) equals 16 o. Both 16-bit words are therefore theta / 2^14 rounded.

A reset of the engine sets theta1 = theta2 = 0, p11 = p22 = P0, p12 = 0,
tag = 0 and loaded = 0 for every channel.

Constants
---------

========== =================================== ===================================
name       value                               meaning
========== =================================== ===================================
m          lambda_m clamped to 4 to 12         lambda = 1 - 2^-m
LAMBDA     2^21 - 2^(21-m)                     lambda in Q.21
P0         2^28                                covariance reset value, 4.0
PBOUND     2^30                                covariance bound, 16.0
DFLOOR     2^20                                least denominator, 0.5
========== =================================== ===================================

Arithmetic of one update
------------------------

Every quantity below is a two's complement integer holding the raw word. A
right shift (>>) is arithmetic and so rounds towards minus infinity. sat(v, n)
limits v to the range of an n-bit signed word. Products are exact. The step
numbers are used in the schedule below.

1. Covariance times regressor, in Q11.21::

     a = sat(((p11 * x) >> 15) + (p12 >> 5), 32)
     b = sat(((p12 * x) >> 15) + (p22 >> 5), 32)

2. Prediction error, in Q15.8 HG units, with y the 12-bit HG value::

     e = sat((y << 8) - ((theta1 * x) >> 20) - (theta2 >> 10), 24)

3. Denominator lambda + phi' P phi, in Q.21, at least DFLOOR::

     d = max(LAMBDA + ((a * x) >> 10) + b, DFLOOR)

   d is positive and under 2^39.

4. Normalization. L is the position of the leading one of d (20 to 38). The
   mantissa dn is the 24-bit word with its leading one at bit 23 (Q1.23), and s
   is the exponent::

     dn = d << (23 - L)   when L <= 23
     dn = d >> (L - 23)   otherwise
     s  = L - 21

   so that d is dn * 2^s in value, within the truncation of dn.

5. Seed. The table row is i = dn[22:15], the eight bits below the leading one.
   The seed r0 = seed[i] << 8 is in Q0.24.

6. Two Newton-Raphson steps, r1 = nr(r0) and r2 = nr(r1), where::

     q     = (dn * r) >> 23
     t     = 2^25 - q
     nr(r) = min((r * t) >> 24, 2^24 - 1)

   r2 approximates 1 / dn in Q0.24. With the table below its relative error is
   under 2^-22 for every dn.

7. Gain vector, in Q6.26::

     k1 = sat((a * r2) >> (19 + s), 32)
     k2 = sat((b * r2) >> (19 + s), 32)

8. Estimates::

     theta1' = sat(theta1 + ((k1 * e) >> 16), 32)
     theta2' = sat(theta2 + ((k2 * e) >> 16), 32)

9. Covariance update P - k phi' P. Because P is symmetric, phi' P is [a, b]::

     p11' = sat(p11 - ((k1 * a) >> 21), 32)
     p12' = sat(p12 - ((k1 * b) >> 21), 32)
     p22' = sat(p22 - ((k2 * b) >> 21), 32)

10. Division by lambda, as multiplication by 1 + 2^-m + 2^-2m + 2^-3m::

      p'' = sat(p' + (p' >> m) + (p' >> 2m) + (p' >> 3m), 32)   for p11', p12' and p22'

    The series leaves out 2^-4m / lambda of the exact factor, at most 1.7e-5
    (m = 4). A shift of 32 or more gives 0 or -1.

11. Covariance bound. If p11'' > PBOUND or p22'' > PBOUND, the division is left
    out of this update and the channel keeps p11', p12' and p22'. Otherwise it
    keeps p11'', p12'' and p22''. The bound applies to the result of the
    division only, and p' is written as it is.

12. Written-back words::

      gain   = min(max((theta1' + 2^13) >> 14, 0), 65535)
      offset = min(max((theta2' + 2^13) >> 14, -32768), 32767)

The estimates keep 32 bits and the 16-bit words are saturated only on the way
out, so a gain that leaves the range of the interface returns once the data
brings it back. The bound stops the covariance from growing without limit while
the pairs do not excite both directions, for example a long run of a constant
LG value. When the input moves again, an update with a bounded covariance
follows it as fast as one right after a reload.

Seed table
----------

Software loads the table through the register port before it marks the tables
valid. Row i holds the reciprocal of the middle of its interval, in Q0.16::

  seed[i] = min(65535, round(2^25 / (513 + 2 i)))

with round() to nearest and halves up. Row 0 is 0xFF80 and row 255 is 0x8020.
The reference model prints the table (``rls.py seeds``). Any other content gives
a wrong reciprocal but never stops the engine.

Reload, tags and stale pairs
----------------------------

The partition answers each request with a pair and the channel's working values
(see Pair delivery in the interface description). The engine treats the answer
as follows.

============================================ ======================================
answer                                       action
============================================ ======================================
pair_fresh = 0                               nothing: no state change, trace entry,
                                             write-back or count
pair_fresh = 1, and pair_reload = 1, or      load: theta1 = pair_gain << 14,
reload_pending = 1, or pair_tag differs      theta2 = pair_offset << 14 (signed),
from the state's tag, or loaded = 0          p11 = p22 = P0, p12 = 0, tag = pair_tag,
                                             loaded = 1; no update with this pair
                                             and no write-back; a trace entry with
                                             bit 3 set
pair_fresh = 1 otherwise                     update as above; write-back if
                                             wb_enable = 1; a trace entry with
                                             bit 3 clear
============================================ ======================================

The gain and offset of a load's trace entry are the loaded pair_gain and
pair_offset, which equal the written-back words of the loaded estimates.

The partition clears its reload flag with the fresh answer that carries it, so
the engine keeps the reload in a bit of its own for each channel,
reload_pending. A fresh answer with pair_reload = 1 sets the bit in cycle 5,
also when the engine stops in that cycle, and the state write of the channel's
load clears it in cycle 30. An update that a stop abandons leaves the bit set,
and the channel's next fresh answer is a load.

Schedule
--------

A free-running counter of 32 cycles, started by reset, divides time into slots of
four cycles. Slot s serves channel s mod 8, whether or not the channel is
enabled. Channel c lives in partition c / CHANNELS as local channel
c mod CHANNELS. With CHANNELS = 1 the slots of channels 4 to 7 stay idle.

Cycle 0 of a slot is the cycle in which pair_req of the partition is high at the
engine's port. The answer is at the port in cycle 4 and is registered, so the
update starts in cycle 5. The update is committed in cycle 28, where the
write-back and the trace entry are decided. update_count and trace_pointer
change at the edge that ends cycle 29, and the state of the channel is written
in cycle 30, two cycles before the channel's next slot.
Every update goes through the same pipeline, whose stages are four cycles long,
so up to eight slots are in flight and every resource below is used at most once
in each cycle of the four. A load passes through the pipeline unchanged and is
committed and written in the same cycles as an update.

Each field of the channel state is read twice in a slot, in the cycles given
below, into a register of its own. Because the counter runs freely, the channel
select of every read is registered one cycle earlier still, and the state
registers drive nothing but these reads.

Four multipliers are shared within the slot: C (32 x 16 bits), N (25 x 27 bits,
the reciprocal), D and E (32 x 32 bits). Each has operand registers and a copy
of the phase counter of its own, loaded in the cycle before a multiplication
starts. It forms two partial products in its first cycle and adds them in its
second cycle, together with the step's shift, addition and saturation, so its
result is registered two cycles after it starts. A result that the same
multiplier uses next is written straight into its operand register. A result
for another multiplier is registered beside its source and then again in the
operand register of its user, which costs one cycle. Two operands are taken
from registers outside the multiplier, because their values arrive only in the
cycle of use: x of p11 * x from the boundary register of the answer, and the
seed of dn * r0 from the output register of the seed table. The division by
lambda (step 10) is a shift-and-add unit beside multiplier E, used in three
cycles of the four.

A row names the values computed in that cycle, the state fields read, and the
multiplications started.

========= ================================================ ====================
cycle     computed                                         multiplier started
========= ================================================ ====================
-1        pair_req and pair_chan registered
0         pair_req at the port
3         p11 read
4         pair_ack at the port, p12, tag and loaded read
5         answer registered, load decision, m sampled,     C: p11 * x
          p22 read
6         a (step 1), theta1 read                          C: p12 * x
7         b (step 1), theta2 read                          C: a * x
8         d (step 3)                                       C: theta1 * x
9         e (step 2), dn and s (step 4)
10        seed table address (step 5)
12        seed in the output register                      N: dn * r0
13        t for r0 (step 6)
14                                                         N: r0 * t
15        r1
17                                                         N: dn * r1
18        t for r1
19                                                         N: r1 * t
20        r2
22                                                         D: a * r2
23        k1 (step 7), theta1 read                         D: b * r2
24        k2, p11 and theta2 read                          D: k1 * e
25        theta1' (step 8), p12 read                       D: k2 * e, E: k1 * a
26        theta2', p11' (step 9), p22 read                 E: k1 * b
27        p12', p11'' (step 10)                            E: k2 * b
28        p22', p12'', commit, step 12, trace entry
          and write-back registered
29        p22'', wb_valid at the port, trace SRAM
          written, update_count and trace_pointer
          stepped
30        step 11, state written
========= ================================================ ====================

Multiplier N serves the first Newton-Raphson step of one update in two cycles
of the four and the second step of the update before it in the other two.

The longest dependent chain runs from the answer (cycle 5) through steps
1, 3, 4, 5, 6, 7, 9, 10 and 11 to the state write in cycle 30, which is 26
cycles. The reciprocal alone (steps 4 to 6) takes 12 cycles, from d in cycle 8
to r2 in cycle 20. The first read for the next slot of the same channel is in
its cycle 3 (cycle 35 of this slot), so the write leaves four cycles of margin.

Halt
----

The engine runs while rls_enable = 1, halt = 0 and bist_hold = 0. Otherwise it
starts no slot, drives no pair_req and no write-back, and makes no access to
either SRAM. An update in flight when the engine stops, up to and including
cycle 28, is abandoned: it writes no state, trace entry or write-back, and its
pair, already consumed by the partition, is lost. A reload that the pair carried
stays in reload_pending. When the engine starts again,
the first slot is the next one of the counter. The channel state is kept while
the engine is halted, except for the state write of an update committed before
the stop.

pair_req and wb_valid leave registers, so they stop one cycle after the cycle
in which the engine sees the stop. An update that was committed in cycle 28
when the stop arrives in cycle 29 keeps its state (written in cycle 30),
write-back and update_count, but its trace entry is dropped and the pointer
holds, because no SRAM access is made while stopped.

Write-back
----------

An update with wb_enable = 1 in cycle 28 pulses wb_valid of the channel's
partition in cycle 29, with wb_chan, wb_tag (the state's tag), wb_gain and
wb_offset. The data words are driven on the slices of all four partitions and
only wb_valid selects the partition. A load never writes back.

Estimate trace
--------------

Each update and each load writes one entry, in the format of Estimate trace
entry in the interface description, at row trace_pointer in cycle 29, and
trace_pointer then advances by one, modulo 256. An entry whose write cycle sees
trace_freeze = 1 is not written and the pointer stays. update_count counts every
update and every load, frozen or not, and wraps at 65535.

Register-port access
--------------------

The register port reaches the seed table (tbl_sel = 0, row tbl_addr[7:0],
bits [15:0] of the data) and the trace (tbl_sel = 1, entry tbl_addr[8:1], low
word when tbl_addr[0] = 0). A request is a one-cycle pulse of tbl_req. The access
is made in the first cycle after the request in which the engine does not use
that SRAM, which is at most two cycles after the request.

============================= ==================================================
case                          result
============================= ==================================================
seed write                    row written, tbl_ack 2 or 3 cycles after tbl_req
seed or trace read            tbl_rdata with tbl_ack 4 or 5 cycles after tbl_req;
                              a seed row reads as 0 in bits [31:16]
trace write                   no effect, tbl_ack 2 or 3 cycles after tbl_req
any request with bist_hold    no SRAM access, tbl_ack 2 cycles after tbl_req,
                              tbl_rdata = 0
============================= ==================================================

The register port works while the engine is halted, so that software can load
the seed table while the tables are marked invalid. When the engine reads a seed
row in the cycle that a port write to it would take, the engine's read goes
first and the write follows one cycle later. A seed row written by the port is
used by every engine read made after the cycle of the write.

The trace should be read while it is frozen. A read while it is not frozen
returns what the SRAM holds in the cycle of the access. When it meets an engine
write, the write goes first, so a read of the same row returns the new entry,
and the two words of one entry can come from different updates.

Ports
-----

P is the number of partitions, 4. Partition p uses bits [4p+3:4p] of the 4-bit
fields, [12p+11:12p] of pair_hg and [16p+15:16p] of the 16-bit fields. Every
output leaves a register, and every input from a partition is registered first.

=============== ===== ===== =====================================================
port            dir   width function
=============== ===== ===== =====================================================
clk             in    1     clk_sample
rst_n           in    1     synchronized sample reset
test_mode       in    1     static test mode
rls_enable      in    1     engine enabled
wb_enable       in    1     send write-backs
lambda_m        in    4     forgetting exponent m, clamped to 4 to 12
halt            in    1     tables invalid, BIST hold or engine disabled
pair_req        out   4     request a pair, one partition at a time
pair_chan       out   4     local channel of the request
pair_ack        in    4     answer, 4 cycles after pair_req
pair_fresh      in    4     the answer carries a new pair
pair_reload     in    4     the working values changed
pair_tag        in    16    reload tag
pair_hg         in    48    HG value
pair_lg         in    64    aligned LG value
pair_gain       in    64    working gain
pair_offset     in    64    working offset
wb_valid        out   4     write-back, one-cycle pulse
wb_chan         out   4     local channel
wb_tag          out   16    tag of the state that made the update
wb_gain         out   64    new gain
wb_offset       out   64    new offset
tbl_req         in    1     register-port request, one-cycle pulse
tbl_write       in    1     write when 1
tbl_sel         in    1     0 seed table, 1 trace
tbl_addr        in    9     seed row, or trace entry * 2 + word
tbl_wdata       in    32    write data
tbl_ack         out   1     request done, one-cycle pulse
tbl_rdata       out   32    read data, valid with tbl_ack
trace_freeze    in    1     stop trace writes
trace_pointer   out   8     next trace row to be written
update_count    out   16    updates and loads since reset
bist_hold       in    1     BIST in progress, no functional SRAM access
bist_en         in    1     BIST_EN of both SRAMs
bist_men        in    1     March operation valid
bist_wen        in    1     write the background
bist_ren        in    1     read
bist_addr       in    8     row
bist_data       in    1     background bit
bist_check      in    1     compare this read
bist_clear      in    1     clear the fail flags
bist_fail       out   2     sticky fail flags: seed table (bit 0), trace (bit 1)
=============== ===== ===== =====================================================

The parameter CHANNELS (1 or 2, default 2) is the number of channels per
partition.
