Partition: first repair round on run p24's route
================================================

Run p24's route (1 fault, ``7_2_route.odb``) went through the repair stage
in func mode, 8 threads on cores 0 to 7. Two changes came with it (commit
efca85b). The stage adds V1 and V2 keep-outs 0.1 um either side of each
memory's pin edge, since p24's last fault was a V2 on the first M3 track 29
nm outside sub-bank 2's low data macro, whose M2 landing came 15 nm from the
macro's obstruction (24 strips, one V1 and one V2 a memory). The incremental
route takes out every wire only when more than 200 nets changed.

Repair
------

On the extracted route, setup at SS read -78.7 ps at 120 endpoints and hold
at FF +1.7 ps. ``repair_design`` put 168 buffers on 148 slew misses, and
``repair_timing`` brought its own estimate to -17.4 ps at 15 endpoints, with
30 hold buffers: 198 cells added, 30 resized and 461 nets to route again,
more than 200, so all 32,743 signal nets were routed again on their kept
global routes::

   route repair: 198 cells added, 30 resized, 461 nets to route again
   incremental route: 461 nets changed, more than 200: wires of all 32743 routed signal nets taken out, every net routed again

The route counted 19,353, 5,275, 4,555, 728, 158, 41, 14, 10, 9, 9, 8 and
8 in its first twelve passes, 5 from the thirteenth to the twenty-ninth and
3 from the thirtieth to its last, in 3 h 14 min (peak 17.5 GB). The stage
wrote ``7_3_repair.odb`` as clean (``router_violations 0``), because the
report never reached its file: ``tee`` calls its command with the words as
given, so the braced ``detailed_route -output_drc $report`` in it wrote a
file named ``$report`` in the working folder, and the stage read the missing
report as no fault. That file holds the 3 faults, all at sub-bank 2's low
data macro pin edge (x = 131.740 um)::

   violation type: Cut Short
     srcs: obstruction: ... net:g_sub_bank\[2\].u_sub_bank/net5734
     bbox = (131.8320, 57.9600) - (131.8400, 57.9780) on Layer V2
   violation type: Cut Short
     srcs: obstruction: ... net:g_sub_bank\[2\].u_sub_bank/net5736
     bbox = (131.7960, 57.8160) - (131.8140, 57.8340) on Layer V2
   violation type: Lef58CutSpacingTable
     srcs: obstruction: ... net:g_sub_bank\[2\].u_sub_bank/net5739
     bbox = (131.8400, 63.9360) - (131.8560, 63.9600) on Layer V4

The router put two V2s inside the new V2 strip and a V4 on the edge of the
V4 strip, so the strips move the fault without clearing it: the same pin
edge has held the last faults of runs p19, p22, p24 and p25. The repair and
ECO routes have run the router through ``tee`` this way since run p19's
repair round (commit 2bf5630), and none of those recorded had ended before
this one. Commits
22c4db7 and 7e71990 hand ``tee`` a list, take the count from the router's
last pass and fail on a count without its report (seen failing in tclsh on
a log without a count, on a count without a report and on a report that
lists another count).

Timing after the round
----------------------

The shift round's extraction of ``7_3_repair.odb`` was timed in func mode on
a copy, one thread:

========================================= ============= =============
Figure (SS, func)                         p24 route     after repair
========================================= ============= =============
setup, worst                              -78.7 ps      -272.8 ps
setup, total                              -2,674 ps     -7,382 ps
read select to port return registers      -78.7 (8)     -272.8 (21)
port slot to data macro write data        -30.3 (9)     -126.9 (30)
state macro to its own write data         -55.5 (90)    -62.9 (64)
hold at FF                                +1.7 ps       +4.1 ps
========================================= ============= =============

The round made setup worse by 194 ps. Its worst path runs through a buffer
that ``repair_design`` put on a read data net::

   g_sub_bank[2].u_sub_bank/_1227_/Y (AO21x2)                  715.0
   wire14803/Y (BUFx2)                     59.4 fF    87.3     802.3
   place7348/Y (BUFx5)                               384.5    1186.8
   ...
   slack (VIOLATED)                                           -272.8

The stage's own figures rest on the extracted wires of the nets it left
alone, and every net it changed lost its parasitics (``EST-0027``) and was
timed as a bare pin load. The BUFx2 was judged against no wire, and its net
was then routed with 59.4 fF. Run p16 had shown the same gap (-3.1 ps in
the stage against -132.5 ps extracted), which is why the fix round only
resizes. The func round's buffering therefore has to be judged on global
route parasitics of the changed nets, or left to the global route stage.

The shift round put 2 hold buffers on shift paths, and its route of the 4
changed nets alone counted 75, 60, 60, 10, 9, 6, 6 and then 3 for 22 passes
in 45 minutes (8 threads), the func round's 3 faults. It was stopped there to
free the cores. A route of a few nets around the kept wires converges in
minutes, but it cannot clear faults that the base route left.

The database of the round is therefore not usable for sign-off: it holds 3
router faults and misses setup by 272.8 ps. The next base route takes the
changes of trial p25c (next record).
