Top: a 110 um spine, hub fences at 30%, ring_clk taps by column, port buffers
=============================================================================

The top rebuilt from its floorplan against the routed partition of run p11
(hand-off views of run p12), ``make global-route-top THREADS=7`` and then
``make route-top THREADS=10 DRT_END_ITER=3``, beside the sign-off run t28 and
the partition's run p14.

Changes (commit fda4ca0):

- ``flow/floorplan_top.tcl``: spine 80 um -> 110 um. Run t26's routed guides
  filled 74 to 86% of the M2 tracks and 70 to 82% of M4 and M6 over the 300 um
  around the hub (``scripts/guide_demand.py``), where 60% of its router faults
  lay. The die becomes 963.360 by 412.128 um (397,027.6 um2).
- ``flow/hub.tcl``: the hub's fences sized at 30% density (40% before), so
  that the taller spine keeps them about 90 um wide.
- ``flow/cts_top.tcl``: each top ring_clk register tapped from its nearest
  ring clock column (taps 0 to 3 with 81, 4, 2 and 2 registers), in place of
  one tap on the westmost column; every port buffered ahead of the tree
  (``buffer_ports``: 701 inputs, 633 outputs); repairs at the top keep
  buffers (``-skip_buffer_removal``, also in ``flow/grt_top.tcl``).
- ``flow/pdn_top.tcl``: M7 straps at 5.4 um and M8 straps at 12.5 um (10.8
  and 25 before).

Tree stage
----------

Skew 63.5 ps and the latest flop at 587.7 ps at SS (estimate), 56.3 ps and
418.1 ps at FF; setup +52.1 ps, hold +29.8 ps (SS) and +8.0 ps (FF) after
3,124 hold buffers (4,048 in run t25). Shift-mode hold went from -73.6 ps at
15 endpoints to +31.1 ps (SS) and +10.1 ps (FF). The database holds no copy of
a ring tap (no ``clone_*`` instance). ring_clk reaches the partition pins at
291 to 294 ps and the top's ring registers at 370 to 415 ps at SS.

Global route
------------

No overflow after one extra iteration::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             5038358       1997787           39.65%             0 /  0 /  0
   M3             6039274        681848           11.29%             0 /  0 /  0
   M4             4610356       1106222           23.99%             0 /  0 /  0
   M5             4454842        293260            6.58%             0 /  0 /  0
   M6             5757430        612567           10.64%             0 /  0 /  0
   M7             8471935         21118            0.25%             0 /  0 /  0

Setup -8.4 ps (5 endpoints) before repair, +53.7 ps after; hold +31.3 ps (SS)
and +10.0 ps (FF). ``scripts/guide_demand.py`` on the guides, peak share of
the east-west tracks in any 20 um of the spine: M2 66%, M4 72%, M6 43% (run
t26: 86%, 82%, 79%); the peak still lies at the hub, x 440 to 540 um. With the
estimated wires of this stage the ring reset stages meet hold by 115.8 ps at
FF (run t28, routed: -321.1 ps), and 344 partition ring pins stand over the
250 ps slew limit (328 ps at most): the partitions' ring outputs are driven
from inside the partition, which the top's repair cannot reach.

A trial with a quarter of M2 and M4 held back over the hub (run t30, on a
branch) had overflow left after 16 extra iterations and was stopped.

Detailed route
--------------

The router's own count of faults through its first pass, this run against
run t26 (80 um spine, same thread-independent counts):

========== ============ ============
Progress   run t26      run t29
========== ============ ============
20%        46,147       25,966
40%        84,521       46,997
60%        106,242      64,336
80%        124,310      78,250
100%       144,290      90,738
========== ============ ============

The first pass took 80 minutes on 10 threads beside the partition's router,
the second 98 minutes: 51,336 faults by the router's count, 35,011 in its
report (run t26's report after one pass: 54,657). The first pass left 37%
fewer faults than at the 80 um spine. The run was stopped in the
third pass at the end of the session, so no routed database was written.

Where the second pass's 35,011 faults lie: 44% at the hub (x 400 to 560 um);
36% along the spine's north edge (y 240 to 260 um), where the north row's
spine-edge pins stand, and 16% along the south edge (y 140 to 160 um). By
layer M2 12,408, M4 11,141 and M3 6,862; by kind end-of-line keep-out and
shorts lead. The hub and the north row's pin edge are the next places to give
the router room.
