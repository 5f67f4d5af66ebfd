Partition: the band spread, output buffers at the pins and a repair stage after routing
=====================================================================================

Runs p11 and p14 stalled in the detailed router with 90% of the last faults
in four 10 um squares of the band, at (90, 100), (90, 110), (130, 100) and
(130, 110) um. Run p14's placement had 520 to 533 cells there, 59% to 73% of
each square's area: the write and read selects of all four sub-banks, which
global placement draws to the middle between the four port queues, the middle
ports' return buffers and queues, and the cells that the band step lifts out
of the middle channels at their own x.

Changes
-------

- ``flow/floorplan_partition.tcl`` takes the frozen outline, 225.666 x
  141.210 um of core, and stops if the netlist needs over 60% of it.
- The partition's global placement writes ``5_0_global.odb``, and a stage of
  its own (``flow/band_place.tcl``) runs the band steps on it:
  ``flow/mouths.tcl`` moves every sub-bank cell that global placement left in
  the band outside its own column over that column (1,496 cells), the band step
  lifts the port logic out of the channels as before (1,215 cells), and
  ``flow/spread.tcl`` runs global placement again from that placement at a
  target density of 0.55, with hard blockages over the four channels, the
  cells below the macro tops fixed, and the cells that drive output ports
  (up to three stages back from the pin, 1,681 cells) fixed beside their pins.
- ``flow/place.tcl``: ``buffer_ports -outputs`` puts a buffer at every output
  pin (569), and setup repair at placement, tree and global route keeps
  buffers (``-skip_buffer_removal``) so that they stay.
- ``flow/route_repair.tcl`` and ``flow/extract.tcl``: a repair stage on the
  routed database (below).
- ``flow/detail_route.tcl`` writes its route whatever its fault count and
  leaves the last faults to the repair stage, whose own detailed route must
  end without any; the repair stage routes the faulted nets again.

The band spread, judged at placement and global route
-----------------------------------------------------

Each variant ran from the same global placement. The overflow and wire length
are those of a global route of three rounds on the unrepaired, untreed
placement, which serves to compare variants; the densest square is the
largest share of a 10 um square covered by cells.

============================= ============ ============== ==========
Variant                       Wire length  Overflow after Densest
                              (um)         three rounds   square
============================= ============ ============== ==========
band step alone (run p14)     451,919      2,285          73% placed
spread at 0.55                456,225      2,370
sub-bank moves, spread 0.55   455,748      2,363          56%
spread at 0.45                479,313      3,185
sub-bank moves, spread 0.45   480,763      3,167          44%
============================= ============ ============== ==========

The first full run took the sub-bank moves with a spread at 0.45. Spread with
the rest, the output registers moved up to 30 um from their pins, and the
placement stage ended at -118.8 ps on 200 output ports against the 150 ps
that the output budget leaves inside the partition; with the cells that drive
output ports fixed, it ended at -9.8 ps (``port0_req_credit``), with the
densest square at 48.6%. Its global route then ran 30 rounds and started
again with a clock net's rule dropped (GRT-0273) without removing the
overflow, and was stopped: the spread at 0.45 makes 6% more wire, on M2 and M4,
the band's only horizontal layers. The three-round routes above show that,
and that the sub-bank moves cost nothing at this stage. The flow keeps both
steps with a target of 0.55.

The run at 0.55
---------------

From the same global placement, 10 threads pinned for the tree, global
route and detailed route:

======================================= ==================== ====================
Figure (SS unless named)                run p14              run p15
======================================= ==================== ====================
densest 10 um square, placed            73%                  56%
output buffers at the pins              none                 569
tree stage setup / hold                 -3.1 / +10.5 ps      -26.1 / +10.0 ps
flop clock spread after the tree        54.0 ps              48.9 ps
global route, rounds to no overflow     10                   28
global route setup before repair        -107.4 ps (712)      -248.2 ps (955)
global route setup / hold after repair  -22.6 ps (3) /       -63.1 ps (491) /
                                        +20.6, +1.9 ps FF    +7.7, +1.9 ps FF
router faults after pass 0 (its count)  15,056               18,395
after pass 1 (report)                   7,741                5,294
densest square after pass 1             1,364 (run p11)      365
======================================= ==================== ====================

The detailed route went on through all 64 of its passes in 85 minutes (peak
19.2 GB): 18,395, 5,294, 5,096, 868, 174, 92, 29, 9, then 2 for 38 passes and 1
for the last three, a short on M4 between a repair buffer's net and the edge
of sub-bank 2's low data macro at (131.70, 83.76) um. The stage was written,
while the run went on, to hand its route to the repair stage instead of
failing, and the route with its one fault was passed on as the stage's
result by hand (``make -o``), since the new script would write the same
database.

The router's faults after its second pass are spread over the band's middle
(x 90 to 150 um, y 80 to 140 um) instead of four squares, the densest holding
365 where run p11 had 1,364. The price is paid in timing: global route needed
28 rounds to remove its overflow, and the detours cost setup at the write data
of the far sub-banks' macros (port 3's queue to sub-bank 0, -243 ps with the
repair's 30 ps margin before repair). A variant without the sub-bank moves
(spread at 0.55 alone, in a folder of its own) read -209.2 ps at 894 endpoints
before repair against -248.2 ps at 955, so the spread, not the moves, makes
the detours.

The repair stage after detailed routing
---------------------------------------

``flow/route_repair.tcl`` was tried in func mode on a copy of run p11's routed
database (with its 3,561 router faults), from an extraction in a session of
its own (``flow/extract.tcl``), with the detailed route of the touched nets
left out. Its figures before repair equal run p11's finish stage (setup
-40.8 ps at 230 endpoints, hold -19.8 ps), so the extraction path reads the
same network. Repair inserted 187 buffers on 153 slew violations, took setup
to an estimated -6.1 ps (``port0_req_credit``) and mended four hold misses;
196 cells were added and 57 resized, and 501 nets lost their wires for the
incremental route. The detailed route of those nets and the shift-mode pass
have not run yet.

The repair stage on run p15's route
-----------------------------------

The repair stage ran in func mode on the route with its one fault
(``make -o build/spm_partition/7_2_route.odb route-repair-partition``, 12
threads). Extracted, the route read setup -75.0 ps at 156 endpoints and hold
+4.3 ps at SS and +1.8 ps at FF, with a flop clock spread of 48.1 ps. Repair
inserted 155 buffers on 125 slew and capacitance misses, resized 106 cells
for setup, which it estimates at -33.4 ps at 20 endpoints (the state macros'
write data), and resized 37 cells for hold (-13.3 to +5.0 ps); 192 cells
were added and 101 resized, and 556 nets, the faulted one among them, lost
their wires. Its detailed route then counted 6,790 faults after its first pass, 126 after its fourth and 2 from its fourteenth on (44 passes when recorded), as the new cells
landed on wires in place. The run was still in that route, and the shift-mode
pass had not started, when this record was written: the partition has no
clean repaired route yet, no finish and no sign-off run.
