Top: the spine's west end, and a trial of the router's first pass
==================================================================

Run t34's router left 1,575 of its 2,611 faults at x below 100 um and 312 at
x above 900 um. The top was placed again on this machine (planning views of
run p22's placed partition, 6 threads) and the spine's ends were measured in
bins of 10 um and 5 um (cell area over bin area, spine rows only).

Cause
-----

Each port stage's fence was sized at 40% over its half of the spine, 6.5 um
wide, and its cells gathered at 60% (the placer's density target) in the 27
um where the port's 281 pins enter on every second M4 track, about 100 pins
in every 10 um of the edge. The east end has the same two fences and no other
unit. At the west end the top's ring node, which had no fence, stood beside
them: about 300 of its 477 cells at x below 20 um and y 210 to 230 um, against
the DMA port stage's fence.

=============================== =========== ===========
Unit at x below 20 um (cells)   y 170-200   y 200-230
=============================== =========== ===========
``u_port_vec``                  543         147
``u_port_dma``                  0           544
``u_ring_node``                 14          237
=============================== =========== ===========

Fix
---

``flow/floorplan_top.tcl`` puts the engine pins on every third M4 track
(0.144 um), so that each port's pins span 40 um of its 53 um half of the
spine and an edge's 562 pins 81 um of the spine's 106. ``flow/hub.tcl`` sizes
the port stage fences at 30%, as the hubs' are (8.7 um wide), and fences the
ring node in the spine's northern half 10 um east of the west port stages,
at 30% (x = 20.9 to 25.9 um). The ring node works on the 200 MHz ring clock.

================================== ============== ==============
Placed top, spine's ends           run t34's plan this run
================================== ============== ==============
5 um bins over 50% cell density    20             9
densest bin, west / east           0.63 / 0.73    0.67 / 0.62
setup at global route, before tree -20.5 ps       -52.2 ps
================================== ============== ==============

The placed top's setup at global route before the tree moved from -20.5 to
-52.2 ps, on a return merge path from ``u_return_merge_vec_east`` to
``u_hub_vec`` that has nothing to do with the spine's ends. The tree and
global route repair it (below).

Trial of the first pass
-----------------------

The tree and global route of the top need the routed partition's hand-off
views, which this run did not have. For a trial, views were written from run
p22's tree database with placement estimates (``flow/views.tcl`` with the
tree database in place of the final one and no SPEF). The abstract has the same
pins and the same M1 to M5 obstructions as the hand-off views. The latencies
differ from the routed partition's (flop arrival 204 to 277 ps behind the pin
at SS). The stages then ran as make runs them, in a build folder of their own,
6 threads pinned to cores 8 to 13. This database is a trial and not a product
of the committed flow.

========================================== ================ ================
Figure                                     run t33          trial
========================================== ================ ================
setup at SS, global route                  +13.2 ps         -1.2 ps
hold at SS / FF, global route              +30.1 / +7.2 ps  +28.7 / +9.1 ps
latest flop at SS (estimate)               571.7 ps         609.8 ps
router, first pass (report)                24,440           22,768
first pass time                            103 min, 5 thr.  79 min, 6 thr.
========================================== ================ ================

The first pass's faults by place, from the fault report::

   22768 faults: hub (x 400 to 600 um) 9,452, west (x < 100 um) 1,890, east (x > 900 um) 1,480, in the spine (y 150 to 250 um) 18,985, naming a supply net 2,919

The two ends are now alike (t34 had five times as many at the west end after
three passes). The ring node's fence took the ring out of the west end, and
11 of the 1,052 faults at x below 12 um name a ring net. The rest name the
port stages (``u_port_dma`` 138, ``u_port_vec`` 97) and the supplies.

At the east end 702 of 1,376 faults at x above 951 um are ring nets
(``ring_status``, ``ring_hop`` and ``ring_register``) at x = 958 um, y 100 to
140 um, on M5 to M7 and V5. The ring runs from partition 3's ``ring_out_*``
pins on its east edge to partition 4's ``ring_in_*`` on its west edge, the
length of the die, and its 36 pins at a 0.192 um pitch must rise in the 3.3 um
between partition 3 and the core edge. The same holds for partition 7's ring
outputs to the top's ``ring_out_*`` pins on the west edge. This is the next
cause at the ends.

Not run: further passes, and the tree on the final partition views.

Rows moved apart from the ends (run t36)
----------------------------------------

``flow/floorplan_top.tcl`` now places the rows 7.2 um apart and 10.8 um in
from the die's east and west edges, in the same outline, so that 8.6 um of
core lie beside each end partition instead of 3.3 um. The channels had held
about 25 faults each in the trial's first pass. Placed again (planning views
of run p22) in a build folder of its own, the top passes the floorplan check
(channels 7.2 um, no cell within 2.0 um of a partition) and its global route
ends without overflow::

   u_partition_0 R0 at (10.896, 5.424)
   u_partition_3 R0 at (722.544, 5.424)
   worst_slack_ps -69.1
   overflow 0

The worst path before the tree is again a return merge index flop to
``u_hub_mat1``'s response register (-52.2 ps in the first placement of this
run). The trial's tree, global route and first router pass then ran on the
same stand-in views (6 threads, 74 minutes for the pass, peak 17.2 GB)::

   21043 faults: hub 9,395, west (x < 100 um) 1,837, east (x > 900 um) 689, in the spine 18,265, naming a supply net 2,829

==================================== ============ ============
Figure                               rows as t35  rows apart
==================================== ============ ============
setup / hold at FF, global route     -1.2 / +9.1  +0.6 / +6.8
first pass faults (report)           22,768       21,043
first pass faults (router's count)   17,583       15,835
east end, x above 900 um             1,480        689
east end, ring nets                  702          12
west end, x below 100 um             1,890        1,837
==================================== ============ ============

The ring's hops no longer fault at the east end. The faults left at the ends
name the port stages and the supplies, 954 of them at x below 12 um, and the
hub's 9,395 are the largest group.
