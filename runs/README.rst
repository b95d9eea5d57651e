Runs
====

One row per run that decided something, with its record in this folder.
Slack is at the slow corner for setup and the worse of the slow and fast
corners for hold, in ns; a dot means the stage did not give the figure.
Area is the cell area without fill. runs/signoff.csv holds the figures of the
last recorded sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - commit
   * - 001 first synthesis
     - both
     - synthesis
     - -0.47 / -1.50 (ideal clocks)
     - .
     - .
     - .
     - .
     - 751,838 (dgm_part)
     - 282d222
   * - 002 partition grid
     - dgm_part
     - placement
     - +0.57
     - 0
     - .
     - .
     - .
     - .
     - 706bc39
   * - 003 partition route
     - dgm_part
     - GDS
     - +0.942
     - 0
     - +0.073
     - 0
     - 0
     - 495,498
     - 706bc39
   * - 004 top placement timing
     - dgm_top
     - placement
     - -2.34
     - -1245
     - .
     - .
     - .
     - .
     - 56b83ff
   * - 005 top grid drop
     - dgm_top
     - placement
     - .
     - .
     - .
     - .
     - .
     - .
     - 56b83ff
   * - 006 top scan stitch
     - dgm_top
     - placement
     - .
     - .
     - .
     - .
     - .
     - .
     - 56b83ff
   * - 007 top grid trunks
     - dgm_top
     - placement
     - -0.34
     - .
     - .
     - .
     - .
     - .
     - 6872fd9
   * - 008 top reset trunk
     - dgm_top
     - placement
     - -0.34
     - .
     - .
     - .
     - .
     - .
     - 6872fd9
   * - 009 top clock tree
     - dgm_top
     - clock tree (failed)
     - -5.70
     - .
     - -2.39
     - .
     - .
     - .
     - 706bc39
   * - 010 partition sign-off
     - dgm_part
     - sign-off, PASS
     - +0.902
     - 0
     - +0.068
     - 0
     - 0
     - 495,498
     - 706bc39
   * - 011 equivalence
     - both
     - final / placement
     - .
     - .
     - .
     - .
     - .
     - .
     - 338f828
   * - 012 top room and sample trunk
     - dgm_top
     - global route (overflow)
     - 0.00 placed, -0.43 after the tree
     - -0.62 after the tree
     - +0.102
     - 9% of the die
     - .
     - .
     - 6985ea7
   * - 013 top global route
     - dgm_top
     - global route (overflow)
     - -0.58 after the tree
     - .
     - +0.10
     - 29 gcell edges short
     - .
     - .
     - 826b460
   * - 014 netlist checks
     - both
     - placement
     - .
     - .
     - .
     - .
     - .
     - .
     - 826b460
   * - 015 top routing room
     - dgm_top
     - global route
     - -0.674 on global routes (tap_tdo budgets)
     - .
     - +0.101
     - none short
     - .
     - .
     - 7898a63
   * - 016 scan clocking
     - dgm_top
     - clock tree
     - +0.160 after the tree
     - 0
     - +0.083 (scan modes, fast)
     - .
     - .
     - 745,671
     - faf3023
   * - 017 top detailed route
     - dgm_top
     - ECO stage, final, GDS
     - +0.212
     - 0
     - +0.076
     - none short
     - 0
     - 747,424
     - 2c7956c
   * - 018 top sign-off misses
     - both
     - sign-off (stopped), flat timing
     - -0.295 at sign-off, then mended
     - .
     - -0.09 flat (scan_shift)
     - .
     - .
     - .
     - 8fcda29
   * - 019 top whole sign-off
     - dgm_top
     - sign-off, FAIL (drc, lvs, levels)
     - +0.054
     - 0
     - +0.092
     - none short
     - 4,188 DRC markers
     - 776,414
     - 8fcda29
   * - 020 closure, make signoff
     - both
     - make signoff: partition SIGNOFF PASS; top SIGNOFF FAIL (drc 4, clocks, electrical)
     - +0.800 (dgm_part), +0.111 (dgm_top)
     - 0
     - +0.059 (dgm_part), +0.040 (dgm_top)
     - none short at 0.82
     - 0 (dgm_part), 4 NW.b1 (dgm_top)
     - 491,750 (dgm_part), 745,689 (dgm_top)
     - 4b44389
   * - 021 clock plan, make signoff
     - both
     - make signoff: partition SIGNOFF PASS; top SIGNOFF OPEN (clocks: tck port skew at the TAP's TDO register); partition release SIGNOFF PASS
     - +0.800 (dgm_part), +0.046 (dgm_top)
     - 0
     - +0.059 (dgm_part), +0.020 (dgm_top)
     - none short at 0.82
     - 0 (both)
     - 491,750 (dgm_part), 757,210 (dgm_top)
     - 2268a0e
   * - 022 TDO clock, hold cells by cause, scan links, make signoff
     - both
     - make signoff: every level and own check passed; partition release SIGNOFF PASS; top release SIGNOFF PASS
     - +0.800 (dgm_part), +0.145 (dgm_top)
     - 0
     - +0.059 (dgm_part), +0.006 (dgm_top)
     - none short at 0.82
     - 0 (both)
     - 491,750 (dgm_part), 757,370 (dgm_top)
     - 5457aae
   * - 023 column outline trials
     - dgm_top
     - placement and global route (t1 to t6), detailed route stopped at 458 violations (t8)
     - +0.39 (t6), +0.30 (t8), placed; -0.70 to -8.48 (t1 to t5)
     - .
     - .
     - cut table 70.6 to 151.5% at most; global route short on 6 to 37% of the die, none in t6
     - .
     - .
     - 959cb6a
   * - 024 accurate views, flat timing, make signoff (release 1.1.1)
     - both
     - make signoff: every level and own check passed; partition release SIGNOFF PASS; top release SIGNOFF PASS
     - +0.800 (dgm_part), +0.059 (dgm_top)
     - 0
     - +0.059 (dgm_part), +0.007 (dgm_top)
     - none short
     - 0 (both)
     - 491,750 (dgm_part), 747,226 (dgm_top)
     - 5e2ded1
   * - 025 ECO repair past the scan links, make signoff (release 1.1.2); column t9
     - both
     - make signoff: every level and own check passed; partition release SIGNOFF PASS; top release SIGNOFF PASS. Column t9 (2.40:1): routed clean, sign-off preview setup +0.037, scan-mode hold -0.081
     - +0.800 (dgm_part), +0.165 (dgm_top); t9 +0.037
     - 0
     - +0.059 (dgm_part), +0.006 (dgm_top); t9 -0.081
     - none short; t9 none short
     - 0 (both)
     - 491,750 (dgm_part), 747,204 (dgm_top)
     - 05b02ef; t9 a07602f
   * - 026 column closure t13 to t15; row trials r1, r2; mutants and equivalence
     - dgm_top
     - t13 routed clean, sign-off preview setup -0.445, hold +0.016, drop 1.288%; t14 stopped at global route; t15 stopped at the route floor; r1, r2 previews setup -0.058, -0.080; make signoff at f04f56d (row, release 1.1.2's layout): every level and check passed
     - -0.445 (t13, sign-off preview)
     - .
     - +0.016 (t13)
     - t13 none short; t14 554 edges short
     - 0 (t13, router)
     - 756,039 (t13 with the hold margin)
     - 1062543, 9ddfc56 (t13); 870525d (r1); f04f56d (make signoff)
   * - 027 four RTL mends, both levels laid out again, make signoff
     - both
     - first layout: clk_sample port skew 0.551 at a sign-off preview; second (i/o alignment 0.15 late): make signoff at 9cc1208 failed the partition's antenna on one net; make signoff at 4b4ce0a (SRAM views with their pins' gate area): every level and own check passed
     - +0.887 (dgm_part), +0.264 (dgm_top)
     - 0
     - +0.079 (dgm_part), +0.027 (dgm_top)
     - none short
     - 0 (both)
     - 492,007 (dgm_part), 723,935 (dgm_top)
     - 2e65ff2 (alignment); 9cc1208 (antenna miss); 4b4ce0a (make signoff); 6573197 (make signoff, figures compared)
   * - 028 bridge read data without reset, top laid out again, make signoff
     - dgm_top (dgm_part as in 027)
     - sign-off preview of the first layout: slack, electrical, clocks and crossings passed; make signoff at 1925082 stopped at the partition's fast view (bus error of the layout tool); make signoff at b752fe1 (SRAM view copies renamed into place): every level and own check passed
     - +0.887 (dgm_part), +0.268 (dgm_top)
     - 0
     - +0.079 (dgm_part), +0.0006 (dgm_top)
     - none short
     - 0 (both)
     - 492,007 (dgm_part), 754,910 (dgm_top)
     - 1925082 (mend); b752fe1 (make signoff); a1c5dd1 (make signoff, figures compared)
   * - 029 the forgetting exponent's clamp under test, make signoff
     - testbench only (layouts as in 028)
     - covariance run with lambda_m outside 4 to 12 fails on three clamp faults in scratch copies and passes on the RTL; make signoff at d841a50, figures compared: every level and own check passed, same final DEFs as 028
     - +0.887 (dgm_part), +0.268 (dgm_top)
     - 0
     - +0.079 (dgm_part), +0.0006 (dgm_top)
     - none short
     - 0 (both)
     - 492,007 (dgm_part), 754,910 (dgm_top)
     - d841a50 (test; make signoff)
