Run 018: first sign-off runs of the routed top
==============================================

The partition was signed off again on the flow of runs 015 to 017, whose
partition stages are unchanged but for the abstract: SIGNOFF PASS, 29
checks, with the figures of run 010 (setup +0.902 ns, hold +0.068 ns,
31.7 mW), so the record check passed. The top's first whole runs on its
routed layout were stopped once the misses below were known, and each miss
went back into the flow.

Misses and fixes
----------------

========================================= ============================================ ==============================================
miss                                      cause                                        fix
========================================= ============================================ ==============================================
structure: 9 unread inputs                an AHB-Lite slave with single-word transfers [[allow]] with the reason, naming each
(ahb_hburst, ahb_hprot, ahb_hmastlock,    and no protection reads none of them, and
ahb_htrans[0])                            htrans[1] alone tells a transfer from IDLE
                                          and BUSY
slack: setup -0.295 ns at slow in func    the long wires from u_part0's cfg_rdata to   flow/eco.tcl keeps eco_setup_margin in hand
and mbist, u_part0/cfg_rdata[5] to        the config master (250 to 340 fF on inv_1    on extracted wires; with 0.35 ns the run gave
u_cfg_master.rdata[5], 5 endpoints        and inv_2 repair cells); sign-off takes the  -0.075 ns on one endpoint (gen_part_mbist[0]
                                          slow corner with the extraction's            fail to u_cfg_master.rdata[16]), so the top
                                          capacitance times 1.12, the flow its         now keeps 0.5 ns at the ECO stage and 0.2 ns
                                          nominal value, and the flow read +0.21 ns    in its clock-tree and route repairs
electrical: scan_out[12] meets logic      the chain's last register drives the port    flow/scan_stitch.tcl: at the top each
with no port buffer                       and functional logic; stitching connected    scan_out port gets a buffer of its own
                                          the port after the ports were buffered
========================================= ============================================ ==============================================

The rest of the first run passed before it was stopped: lock, design, size,
placement, grid, antenna, crossings (16 items), corners, parasitics and
equivalence of the final netlist.

Flat timing
-----------

The project's flat timing read every mode in one session, with the SDCs
read before any corner was defined. The SDC's port budgets count from the
mean clock arrival, which its helper measures while the SDC is read, so
they fell back to an ideal clock and the merged outputs read -2.05 ns. The
script now times each mode at each corner in a session of its own, four at
a time, with the corner's libraries and parasitics read and each clock
propagated as the SDC creates it. Timed so on the routed top, before the
larger ECO margin:

============== ====== ========= =========
mode           corner setup_ns  hold_ns
============== ====== ========= =========
func           slow   +0.08     +0.11
func           fast   +1.87     +0.05
scan_shift     slow   +1.43     -0.04
scan_shift     fast   +2.33     -0.09
scan_capture   slow   +1.77     +0.01
scan_capture   fast   +2.45     -0.05
mbist          slow   +0.10     +0.11
mbist          fast   +1.86     +0.05
============== ====== ========= =========

The hold misses are in the scan modes only: from scan_in[11], scan_in[10]
and scan_in[0] to the first register of their chains (-0.09 ns), from the
AHB write data to the bridge (-0.03 ns), and in scan capture from u_part1's
mrg_data registers to the I/O registers (-0.05 ns). Each crosses from the
top's tck tree to a register whose clock the flat view sees later than the
top's own timing, which takes the partition's Liberty view; the flow's hold
repair does not see them.
