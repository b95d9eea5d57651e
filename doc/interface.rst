Interface
=========

Vredenburg-DGM is seen from outside through its top-level ports (dgm_top), and the
partition dgm_part through the ports below. Everything here is at CHANNELS = 2,
so the top has N = 8 channels. Channel c lives in partition c / 2 (u_part0 to
u_part3) as local channel c mod 2. Bus bit ranges follow the channel: channel c
owns bits [12c+11:12c] of a 12-bit data bus and [16c+15:16c] of mrg_data.

Number formats
--------------

All values are two's complement where signed. A format Qm.f has f fractional bits.

============== ====== ======== ====================================================
quantity       bits   format   meaning
============== ====== ======== ====================================================
HG, LG sample  12     unsigned ADC code, 0 to 4095
coefficient    12     signed   value / 1024, range -2 to just under 2
aligned LG     16     signed   Q13.2, LG units, saturated
gain           16     unsigned Q4.12, HG units per LG unit, 0 to just under 16
offset         16     signed   Q12.4, HG units
merged sample  16     unsigned HG units, saturated to 0 to 65535
============== ====== ======== ====================================================

Top-level ports
---------------

=================== ===== ===== ============ =============================================
port                dir   width clock        function
=================== ===== ===== ============ =============================================
clk_sample          in    1                  sample clock, 150 MHz
clk_fabric          in    1                  fabric clock, 100 MHz
tck                 in    1                  TAP and scan clock, 25 MHz
rst_sample_n        in    1     async        sample-domain reset, active low
rst_fabric_n        in    1     async        fabric-domain reset, active low
trst_n              in    1     async        TAP reset, active low
test_mode           in    1     static       1 selects tck for every register (scan)
adc_hg_data         in    96    clk_sample   HG samples, 12 bits a channel
adc_hg_valid        in    8     clk_sample   HG valid, one a channel
adc_lg_data         in    96    clk_sample   LG samples
adc_lg_valid        in    8     clk_sample   LG valid
mrg_data            out   128   clk_sample   merged samples, 16 bits a channel
mrg_valid           out   8     clk_sample   merged valid
ahb_hsel            in    1     clk_fabric   AHB-Lite slave select
ahb_haddr           in    16    clk_fabric   byte address
ahb_htrans          in    2     clk_fabric   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite          in    1     clk_fabric   write
ahb_hsize           in    3     clk_fabric   only 32-bit (2) is accepted
ahb_hburst          in    3     clk_fabric   ignored, every beat is taken alone
ahb_hprot           in    4     clk_fabric   ignored
ahb_hmastlock       in    1     clk_fabric   ignored
ahb_hready          in    1     clk_fabric   previous transfer done
ahb_hwdata          in    32    clk_fabric   write data
ahb_hrdata          out   32    clk_fabric   read data
ahb_hreadyout       out   1     clk_fabric   transfer done
ahb_hresp           out   1     clk_fabric   ERROR when 1
tap_tms             in    1     tck          TAP mode select
tap_tdi             in    1     tck          TAP data in
tap_tdo             out   1     tck (fall)   TAP data out
scan_en             in    1     tck          scan shift enable
scan_in             in    16    tck          scan chain inputs
scan_out            out   16    tck          scan chain outputs
=================== ===== ===== ============ =============================================

Partition ports
---------------

Every partition input is registered next to its pin and every output leaves a
register, so each transfer below takes one cycle more on each side than the
partition's own logic needs. Latencies are counted at the partition's pins.

=================== ===== ===== ==============================================
port                dir   width function
=================== ===== ===== ==============================================
clk_sample          in    1     sample clock (tck in test mode, from the top)
rst_sample_n        in    1     the top's synchronized sample reset
test_mode           in    1     static test mode
scan_en, scan_in    in    1, 16 scan
scan_out            out   16    scan
adc_hg_data         in    24    HG samples of the two local channels
adc_hg_valid        in    2
adc_lg_data         in    24
adc_lg_valid        in    2
mrg_data            out   32
mrg_valid           out   2
cfg_req             in    1     config request, a one-cycle pulse
cfg_write           in    1     write when 1
cfg_addr            in    11    word address in the partition window
cfg_wdata           in    32    write data
cfg_ack             out   1     request done, a one-cycle pulse
cfg_rdata           out   32    read data, valid with cfg_ack (0 for a write)
pair_req            in    1     RLS engine asks for a pair, a one-cycle pulse
pair_chan           in    1     local channel of the request
pair_ack            out   1     answer, exactly 4 cycles after pair_req
pair_fresh          out   1     an unconsumed pair was there and is now consumed
pair_reload         out   1     working values changed since the engine last took a pair
pair_tag            out   4     reload tag of the working values sent
pair_hg             out   12    HG value of the pair
pair_lg             out   16    aligned LG value of the pair
pair_gain           out   16    working gain
pair_offset         out   16    working offset
wb_valid            in    1     RLS write-back, a one-cycle pulse
wb_chan             in    1     local channel
wb_tag              in    4     tag of the pair that the update used (input)
wb_gain             in    16    new gain
wb_offset           in    16    new offset
bist_hold           in    1     halt table loads, write-backs and functional MEN
bist_en             in    1     drives BIST_EN of every macro
bist_men            in    1     March operation valid
bist_wen            in    1     write the background
bist_ren            in    1     read and compare when bist_check is 1
bist_addr           in    8     row
bist_data           in    1     background bit, replicated over the word
bist_check          in    1     compare this read against the background
bist_clear          in    1     clear the fail flags
bist_fail           out   4     sticky fail flags: coefficient, gain, window 0, window 1
=================== ===== ===== ==============================================

Config bus
~~~~~~~~~~

The config master issues one request at a time. A request is a one-cycle pulse
on cfg_req with cfg_write, cfg_addr and cfg_wdata valid in the same cycle. The
partition answers with a one-cycle pulse on cfg_ack, carrying cfg_rdata, between
2 and 16 cycles later. A broadcast write pulses cfg_req of all four partitions
in the same cycle and ends when all four have answered. cfg_addr is the byte
offset in the partition window divided by 4.

Pair delivery
~~~~~~~~~~~~~

The RLS engine asks for channel pair_chan with a pulse on pair_req. Exactly four
cycles later the partition pulses pair_ack with the newest pair that the engine
has not taken yet (pair_fresh = 1), or with pair_fresh = 0 if there is none. The
pair is consumed by the answer, and a memory test drops it. pair_gain, pair_offset, pair_tag and pair_reload
are the channel's working values in the cycle of the answer. pair_reload is set by
every change of the working gain or offset (reload or software write) and
cleared when an answer with pair_fresh = 1 carries it; a set in the same cycle
wins.

Write-back
~~~~~~~~~~

wb_valid carries the result of one update. The partition accepts it only if
wb_tag equals the channel's current tag, the channel's reload flag is clear and
no reload of that channel is in progress. An accepted write-back sets the working
gain and offset and writes the channel's entry of the gain-table row of the bias
step that was current when it was accepted.

Memory BIST bus
~~~~~~~~~~~~~~~

bist_hold rises first and stays high for the whole test, then bist_en changes
with at least one idle cycle (bist_men = 0) before and after. While bist_men is 1,
every one of the partition's four SRAMs takes the same operation at row
bist_addr: a write of the background (every bit equal to bist_data), or a read.
A two-port window is written on port A and read on port B. A read with
bist_check = 1 is compared against the background of the same operation when
the data returns, and a mismatch sets that SRAM's bit of bist_fail until
bist_clear. A fail shows on bist_fail at most 6 cycles after the read.

Address map
-----------

ahb_haddr is a byte address. Only word accesses (ahb_hsize = 2) at word-aligned
addresses are accepted; anything else ends with ERROR.

=============== ================= ==============================================
range           target            notes
=============== ================= ==============================================
0x0000 - 0x00FF top registers
0x0400 - 0x07FF seed table        256 words, bits [15:0]
0x0800 - 0x0FFF estimate trace    256 entries, two words each (low, high)
0x4000 - 0x5FFF all partitions    write only, broadcast; a read ends with ERROR
0x8000 - 0x9FFF u_part0 window
0xA000 - 0xBFFF u_part1 window
0xC000 - 0xDFFF u_part2 window
0xE000 - 0xFFFF u_part3 window
=============== ================= ==============================================

Partition window
~~~~~~~~~~~~~~~~

=============== ======================= ========================================
offset          target                  notes
=============== ======================= ========================================
0x0000 - 0x003F partition registers
0x0040 - 0x007F channel 0 registers
0x0080 - 0x00BF channel 1 registers
0x0800 - 0x0FFF coefficient table       row r at 0x800 + 8r (bits 31:0) and +4 (bits 47:32)
0x1000 - 0x17FF gain table              row r at 0x1000 + 8r (channel 0 entry) and +4 (channel 1)
0x1800 - 0x1BFF history window 0        256 pairs, readable while frozen
0x1C00 - 0x1FFF history window 1
=============== ======================= ========================================

Estimate trace entry
~~~~~~~~~~~~~~~~~~~~

======= =========================================================
bits    field
======= =========================================================
2:0     channel (0 to 7)
3       1 if the update reloaded the working values and reset the covariance
15:4    HG value of the pair
31:16   aligned LG value of the pair
47:32   gain after the update
63:48   offset after the update
======= =========================================================

.. include:: interface_top.rst

.. include:: interface_partition.rst
