Run 002: partition grid for the 0.6% drop share
===============================================

The partition's static drop at placement was over its share of 0.6%: VSS
read 0.67% and VDD 0.62% at the estimated peak workload (every net at 0.25
toggles a cycle, 61 mW at the slow corner), against TopMetal1 straps of 5 um
at a 50 um pitch.

Cause
-----

The worst instance was always one of the two channel clock gates, each
given 0.2 mW at one spot. The drop rose linearly with that power (0.21% at
0.02 mW, 0.62% at 0.2 mW, 6.1% at 2 mW), about 35 ohm from the gate to the
feed points. Most of it lies in the Metal1 rail between the gate and the
nearest strap of its net, and in the via stack at that strap. Where a gate
lands between two straps of its net decides the figure, so one placement
says little: the same grid gave 0.27% or 0.67% on VSS from two placements.

Fix
---

Each candidate grid was built on the same placed database with the strap
offset stepped through the pitch in eighths, which moves the gates through
every position between two straps. The worst of the eight is the figure.

=============== =============== ================== ===========================
TopMetal1       pitch           worst drop         Metal2/Metal4 columns under
width (um)      (um)            (%)                straps
=============== =============== ================== ===========================
5               50              0.65               20%
5               40              0.51               25%
8               40              0.48               40%
4               30              0.40               27%
3.5             35              0.47               20%
3               30              0.41               20%
=============== =============== ================== ===========================

The straps are now 3 um at a 30 um pitch. The worst case is 0.41%, and the
via stacks under the straps take the same share of the vertical routing
tracks as before. The Metal5 straps over the SRAMs are unchanged.

After the change the full flow's placement read 0.42% on VDD and 0.07% on
VSS::

  Worstcase IR drop: 4.54e-03 V
  Percentage drop  : 0.42 %

Side effect
-----------

The tighter pitch put via stacks of the edge rail under more of the north
control pins, and the router reported 14 shorts and 3 spacing faults where
pins sat on them (the old pitch already had 19 pins there, unrouted until
now). The floorplan now keeps the north pins clear of every strap column,
and detailed routing ends with no marker.

Unchecked
---------

These figures rest on the flow's activity estimate, not on a workload run,
and treat each clock gate as one 0.2 mW load. The sign-off's own drop
analysis, at its workload and typical corner, is in the sign-off run.
