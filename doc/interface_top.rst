Top registers and AHB port
==========================

Software reaches every register and table of Vredenburg-DGM through the
AHB-Lite slave on clk_fabric. Each transfer crosses into the sample domain
through a four-phase bridge, where the config master decodes the address map of
the Interface document and serves the transfer from the top registers, from
the RLS engine's table port, or from one or all four partitions over the config
bus. The slave then completes the transfer on the AHB-Lite bus. This document
gives the top registers, the behaviour at the AHB port, and what each reset
does. Cycle counts are in clk_fabric cycles unless a clock is named.

AHB-Lite transfers
------------------

The slave takes a transfer in the cycle in which ahb_hsel, ahb_hready and
ahb_htrans[1] are 1 (NONSEQ or SEQ). It serves one transfer at a time and holds
ahb_hreadyout low until the sample side has finished. IDLE and BUSY beats, and
cycles without ahb_hsel, get a zero-wait OKAY. ahb_hburst, ahb_hprot and
ahb_hmastlock are ignored, so every beat of a burst is a transfer of its own.
ahb_hwdata is taken during the data phase, which the master holds stable until
the transfer ends. ahb_hrdata is valid in the last cycle of a read and has no
meaning after a write.

====================================== ============================================
transfer                               clk_fabric cycles from the address-phase
                                       cycle to the last data-phase cycle, both
                                       counted
====================================== ============================================
top register                           10
seed table or trace                    11 to 14
one partition, or broadcast write      12 to 22 (the partition answers in 2 to 16
                                       sample cycles)
====================================== ============================================

The figures include the two synchronizer stages each way, so they vary by about
one cycle with the phase of the two clocks. A transfer that follows within
about four cycles of the previous one waits until the bridge's acknowledge has
fallen.

ERROR response
~~~~~~~~~~~~~~

An ERROR takes two cycles, as AHB-Lite requires: ahb_hreadyout = 0 with
ahb_hresp = 1, then ahb_hreadyout = 1 with ahb_hresp = 1. The master may drive
its next address phase in the second cycle, and the slave takes it. A transfer
ends with ERROR, and has no effect, when

- ahb_hsize is not 2 (32 bits), or ahb_haddr[1:0] is not 0,
- the address is not mapped: 0x0010 to 0x03FF, 0x1000 to 0x3FFF and 0x6000 to
  0x7FFF,
- it reads the broadcast window 0x4000 to 0x5FFF,
- the sample domain is in reset (see Resets).

Decoding errors are found in the address phase, so the ERROR starts in the first
cycle of the data phase. A transfer that a sample-domain reset cuts after it has
crossed the bridge also ends with ERROR, and may or may not have taken effect.

Every address inside a partition window is passed to the partition, which
answers every request. What an unused partition offset returns is given in
Partition registers and behaviour.

Top registers
-------------

Bits not listed read as 0, and writes to them are ignored. A write takes effect
in the sample cycle after the config master's access, a read returns the value
of that cycle.

====== ====== ===== ====== ========= ===============================================
offset name   bits  access reset     function
====== ====== ===== ====== ========= ===============================================
0x00   ID     31:16 RO     0x4447    design code
\      \      15:8  RO     0x01      revision
\      \      7:0   RO     8         channels, 4 x CHANNELS
0x04   CTRL   0     RW     0         rls_enable
\      \      1     RW     0         wb_enable
\      \      7:4   RW     8         lambda_m, clamped by the engine to 4 to 12
\      \      8     RW     0         trace_freeze
0x08   STATUS 0     RW1C   1         tables_invalid: the seed, coefficient and gain
                                     tables must be loaded before the engine runs
\      \      1     RO     1         halt, as driven to the RLS engine
\      \      2     RO     0         bist_busy: a memory test is running
\      \      12:8  RO     0         bist_done, one bit per MBIST controller
\      \      20:16 RO     0         bist_fail, one bit per MBIST controller
0x0C   TRACE  7:0   RO     0         trace_pointer, the next trace row
\      \      31:16 RO     0         update_count
====== ====== ===== ====== ========= ===============================================

ID reads 0x44470108 at CHANNELS = 2. Bits 0 to 3 of bist_done and bist_fail
belong to the controllers of u_part0 to u_part3, and bit 4 to the controller of
the seed table and the trace. Both fields keep the result of the last test
until the next test starts or a sample reset clears them.

halt is registered and follows its inputs one sample cycle later::

    halt = !rls_enable || tables_invalid || memory test starting or running

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================ =====================================
requests in the same cycle                   outcome
============================================ =====================================
software clear of tables_invalid and a       the set wins, tables_invalid stays 1
memory test starting or running
software clear of tables_invalid during a    no effect; software clears it after
memory test                                  bist_done and a reload of the tables
software clear and a sample reset            the reset wins
read of TRACE and an engine update           both fields come from one cycle,
                                             before or after the update
broadcast write                              all four partitions take the request
                                             in the same cycle; the transfer ends
                                             when the last one has answered
table access while a memory test runs        served by the target as its own
                                             document states (the RLS engine
                                             answers a read with 0)
============================================ =====================================

Config master
-------------

The config master serves one transfer at a time. A top register answers in the
cycle of the access, the RLS engine's table port in 2 to 5 sample cycles, and a
partition in 2 to 16 sample cycles, as their documents state. Every target
answers every request, so the config master has no timeout. A broadcast write
pulses cfg_req of all four partitions in one cycle and waits for the four
cfg_ack pulses, in any order. cfg_write, cfg_addr and cfg_wdata stay valid from
the request until the next request.

=========================== ========================= ==================================
window                      target                    request
=========================== ========================= ==================================
0x0000 to 0x000F            top registers             one sample cycle
0x0400 to 0x07FF            seed table                tbl_sel = 0, tbl_addr = row
0x0800 to 0x0FFF            estimate trace            tbl_sel = 1, tbl_addr = entry x 2
                                                      + word
0x4000 to 0x5FFF            all partitions            cfg_addr = (byte offset) / 4
0x8000 to 0xFFFF            u_part0 to u_part3        cfg_addr = (byte offset) / 4
=========================== ========================= ==================================

Bridge
------

The bridge carries one transfer at a time between clk_fabric and clk_sample with
a four-phase handshake. The fabric half raises req with the word address, the
write flag and the write data in registers that do not change while req is 1.
The sample half sees req through a two-stage synchronizer, starts the config
master, and raises ack when the master has finished, with the read data in a
register that does not change while ack is 1. The fabric half sees ack through
a two-stage synchronizer, takes the read data, drops req, and takes no new
transfer until ack has fallen again.

The address, write flag and data words cross without synchronizers. They are
read only while the synchronized request or acknowledge is 1, which is at least
one receiving-clock cycle after they last changed. None of them has a reset:
each keeps its value until the next transfer loads it, so a reset that clears
req or ack on one side leaves the words that the other side may still take
unchanged. The constraints limit these
paths to one period of the receiving clock (6.666 ns into clk_sample, 10 ns into
clk_fabric).

Resets
------

Each reset pin is asserted asynchronously and released through a reset
synchronizer in its own domain. Each domain's synchronized reset also resets
the other domain's half of the bridge. It reaches that half through a plain
two-stage synchronizer on the half's own clock, so the half enters and leaves
that reset on the second or third rising edge of its own clock, and its
outputs to the unreset logic beside it change only after an edge of that
clock. The slave sees the state of the
sample reset through a two-stage synchronizer on clk_fabric, and starts a
transfer only while that status shows the sample domain out of reset.

=============== ==================================== ============= ===============
reset           clears                               minimum low   leaves reset
=============== ==================================== ============= ===============
rst_fabric_n    AHB slave, both halves of the bridge 20 ns, two    2nd rising edge
                                                     clk_fabric    of clk_fabric
                                                     cycles        (3rd at worst)
rst_sample_n    partitions, I/O registers, RLS       20 ns, two    8 clk_fabric
                engine, config master, top           clk_fabric    cycles at worst,
                registers, MBIST controllers, both   cycles        for transfers
                halves of the bridge
trst_n          TAP                                  40 ns, one    as given in
                                                     tck cycle     Test access and
                                                                   memory BIST
=============== ==================================== ============= ===============

Every register that a reset reaches is cleared asynchronously, so the length
covers only the reset trees. The minimum for rst_sample_n is set by clk_fabric
because the sample reset also clears the fabric half of the bridge. The
internal reset lasts longer than the pin in every case, because each
synchronizer holds its output low for two more edges of its clock.

rst_fabric_n alone
~~~~~~~~~~~~~~~~~~

rst_fabric_n is the reset of the AHB-Lite bus (HRESETn), so the master is reset
with the slave. During the reset ahb_hreadyout is 1 and ahb_hresp is 0, and a
transfer in its data phase is abandoned without a response. The sample domain
keeps running. If the config master has already started the transfer, it
completes it, so a cut write may or may not have taken effect. The sample half
of the bridge clears its request synchronizer and its acknowledge on one
clk_sample edge, so the config master sees no new start from a cut handshake.
The bridge starts the next transfer only after that access has finished, so a
read after the reset always returns the outcome.

The slave takes transfers from the second rising edge of clk_fabric after
rst_fabric_n rises, or the third if the release meets the synchronizer's
metastability window. The master must keep ahb_htrans at IDLE until then. A
transfer taken in the first two cycles after the slave leaves reset gets wait
states until the sample-reset status has been sampled, and is then served
normally.

rst_sample_n alone
~~~~~~~~~~~~~~~~~~

The sample reset clears the sample domain and sets tables_invalid. The SRAMs
keep their contents, but a table write that the reset cuts can leave a row
corrupted, so software reloads the tables and then clears tables_invalid
before it sets rls_enable.

The AHB slave stays out of reset. The fabric half of the bridge enters reset
on the second or third rising edge of clk_fabric after the top's sample reset
asserts, and the slave's status shows the reset two cycles later. A transfer in
flight then ends with ERROR, and a write may or may not have taken effect,
unless the bridge finishes it before its fabric half enters reset (its
acknowledge already on the way through the fabric half's synchronizer when
the reset asserts): it then ends OKAY, a read with the word that was read and
a write having taken effect.
Every transfer taken while the sample domain is in reset ends with ERROR and
has no effect. The slave sees the
release at most 8 clk_fabric cycles after rst_sample_n rises (3 sample cycles
through the sample synchronizer, 3 fabric cycles into the fabric half, 2 more
for the status). A transfer whose address phase starts earlier may end with
ERROR, without effect. A transfer whose address phase begins at the eighth rising
edge of clk_fabric after rst_sample_n rises, or later, is served normally.

A partition synchronizes the top's sample reset again and leaves reset two
sample cycles after the top. No config request can reach it earlier, because
the fabric half of the bridge raises no request until 2 clk_fabric cycles after
the top's sample reset is released.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both domains start from reset. A transfer that the slave takes before the
sample-reset status is known waits, and ends with ERROR, without effect, if the
sample domain is still in reset by then.

Memory BIST
-----------

A start from the TAP reaches the sample domain as a one-cycle pulse with a
five-bit select, and starts each of the five MBIST controllers whose select bit
is 1 in the same cycle. Each controller drives the bist\_ bus of its partition or
of the RLS engine. While a test starts or runs, tables_invalid is set and halt
is 1. The controllers' busy, done and fail flags are read in STATUS and, through
the TAP's own synchronizers, from the TAP.

Clocks, I/O registers and scan
------------------------------

A clock mux at the root of clk_sample and of clk_fabric selects tck while
test_mode is 1. The TAP runs on tck directly.

Every ADC input pin enters an input register (stage 1) and every mrg\_ output
leaves an output register (stage 14). The registers are grouped per partition,
so each group is placed in the south strip below its partition. The valid bits
are cleared by the sample reset, the data bits have no reset.

The partitions' scan ports are chained from scan_in through u_part0 to u_part3.
scan_out is 0 until the scan chains are stitched in the flow.
