Run 014: netlist checks on the placed design
============================================

The project's own netlist checks ran on the placed netlists of both levels
(4_place of dgm_part and of dgm_top, written from the build of commit
826b460), since the top has no final netlist yet. Each check had been seen
to fail on a bad input before (doc/verification.rst).

================================== ======== ============================================
check                              result   figures
================================== ======== ============================================
scan shift, whole hierarchy        PASS     16 of 16 chains shift, 1371 to 1372 cycles
memory BIST from the TAP           PASS     done 11111, fail 00000 on all 18 SRAMs
four-state reset check             PASS     0 unknown control outputs, RTL and netlist
================================== ======== ============================================

::

  scan shift dgm_top: PASS (16 of 16 chains shift, ...)
  status after the test: busy 0 done 11111 fail 00000
  memory BIST: PASS (18 SRAMs, ...)
  four-state: PASS (rtl passes, netlist passes, ...)

An earlier run of the scan check on the first placed top failed on chain 5:
the stitcher had moved the scan_out[5] port to its chain but left the old
constant net with the port's name, so a netlist written from the layout
joined the two. Run 006 renamed that net, and all chains now shift.

Not run: these checks on a final (routed) top netlist, which does not exist
yet, and flat timing across the levels, which needs the top's parasitics.
