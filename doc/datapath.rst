Channel datapath
================

Each channel of a partition has one datapath, dgm_chan. It takes the HG and LG
samples from the partition's ingress register, aligns the LG stream to the HG
stream with an integer delay and a 4-tap fractional-delay filter, corrects the
aligned LG value by the channel's gain and offset, and blends it with HG across
the overlap window. It returns one 16-bit merged sample per cycle and writes
aligned overlap pairs to the history window. The reference model is
model/datapath.py, which is bit-exact to the RTL in every cycle in which a valid
is set.

Arithmetic
----------

All shifts of signed values are arithmetic, so ``>>>`` rounds towards minus
infinity. Every intermediate value below is exact (no wrap) unless the text says
that it is saturated or clamped.

Fractional-delay filter
~~~~~~~~~~~~~~~~~~~~~~~

The coefficient row is 48 bits, {c3, c2, c1, c0}, with c0 in bits 11:0. Each
coefficient is 12-bit signed with value c/1024. The taps are LG samples: x0 is
the LG sample D samples older than the HG sample that it is merged with, where D
is the integer delay (0 to 15), and x1, x2 and x3 are D + 1, D + 2 and D + 3
samples older.

::

   S       = c0*x0 + c1*x1 + c2*x2 + c3*x3
   aligned = saturate16((S + 128) >>> 8)

S needs 26 bits signed. aligned is Q13.2 in LG units, saturated to -32768 and
32767. A unity filter has c0 = 1024 and gives aligned = 4 x0.

Gain and offset correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

gain is unsigned Q4.12 and offset is signed Q12.4.

::

   corrected = (aligned*gain + (offset << 10) + 512) >>> 10

corrected is Q.4 in HG units and is kept at its full width of 23 bits signed,
with no saturation before the crossfade.

Crossfade and overlap
~~~~~~~~~~~~~~~~~~~~~

ovl_lo and ovl_hi are 12-bit HG codes and xf_scale is 16-bit unsigned. The
weight w (0 to 256) is found by the first rule that holds:

::

   w = 0                                        if hg <= ovl_lo
   w = 256                                      if hg >= ovl_hi
   w = min(256, ((hg - ovl_lo) * xf_scale) >> 8)  otherwise

   blend  = (hg << 4) * (256 - w) + corrected * w
   merged = clamp((blend + 2048) >>> 12, 0, 65535)

The overlap flag of a sample is set when ovl_lo <= hg <= ovl_hi. With ovl_lo
greater than ovl_hi the flag is never set and w is 0 up to ovl_lo and 256 above
it.

Pairs
~~~~~

A valid sample with the overlap flag set writes the pair (hg, aligned) to the
history window, except the first sample that uses a new integer delay and
coefficient set.

Implementation
--------------

Filter
~~~~~~

The filter pairs its taps into two dual-product units, one for c0 x0 + c1 x1
and one for c2 x2 + c3 x3, in the way that a node with two real-coefficient
input branches is computed by one complex-multiplier-like unit in
"Performance Enhancement on Digital Signal Processors with Complex Arithmetic
Capability" (Negishi, Watanabe, Nishihara and Yanagisawa, IEICE Trans.
Fundamentals, vol. E82-A, no. 2, 1999), section 3.2, Transversal Circuit, and
section 5, Restructuring the Multiplier. Each unit has two pipelined radix-4
Booth multipliers and one shared add/subtract.

The multipliers take the coefficient magnitude, so each product m = \|c\| x is
unsigned and below 2^23. The add/subtract of a unit with coefficients (ca, cb)
forms d = ma + mb when the two signs agree and d = ma - mb when they differ.
The unit's result is d when ca is not negative and -d otherwise. That negation
is not done in the unit: the final sum takes d inverted bit by bit and adds the
missing 1 through its constant row and carry input, so

::

   S + 128 = (d01 ^ n01) + (d23 ^ n23) + n01 + n23 + 128

where n01 and n23 are all ones when c0 and c2 are negative. The result equals
the formula above in every case, including c = -2048, whose magnitude 2048 still
fits 12 unsigned bits.

Correction and crossfade
~~~~~~~~~~~~~~~~~~~~~~~~

The correction and the crossfade are rearranged so that the blend needs one
multiplier instead of two. Because hg << 14 is a multiple of 2^10 and hg << 12
a multiple of 2^12, these are exact:

::

   diff   = corrected - (hg << 4)
          = (aligned*gain + (offset << 10) + 512 - (hg << 14)) >>> 10
   merged = clamp(hg + ((diff*w + 2048) >>> 12), 0, 65535)

The gain multiplier adds the offset row and the inverted HG row in its own
partial-product tree, and the blend multiplier Booth-encodes w (five digits)
over the 24-bit diff.

Pipeline
~~~~~~~~

A sample in the ingress register (stage 2) in cycle t is in the stage-n register
in cycle t + n - 2. It leaves mrg_data and mrg_valid (stage 12) in cycle t + 10,
at every integer delay, and its pair leaves pair_valid, pair_hg and pair_lg
(stage 9) in cycle t + 7. With the top's input and output registers and the
partition's egress register the top-level latency is 14 cycles.

===== ================================================================================
stage work
===== ================================================================================
3     tap select by int_delay, HG delay match, coefficient magnitudes and signs
4     Booth digit select of the four filter multipliers, 8 rows reduced to 4
5     4 rows reduced to 2
6     product carry-propagate add
7     add/subtract of each dual-product unit
8     tap sum, rounding and saturation; overlap flag and weight limits, hg - ovl_lo
9     gain digit select with the offset and HG rows, 11 rows reduced to 4; weight
      product digit select, 8 rows reduced to 4; pair output register
10    4 rows reduced to 2 and carry-propagate add, for diff and for the weight;
      weight limited to 256
11    blend digit select over diff with the HG row, 7 rows reduced to 4
12    4 rows reduced to 2, carry-propagate add, rounding and clamp
===== ================================================================================

Every multiplier encodes its second operand in radix-4 Booth digits. Each
partial-product row carries its sign bit inverted, so the sign extensions of
all rows add up to one constant, which shares a row with the negate bits of
the digits. Rows are reduced by carry-save adders, three rows to two per level.

Register inputs
~~~~~~~~~~~~~~~

Each register input is sampled by the logic that loads one stage, so a change
applies from the sample that passes that stage in the cycle after the change
first appears. For the sample in the ingress register in cycle t:

=============== ====== ============ ===============================================
input           stage  cycle        use
=============== ====== ============ ===============================================
int_delay       3      t            tap select
coef            3      t            carried with the taps to the filter
setting_change  3      t            marks the sample as the first of a setting
enable          3-12   every cycle  see Valid and enable
ovl_lo, ovl_hi  8      t + 5        overlap flag and weight limits
gain, offset    9      t + 6        correction
xf_scale        9      t + 6        weight slope
=============== ====== ============ ===============================================

The coefficients travel with the taps from stage 3, so a new int_delay and a new
coefficient set that appear together, with setting_change, in one cycle take
effect together on the sample that is in the ingress register in that cycle.

Valid and enable
----------------

The LG delay line is a register line that shifts in every cycle whatever the
valids, with a valid bit per entry. The ingress register is entry 0, and 18
registers inside dgm_chan hold entries 1 to 18, so tap x0 is entry D and tap x3
is entry D + 3. The HG sample is delayed only to match the pipeline.

A sample in the ingress register in cycle t, with D = int_delay in cycle t,
gives mrg_valid = 1 in cycle t + 10 exactly when all of these hold:

* hg_valid in cycle t,
* lg_valid in cycles t - D, t - D - 1, t - D - 2 and t - D - 3,
* enable in every cycle from t - D - 3 through t + 9.

It writes a pair (pair_valid = 1 in cycle t + 7) exactly when hg_valid and the
four lg_valid above hold, enable holds in every cycle from t - D - 3 through
t + 6, its overlap flag is set, and setting_change was 0 in cycle t. Cycles
before the release of reset count as not valid. mrg_data, pair_hg and pair_lg
are not specified while their valid is 0.

The channel clock gate (dgm_clock_gate, test_enable = test_mode) stops the delay
line data, the filter, the correction and the crossfade data while enable is 0.
The gate's latch passes enable during the low phase of the clock, so a gated
register loads on the rising edge that ends a cycle with enable = 1, exactly as
a register with a load enable would. The valid bits and the pair flags run on
the ungated clock and load valid-and-enable on every edge, so they clear on
the first edge with enable = 0 and, after an enable, load only behind new
samples. A register therefore never holds a valid bit over data from before a
disable. Outside test mode mrg_data holds its value from the first rising
edge with enable = 0 until enable returns to 1, since its register is one of
the gated ones. After an enable the first mrg_valid = 1 comes at the earliest D + 13
cycles after the first cycle with enable = 1.

setting_change is a one-cycle pulse in the cycle that a new int_delay and coef
first appear. A pulse in a cycle with enable = 0, or on a sample that is not
valid, suppresses no later pair. The coefficient and working registers that
feed int_delay, coef, gain, offset, ovl_lo, ovl_hi and xf_scale are in the
partition, on the ungated clock, and must already hold the new setting when
the first valid sample after an enable passes stage 3.

Ports
-----

=============== ===== ===== ================================================
port            dir   width function
=============== ===== ===== ================================================
clk             in    1     ungated clk_sample
rst_n           in    1     asynchronous reset, active low
test_mode       in    1     static test mode, opens the clock gate
enable          in    1     channel enable
hg_data         in    12    HG sample from the ingress register
hg_valid        in    1
lg_data         in    12    LG sample from the ingress register
lg_valid        in    1
int_delay       in    4     integer delay D
coef            in    48    coefficient row {c3, c2, c1, c0}
setting_change  in    1     int_delay and coef are new in this cycle
gain            in    16    Q4.12 unsigned
offset          in    16    Q12.4 signed
ovl_lo          in    12    overlap window low end
ovl_hi          in    12    overlap window high end
xf_scale        in    16    crossfade slope
mrg_data        out   16    merged sample (stage 12)
mrg_valid       out   1
pair_valid      out   1     one-cycle write strobe per pair (stage 9)
pair_hg         out   12    HG value of the pair
pair_lg         out   16    aligned LG value of the pair
=============== ===== ===== ================================================

Reference model
---------------

model/datapath.py holds the model. merged(hg, taps, coef, gain, offset,
ovl_lo, ovl_hi, xf_scale) returns the merged sample, the overlap flag and the
aligned LG value of one sample from the formulas under Arithmetic, and does
not use the rearranged forms of the RTL. run_channel() takes a list of
per-cycle inputs at the ports of dgm_chan and returns the per-cycle outputs by
the rules of Valid and enable and the stages of Register inputs. run_top() is
the same channel at the top-level pins: the ADC samples of cycle n reach
dgm_chan in cycle n + 2 and its outputs reach mrg_data in cycle n + 14, while
enable and the register inputs are given as dgm_chan sees them.

Vectors
~~~~~~~

``python3 model/datapath.py`` writes tests/cases/datapath_directed.hex and
tests/cases/datapath_random.hex (options --seed, --cycles and --out). Each file
is read with $readmemh. Its first line is a comment naming the generator, its
first word is the number of cycles, and then each cycle has one line of 18
hexadecimal words in this order:

===== ================ ===== =====================================
word  field            width direction
===== ================ ===== =====================================
0     enable           1     input
1     hg_valid         1     input
2     hg_data          12    input
3     lg_valid         1     input
4     lg_data          12    input
5     int_delay        4     input
6     coef             48    input
7     setting_change   1     input
8     gain             16    input
9     offset           16    input
10    ovl_lo           12    input
11    ovl_hi           12    input
12    xf_scale         16    input
13    mrg_valid        1     expected output
14    mrg_data         16    expected output, 0 when mrg_valid is 0
15    pair_valid       1     expected output
16    pair_hg          12    expected output, 0 when pair_valid is 0
17    pair_lg          16    expected output, 0 when pair_valid is 0
===== ================ ===== =====================================

Line t holds the inputs applied in cycle t and the outputs expected in cycle
t, with cycle 0 the first cycle after the release of reset and test_mode at 0.
The directed case covers delays 0 and 15 on a ramp, negative and extreme
coefficients with aligned saturation at both ends, weights 0, 256 and in
between (with xf_scale at 1 and at 65535), merged saturation at 0 and 65535,
gaps in each valid, disables of 1, 3 and 12 cycles at delays 0 and 15, setting
changes in consecutive cycles and during a disable, and register changes in
mid-stream. The random case draws every input, including enable.

Unit test
~~~~~~~~~

tests/unit/chan/run.sh checks that the committed vectors are what the model
writes, builds a testbench of dgm_chan in Verilator, and replays both vector
files, once with test_mode at 0 and once at 1. In test mode the clock gate is
open, so the gated registers also load while the channel is disabled; the
outputs must not change, because no valid output depends on data held during
a disable. The testbench checks mrg_valid and pair_valid in every cycle, and
mrg_data, pair_hg and pair_lg in every cycle in which their valid is expected.
Datapath registers start from random values.
