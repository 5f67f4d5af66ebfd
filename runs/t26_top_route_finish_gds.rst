Top: global route, one detailed router pass, extraction and GDS
===============================================================

The top of run t25 (tree and shift-mode hold repair on the routed partition's
hand-off views of run p12) was taken through ``make global-route-top``,
``make route-top`` and ``make gds-top``, pinned to the first 10 and then 14
cores. The detailed route was bounded by ``DRT_END_ITER`` so that the session
could reach sign-off with the router's faults left in.

Global route
------------

40.5 minutes, no overflow, the spine's M2 again the fullest layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3926138       1857222           47.30%             0 /  0 /  0
   M3             4679481        538265           11.50%             0 /  0 /  0
   M4             3576974       1067067           29.83%             0 /  0 /  0
   M5             3447827        269324            7.81%             0 /  0 /  0
   M6             5059891        776106           15.34%             0 /  0 /  0
   M7             8946475         21682            0.24%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:40:31

The repair with routed wires inserted 195 buffers on 316 nets over the slew
limit and left setup at +103.3 ps (SS) and hold at +8.6 ps (FF); the
partition clock pins came at 341.6 ps with global route's wires against
327.7 ps in the tree stage's estimate.

Detailed route
--------------

Three starts; the first two were stopped to free cores and time, and their
counts at each tenth of the first pass were the same with 10 and 14 threads::

   Completing 10% with 8655 violations.
   Completing 20% with 46147 violations.
   Completing 30% with 54987 violations.

The third (``DRT_END_ITER=0``, 14 threads) finished its first pass in 65
minutes at a peak of 20.7 GB::

   [INFO DRT-0199]   Number of violations = 149261.
   Error: detail_route_top.tcl, 94 detailed route left 54657 violations, see build/spm_top/reports/route_top_drc.rpt

The stage wrote ``7_2_route.odb`` and failed, as it must. ``scripts/drc_map.py``
on the report: 96% of the markers lie between y = 150 and 230 um, the spine
between the rows of partitions, led by M2 (5,556 shorts, 4,639 end-of-line
keep-out, 4,367 end-of-line spacing) and M3/M4 (3,102 and 3,699 metal, 2,592
M4 shorts, 2,536 V3 cut spacing). The spine's M2 carries nearly half of its
tracks in global route, and one pass leaves it unresolved.

Finish and GDS
--------------

``make gds-top`` ran the finish stage (extraction on the faulty wires) and
merged the routed partition's layout of run p11 into the top's stream::

   slow setup_wns_ps -120.1 setup_tns_ps -676.2 setup_failing 34 hold_wns_ps -221.7 hold_tns_ps -815.1 hold_failing 7
   slow clock_min_ps 387.7 clock_mean_ps 601.7 clock_max_ps 620.0 clock_spread_ps 232.3 flops 4646
   fast setup_wns_ps 301.9 setup_tns_ps 0.0 setup_failing 0 hold_wns_ps -321.0 hold_tns_ps -2545.5 hold_failing 134
   spm_partition: 197 cells copied or mapped, 196 child cells, 513243 instances

The extracted trunk reaches the partition clock pins at 387.7 ps at SS, 46 ps
later than global route's estimate and 60 ps later than the tree stage's, on
wires that still hold the router's faults. The worst setup paths are the
partitions' ``walk_done`` outputs into the top's flops (-120.1 ps) and the
hub's return data (-49.8 ps); hold at FF misses at 134 endpoints by up to
321 ps. These figures are of a route with 54,657 faults and are not a
measure of the design's timing; the sign-off run of the same database is run
t27.
