Run 019: the top's first whole sign-off
=======================================

A whole ``signoff run signoff/dgm_top.toml --record`` on the routed top of
the flow at commit 8fcda29 (the layout of runs 017 and 018 with the setup
margins and the scan_out buffers) gave SIGNOFF FAIL: 25 checks passed, and
equiv, rtl, drc, lvs and levels failed. It ran 86 minutes beside other
jobs. Its figures went into runs/signoff.csv.

=================== ==========================================================
figure              value
=================== ==========================================================
setup slack, slow   +0.054 ns, every mode (90 of 90 slack items)
hold slack          +0.092 ns
power               75.3 mW, workload with all channels in overlap and the
                    RLS engine updating every slot
static drop         passed against the top's 1.0% (ir, 2 of 2 items)
cells               42,577 synthesized at the top, 776,414 um2 placed
die                 6.986 mm2
=================== ==========================================================

Also passed: lock, design, size, placement, structure, grid, antenna,
crossings, macros, parasitics, electrical, corners, clocks, constrained,
sdc, exceptions, bench, coverage, mutants, gatesim, power, ir and goals.

Misses
------

- equiv and rtl: the 16 scan_in pins of u_part0, which the RTL takes
  straight from the scan_in ports and the stitching moves behind the top's
  first chain segments, differed as macro inputs. The configuration now
  holds them at 0 with the ports in functional comparison; run alone on the
  same layout, equiv passed 6 of 6 and rtl 7 of 7 (390 of 16,376 compare
  points rest on 20,000 random cycles).
- drc: M2.b 4,142 markers, M4.b 2, M5.b 14 and M5.e 14 along the
  partitions' north and south edges (y = 1,470.63 and 67.72 um), and NW.b 16
  at their east edges. The partition's abstract stops its Metal2 to Metal5
  obstructions at its outline (runs/017) so that its north pins can be
  reached, but its edge rails' via stacks reach 0.63 um past the outline,
  and the top's wires now come closer than 0.21 um. The cure lies in the
  partition, whose rows along its north and south edges should go as the
  top's did, so that nothing reaches past its outline; it needs the
  partition's sign-off again and was not made.
- lvs and levels: the partition's GDS was streamed again after its own
  sign-off run, so the top's run found no run that had judged the GDS it
  read. A run of the partition followed by the top's on the same build
  would settle both; it was not made.

make signoff
------------

``make signoff`` from a clean clone of 8fcda29 passed the partition's
flow and whole sign-off (SIGNOFF PASS, 28 checks, lock not applicable
outside the project's own checkout) and was stopped during the top's flow,
before the top's sign-off, once the equivalence miss above was known. It
was not run again.
