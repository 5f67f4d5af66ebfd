======================
Fiddlehead-SPM results
======================

The figures here were measured on the two levels of Fiddlehead-SPM, the
partition ``spm_partition`` and the top ``spm_top``, and on the ECO revision
of the partition. The README's table *Targets and results* holds the best
figure against each target, and this document holds the figures run by run.
The run records in ``runs/`` give the tool's own lines, the cause of a miss
and the fix that followed, and ``runs/runs.csv`` holds the stage reached,
slack, overflow, router faults and area of each run.

Results by run
==============

Every row names the run that made its figures. They come from the runs
named, made between commit 0553d20 and commit 436ee69, which records run
p24, runs p26 and t40, made at commits 3e1ba12 to 173c2e2, runs p27 and t41, made at commits
bc57b90 to 093dd65, and runs t42 and t43, made at commits 72972fb to 1298917. Timing figures rest on the macros'
typical-only timing views with a 10% derate and are estimates. Those of
placement, the tree and global route also rest on wire estimates, and only the
rows that name extraction or flat timing on routed levels come from extracted
wires.

.. list-table::
   :header-rows: 1
   :widths: 24 18 46 12

   * - Target
     - Limit
     - Measured
     - Run
   * - Partition setup at SS, func, placed
     - WNS no worse than -47 ps (5% of 0.943 ns)
     - +1.4 ps worst slack, no failing endpoint
     - p09
   * - Partition setup and hold after the tree, global route
     - setup 0 at sign-off, hold 0
     - setup -16.2 ps (5 endpoints), hold +9.7 ps at FF
     - p10
   * - Partition, routed in four passes and extracted (3,561 router faults
       left)
     - setup 0, hold 0
     - setup -40.8 ps (230 endpoints), hold -19.8 ps at SS and -12.4 ps at FF
       (1 endpoint)
     - p11
   * - Partition with the band spread, global route after repair
     - setup 0, hold 0, no overflow
     - setup -63.1 ps (491 endpoints), hold +7.7 ps at SS and +1.9 ps at FF, no
       overflow after 28 rounds
     - p15
   * - Partition detailed route
     - no router fault
     - 1 fault after 51 passes (868 after the fourth; run p14: 3,532 after the
       fourth, 2,424 after the sixth)
     - p15
   * - Partition after the repair and fix rounds, routed and extracted
     - no router fault; setup 0, hold 0
     - 0 faults, sign-off's routing, drc and lvs pass; setup -78.0 ps (35
       endpoints), outputs -5.7 ps (17), hold -6.1 ps at FF (1); slew over 250
       ps at 65 pins
     - p16
   * - Partition placement with the pin fixes before the route (ties at their
       loads, inputs buffered at their pins, output registers beside their
       pins)
     - WNS no worse than -47 ps
     - +0.1 ps worst slack
     - p18
   * - Partition tree stage with ICGx5 macro clock gates and the write clocks
       delayed there
     - setup 0, hold 0
     - setup -20.9 ps (16 endpoints, output ports and one state macro input),
       hold +9.9 ps at FF; flop clock spread 39.2 ps
     - p18
   * - Partition global route after repair, same tree
     - setup 0, hold 0, no overflow
     - setup -141.3 ps (93 endpoints, the port queues' slot selects to the far
       sub-banks' data macros), hold +1.6 ps at FF, no overflow after 20 rounds
     - p19
   * - Partition detailed route of the same global route
     - no router fault
     - 2 faults after 51 passes in 89 minutes at 8 threads (19,319 after the
       first, 3 after the ninth), both M4 shorts against sub-bank 2's low data
       macro beside its pin edge
     - p19
   * - Partition detailed route with the via keep-outs from the global route
     - no router fault
     - 6 faults from the tenth pass to the nineteenth, when it was stopped
       (19,392 after the first), all at sub-bank 2's low data macro's pin edge,
       0.26 um from a VSS strap
     - p22
   * - Partition global route with the strap pieces beside the memories' pin
       edges cut away, after repair
     - setup 0, hold 0, no overflow
     - setup -69.1 ps (179 endpoints, led by sub-bank 1's read return behind a
       repair buffer), hold -3.4 ps at FF (17), no overflow after 19 rounds
     - p24
   * - Partition detailed route of the same global route
     - no router fault
     - 1 fault after 51 passes (18,851 after the first, 2 after the tenth), an
       M2 spacing to sub-bank 2's low data macro at its pin edge
     - p24
   * - Partition global route with the most critical nets first, after
       repair
     - setup 0, hold 0, no overflow
     - setup -43.7 ps (34 endpoints, led by port 2's slots into sub-bank 3's
       write data), hold +0.6 ps at FF, no overflow after 21 rounds
     - p26
   * - Partition detailed route of the same global route, extracted
     - no router fault, setup 0, hold 0
     - 0 faults after 35 passes (18,802 after the first), setup -81.3 ps (91
       endpoints), hold +3.4 ps at FF
     - p26
   * - Partition after the func repair round, its route of every net
       extracted
     - no router fault, setup 0
     - 0 faults after 13 passes, setup -853.3 ps (137 endpoints), the nets of
       its 165 slew buffers routed again with long detours
     - p26
   * - Partition route of run p19, extracted, before the first repair round
     - setup 0, hold 0
     - setup -90.3 ps (89 endpoints), hold +0.1 ps at FF; the round's own
       estimate after repair -59.3 ps (17); its detailed route stops on a pin
       without access point (DRT-1231); restarted from the untouched database
       with that pin's net routed again, it passed the stop and stood at 673
       faults after eight passes, unfinished
     - p19
   * - Partition whole sign-off of run p19's route without the repair rounds
     - SIGNOFF PASS
     - FAIL: 24 checks pass (lvs, drc, equivalence, grid, IR drop, bench,
       gate-level simulation among them), flop clocks now within their limits;
       routing 2 faults, setup -90.3 ps (86 endpoints), outputs -4.2 ps (2),
       hold +3.2 ps at FF, slew over 250 ps at 392 pins
     - p19
   * - Partition after the func repair round with slew sizing before
       buffering and setup by sizing alone, its route of every net extracted
     - no router fault; setup 0, hold 0
     - 0 faults; setup -62.9 ps (59 endpoints), slew over 250 ps at 136 pins;
       on this extraction, later clocks at the captures and a last repair
       with every move met setup in the round's own estimate, hold +5.1 ps at
       FF
     - p27
   * - Partition after the func, shift and fix repair rounds with later
       clocks, extracted at the finish stage
     - no router fault; setup 0, hold 0
     - 0 faults (func: every net routed again, 17 passes; shift and fix:
       touched nets around the kept wires, 5 and 9 passes); setup -42.6 ps (21
       endpoints, sub-bank 3's data macro write data and lane checks), hold
       +5.3 ps at FF, slew over 250 ps at 71 pins, flop clock spread 46.2 ps
     - p27
   * - Partition whole sign-off of the fixed route
     - SIGNOFF PASS
     - FAIL: 25 checks pass (routing's rules, drc, lvs, clocks, IR drop,
       equivalence, bench, gate-level simulation among them); setup -42.6 ps
       (21 endpoints), slew at 68 pins at SS, and the record's figures; the
       pending row of routing fails as stale
     - p27
   * - Partition after the skew stage (later clocks, threshold swaps, slew
       splits on the fixed route's extraction), extracted at the finish stage
     - no router fault; setup 0, hold 0
     - 0 faults (61 nets around the kept wires, 7 passes after a restart);
       setup -0.9 ps (4 endpoints, sub-bank 3's state macro write data), hold
       +5.3 ps at FF, no slew or capacitance miss, flop clock spread 47.3 ps
     - p27
   * - Partition whole sign-off after the skew stage
     - SIGNOFF PASS
     - SIGNOFF FAIL: 25 checks pass (routing's rules, drc, lvs, clocks, IR drop,
       electrical's slew and capacitance limits, equivalence, bench, gate-level
       simulation among them); setup -0.9 ps at 4 endpoints and the record's
       figures stay open; routing and electrical fail only on their stale
       pending rows, which came out
     - p27
   * - Partition after the skew stage's last pass (a later write clock for
       sub-bank 3's state macro), extracted at the finish stage
     - no router fault; setup 0, hold 0; SLVT at most 32%
     - 0 faults (82 nets around the kept wires, 7 passes after a restart); no
       setup miss, hold +5.3 ps at FF, no slew or capacitance miss, flop clock
       spread 47.2 ps; SLVT 30.6%
     - p27
   * - Partition whole sign-off after the last pass
     - SIGNOFF PASS
     - SIGNOFF PASS
     - p27
   * - ECO stage on run p19's route
     - at most 150 cells added, 1% moved; route clean
     - 76 gates (25 spares, 51 new cells), 8 removed, new cells legalized
       within 2.6 um, 162 nets routed again; 7 router faults after six passes,
       2 of them the base route's, stopped
     - e01
   * - Partition tree stage with the sub-banks' write data selects held over
       their own columns
     - setup 0, hold 0
     - setup -4.3 ps (17 endpoints), hold +9.8 ps at FF (every sub-bank cell
       held: -7.9 ps); global route had overflow after 34 rounds (69 with every
       cell held), against 20 rounds to none without
     - p21, p20
   * - Top spine layers at global route of the placed top
     - (routability of the spine)
     - peak guide share M2 / M4 / M6 45 / 42 / 28% with the spine layer plan,
       62 / 41 / 10% without; no overflow
     - t32
   * - Top after the tree
     - setup 0, hold 0
     - setup +52.1 ps, hold +29.8 ps at SS and +8.0 ps at FF; shift-mode hold
       +31.1 ps at SS and +10.1 ps at FF
     - t29
   * - Top tree and global route on run p19's routed partition views
     - setup 0, hold 0, no overflow
     - setup +13.2 ps, hold +30.1 ps at SS and +7.2 ps at FF, no overflow;
       insertion to the latest flop 571.7 ps at SS (estimate, partition pins at
       331 ps)
     - t33
   * - Top with globally routed wires, after repair
     - setup 0, hold 0, no overflow
     - setup +53.7 ps, hold +31.3 ps at SS and +10.0 ps at FF, no overflow
     - t29
   * - Nets across each edge of the hub fences at global route
     - (routability of the spine)
     - 1,942 and 1,929 with the return merge (third revision, after the tree);
       3,269 and 3,310 before
     - t31, t29
   * - Top, one router pass (54,657 faults left) and extracted
     - setup 0, hold 0
     - setup -120.1 ps (34 endpoints), hold -221.7 ps at SS and -321.1 ps at FF
     - t26, t27
   * - Top detailed route, first pass
     - no router fault
     - third revision: 35,588 faults (31,551 by the router's count; second
       revision 90,738 by count)
     - t31, t29
   * - Top with the port stages at 30% and the ring node fenced, trial tree,
       global route and first router pass on stand-in partition views
     - no router fault
     - setup -1.2 ps and hold +9.1 ps at FF at global route; 22,768 faults after
       the first pass (17,583 by the router's count), 9,452 at the hub, 1,890
       at the west end and 1,480 at the east end
     - t35
   * - Top with the rows 7.2 um apart and 10.8 um from the die's east and
       west edges, trial tree, global route and first router pass on the same
       stand-in partition views
     - no router fault
     - setup +0.6 ps and hold +6.8 ps at FF at global route; 21,043 faults
       after the first pass (15,835 by the router's count), 689 at the east
       end, 12 of them on ring nets
     - t36
   * - Top detailed route with the spine layer plan, first pass
     - no router fault
     - 24,440 faults after the first pass (20,076 by the router's count),
       against 35,588 (31,551) without the plan; most shorts now on M6
     - t33, t31
   * - Scan shift through the routed netlists
     - every chain intact
     - partition 8 chains, 4,709 flops; top 72 chains, 42,398 flops
     - p12, t27
   * - Top setup at SS, func, placed
     - WNS no worse than -47 ps
     - +69.3 ps worst slack, no failing endpoint
     - t29
   * - Top with the mended reset stage, placed and globally routed on the
       partition's planning views
     - WNS no worse than -47 ps placed, no overflow
     - +1.8 ps placed; -64.9 ps at global route without repair (return
       merge into the vector hub), no overflow
     - t40
   * - Top tree and global route on the hand-off views of run p27's fixed
       partition (not signed off)
     - setup 0, hold 0, no overflow
     - tree: setup -0.5 ps (2 endpoints), hold +27.1 ps at SS and +8.8 ps at
       FF, shift-mode hold +29.4 and +10.0 ps; global route after repair: setup
       -0.9 ps (1), hold +30.0 and +8.4 ps, no overflow
     - t41
   * - Top tree, global route and detailed route on the signed-off
       partition's hand-off views
     - setup 0, hold 0, no overflow, no router fault
     - tree as in run t41; global route after repair: setup +16.9 ps, hold
       +30.0 ps at SS and +8.1 ps at FF, no overflow; detailed route: 0 faults
       after ten passes (19,363 after the first), 52 minutes at 14 threads
     - t42
   * - Top extracted (finish stage, scan enable free)
     - setup 0, hold 0
     - setup -40.4 ps at SS (13 endpoints, the return merge into the matrix 0
       hub); hold +24.1 ps at SS and -27.2 ps at FF (308 endpoints); flop clock
       mean 605.6 ps at SS and 447.6 ps at FF, 48 and 62 ps later than at
       global route
     - t42
   * - Top whole sign-off
     - SIGNOFF PASS
     - fails on macros (the partition's supply pins), lvs (1 short), slack
       (setup -40.4 ps, hold -24.3 ps at FF), electrical (slew at 98 pins at
       SS) and ir (3.22% and 3.01%); routing, clocks, grid, power and the
       function checks pass
     - t42
   * - Top placed again on the mended planning views, tree and global route
     - setup 0, hold 0, no overflow
     - placement +1.8 ps; tree and global route as in run t42 (+16.9 ps,
       hold +30.0 ps at SS and +8.1 ps at FF, no overflow)
     - t43
   * - Throughput
     - at least 4,000 lines per 1,000 cycles
     - 4,000
     - bench ``workload``
   * - Read latency
     - at most 8 cycles
     - 8
     - bench ``workload``
   * - One port into one partition
     - one line a cycle
     - 1,000 lines per 1,000 cycles
     - bench ``streams``
   * - Partition cells
     - about 21,000
     - 23,115 synthesized, 27,066 placed (missed)
     - p26
   * - Top cells
     - about 15,000 (specification, *Top size*)
     - 29,197 synthesized, 45,119 placed (missed)
     - t40
   * - Block cells
     - about 183,000 as placed, with 96 SRAMs
     - 261,647 placed, 8 x 27,066 in the partitions and 45,119 in the top
       (missed, 43% over)
     - p26, t40
   * - Macros
     - 96
     - 96 (8 data and 4 state macros in each partition)
     - synthesis
   * - Flops
     - at most 4,800 a level (8 chains of 600)
     - partition 4,709, top 4,722 (third revision)
     - p08, t31
   * - Scan chains
     - 8 a level, at most 600 flops
     - partition 588 to 589, top 590 to 591
     - p08, t07
   * - Partition utilization
     - 50%
     - 49.9% at the floorplan, 50.5% placed
     - p09
   * - Partition outline
     - aspect about 1:1.6
     - 229.986 x 145.530 um (1:1.58), core 225.666 x 141.210 um
     - p09
   * - Top outline
     - two rows of four, channels at most 12 um
     - 963.360 x 412.128 um (397,027.6 um2), channels 10.8 um, spine 110 um
     - t29
   * - SLVT share
     - at most 32%
     - routed: partition 30.6%, top 25.8%
     - p27, t42
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - partition 30 and 17, top 29 and 20
     - ``signoff --only mutants``
   * - Line and branch coverage
     - 90% each
     - partition 99.4% and 99.2%, top 99.6% and 99.5%
     - ``signoff --only coverage``
   * - Insertion delay
     - 595 ps from the corner pin, 350 ps in a partition
     - flat timing of both routed levels: 660.4 ps to the latest flop at SS
       (missed; partition pins at 387 to 397 ps, flops up to 264 ps behind
       them), 503.7 ps at FF; 588 ps at the top's tree stage (estimate); floors
       of an ideal repeated line about 290 ps for the trunk and 105 to 125 ps
       in a partition (estimate, *Clock insertion* in the timing budgets)
     - t28, t29
   * - Skew
     - 100 ps block-wide, 80 ps in a partition
     - flat timing: block-wide 89.4 ps at SS and 81.5 ps at FF, 61.9 and 55.0
       ps in each partition (the 9 scan lockup latches counted apart);
       block-wide 64 ps at the top's tree stage (estimate)
     - t28, t29
   * - Static IR drop
     - 1.0% partition, 2.0% top
     - partition passes; top 3.22% on VDD and 3.01% on VSS (missed), worst
       at the die's ends where the strap stacks are removed
     - p12, t42

Layout pictures
===============

.. figure:: images/partition_routed.png
   :width: 100%
   :alt: Routed partition

   The signed-off partition of run p27 (the skew stage's final database),
   drawn by ``flow/image.tcl`` with ``IMAGE_STAGE=final``: signal wires only
   (supply and cells hidden). The eight data macros stand in four columns
   along the south edge, with the sub-banks' logic and wires in the channels
   between them; the port logic's wires run east and west in the band along
   the north edge.

.. figure:: images/partition_placed.png
   :width: 100%
   :alt: Placed partition

   The placed partition of run p05.

.. figure:: images/top_placed.png
   :width: 100%
   :alt: Placement density of the top

   The top's placement density of run t29. The 110 um spine runs between the
   rows of partitions, and the hub's fences are still the densest part at its
   middle.

.. figure:: images/top_routed_spine.png
   :width: 640

   A window of the routed top of run t26 (x 400 to 560 um, y 140 to 240 um)
   after one pass of the detailed router: the spine between the two rows of
   partitions at the hub, drawn with its wires. 96% of that route's 54,657
   faults lie in the spine.
