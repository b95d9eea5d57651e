Run 020: a clean partition edge, the top's clocking and repair, and one make signoff
===================================================================================

This record covers the changes after runs/019 and the ``make signoff`` run
that judged them, at commit 4b44389 in a clean clone beside the project's
checkout.

Partition edge
--------------

The top's DRC markers of runs/019 (M2.b 4,142, M4.b 2, M5.b 14, M5.e 14 on
the partitions' north and south edges) came from the partition's first and
last rows, whose rails lay half outside its outline with their via stacks.
Its 16 NW.b markers, which the partition's own run reports as NW.b1 at
y = 919.43 um, came from the two history windows, which abutted with their
wells 10 nm apart. A check of the partition's GDS also showed its cells'
wells 0.24 um past the west and east edges. The floorplan now drops the
first and last rows at both levels, starts and ends every row one site in
from the side edges, and leaves one row between the history windows. The
partition's GDS then lies exactly within its outline:

=========================== ======================= =====================
partition GDS               before                  after
=========================== ======================= =====================
bounding box (um)           -0.24 .. 936.24 in x    0 .. 936.00 in x,
                                                    0 .. 1,402.38 in y
history windows             abutted, wells 0.01 um  one row (3.78 um) apart
utilization (floorplan)     62%                     62%
=========================== ======================= =====================

The partition's whole sign-off on this layout passed every check but
record (power 30.21 mW against 31.71 recorded in runs/signoff.csv).

The top's outline, density and clocking
---------------------------------------

With the new partition the top was synthesized again (its timing view had
changed), and at a placement density of 0.85 global route left seven gcell
edges short by two or three tracks under the trace SRAM (GRT-0116); at 0.82
it routed with none. A lower density under the trace SRAM alone (a
placement blockage at 70%) broke the placement and was dropped.

The partition's clock tree came 0.19 ns shorter (CTS-0901, 891 to 1,428 ps
against 1,082 to 1,620 ps), so the twelve buffers ahead of the i/o
registers' clock left them late. The tck balancing, which asked the late
group to come earlier, stopped at +0.34 ns, since that group's trunk allows
no earlier arrival; hold repair then put delay cells on every ADC input, and
the top's hold buffers reached 2.85% of its cell area. The balancing now
delays every other group to the latest one, and ten buffers serve the i/o
chain:

==================================== ======== ========= ====== =============
variant (0.82)                       ECO      sign-off  hold   i/o group in
                                     setup    setup     area   tck, round 3
==================================== ======== ========= ====== =============
12 buffers, old balancing            +0.121   .         2.85%  +0.287
10 buffers, new balancing            +0.084   -0.546    1.72%  +0.034
10 buffers, taps to the north edge   +0.007   .         1.76%  .
as above, repair priced for slack    +0.156   +0.111    2.45%  +0.106
11 buffers, repair priced for slack  +0.139   .         3.01%  .
==================================== ======== ========= ====== =============

Sign-off setup comes from ``signoff run --only slack`` on each layout. The
sign-off miss of the second row was one RLS path (u_rls.tag_q[14] to
u_rls.load[6]); the ECO's log had said that the crowded wires left each
repair round little to gain (RCX-0936), and that area was cheap at that
slack (RSZ-9933). The top now prices area low and repairs at high effort.
The hold buffers of the chosen layout, 2.45%, are over the limit of 2%:
153 delay chains hold the min-0 budgets of mrg_data, mrg_valid and
ahb_hrdata behind their output buffers. At the fast corner the ten chain
buffers delay the i/o registers' clock by 0.405 ns (0.344 to 0.749 ns,
early), of which the 5% derate takes 0.021 ns; the ADC inputs meet hold
into the i/o registers with 0.41 ns, and the merged outputs meet theirs
with 0.40 ns after the delay chains.

Supply taps
-----------

The hand-off's abstract check found that each VSS tap stood under the VDD
bus, which runs north of the VSS bus along the whole die, so the chip's
TopMetal2 could reach none of them. Each tap now runs from its bus to the
north edge, and the VSS taps stand between the VDD taps and cross the VDD
bus through gaps of their own. The abstract check passes with every tap
reached from the north edge.

Flat timing
-----------

Flat timing read the two levels' SPEF with read_spef -path, which keeps
each net's wire on its own level only: 1,234 drivers were partly annotated,
so each partition's output buffers looked nearly unloaded and their data
early. That was the -0.05 ns of u_part1's mrg_data into the i/o registers
in runs/018. scripts/stitch_spef.py now joins the SPEF across the partition
pins (1,308 nets), and flat timing fails on any partly annotated driver. On
the layout of 297ba45 the corrected flat hold of that path is +0.129 ns,
against +0.140 ns from the partition's views. On this run's layout flat
timing gives:

============== ====== ========= =========
mode           corner setup_ns  hold_ns
============== ====== ========= =========
func           slow   +0.01     +0.07
func           fast   +1.82     +0.04
scan_shift     slow   +3.07     -0.14
scan_shift     fast   +3.00     -0.12
scan_capture   slow   +3.07     -0.14
scan_capture   fast   +3.00     -0.12
mbist          slow   +0.01     +0.07
mbist          fast   +1.82     +0.04
============== ====== ========= =========

The ten misses run from adc_* and ahb_hwdata to the i/o registers and the
bridge, under the project's own tck budgets; the top's sign-off timing
meets them. The difference was not traced further and stays in
signoff/pending.

Summed static drop
------------------

scripts/drop_sum.py adds each rail's worst drop of the two sign-off reports
and holds the sum to 1.6% (2% at 1.25 times the peak). It failed as it
should on a report whose top VDD drop was set to 1.7% (sum 1.738%), on a
garbled item, on a report without the ir check and on a missing file.

make signoff
------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 4b44389
placed beside the project's checkout, so the lock check compared the
locked limits at both levels. It started at 15:47 and built the partition
(97 s), then ran the partition's sign-off (4,165 s at 6 cores) beside the
top's flow (410 s) and the own checks. The top's sign-off started at 16:58,
once the partition's run had judged its GDS and views, and took 4,877 s. The whole run took 9,140 s (2 h 32 min).

=================== ==========================================================
step                outcome
=================== ==========================================================
dgm_part sign-off   SIGNOFF PASS, 29 checks, lock compared: setup +0.800 ns,
                    hold +0.059 ns, drop 0.032% VDD and 0.038% VSS, DRC and
                    LVS clean, 30.2 mW
dgm_top sign-off    SIGNOFF FAIL, 27 checks pass, lock compared: setup
                    +0.111 ns, hold +0.040 ns, drop 0.337% VDD and 0.512%
                    VSS, LVS and levels pass, 188.7 mW with each partition
                    at its own run's 30.21 mW; drc, clocks and electrical
                    fail
drop sum            PASS: VDD 0.032% + 0.337% = 0.369%, VSS 0.038% +
                    0.512% = 0.550% (at most 1.6%; 0.461% and 0.688% at 1.25
                    times the peak)
hold-buffer area    FAIL: dgm_top 2.451% (limit 2%), dgm_part 0.773%
scan shift          PASS, 16 of 16 chains at both levels
memory BIST         PASS, March C- from the TAP, 18 SRAMs
four-state check    PASS
flat timing         FAIL: scan-mode hold -0.14 ns (table above)
hand-off            PASS at both levels: GDS, abstract with taps reached from
                    the north edge, Liberty by corner, supply netlist, chains,
                    simulations, manifest
=================== ==========================================================

The top's misses, and what followed
-----------------------------------

- drc: four NW.b1 markers, at the south corners of the trace and seed
  tables, where cells beside the tables' halos came within 1.8 um of their
  wells, which reach 0.225 um below the macros' edges. The M2.b, M4.b,
  M5.b, M5.e and NW.b markers of runs/019 (4,188) are gone. The top's pin
  keep-out now spans the halos (commit after 4b44389); the kit's well rules
  on that layout give no marker. That layout was not signed off: its
  slack check gives setup -0.376 ns on u_part1's cfg_rdata into the
  configuration master, and its hold buffers are 3.52%.
- clocks: port skew of clk_sample at the slow corner, 0.697 ns against
  0.5 ns: the 344 i/o registers stand 0.70 ns ahead of the mean with ten
  buffers in their clock chain. The chain's length is bound on one side by
  this port skew and on the other by the hold buffers that the i/o
  registers' late clock costs in the scan modes; no count tried met both.
- electrical: one pin over its capacitance limit at the slow corner,
  rebuffer26077/Y at 305.6 fF against 300 fF. Sign-off reads 1.12 times
  the extracted capacitance, and the ECO stage, which added this buffer,
  checks limits without the 20% margin of the other stages.

The top's power is 188.7 mW where runs/019 gave 75.3 mW: the partition's
report now holds its own power, which the top's run counts for each
instance (4 x 30.21 mW), where before the partitions counted only as their
Liberty views state.
