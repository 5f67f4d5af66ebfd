Partition: shift-mode hold, scan-net repair and a setup margin at global route
==============================================================================

From run p11's placed database (its placement is unchanged), in a build folder
of its own, 4 threads on cores 11 to 14 for the tree and global route and 7 on
cores 8 to 14 for the detailed route, beside the top's runs t28 and t29.

Changes (now in the committed flow):

- ``flow/cts.tcl`` and ``flow/global_route.tcl``: ``repair_design`` runs with
  ``scan_en`` and ``test_mode`` released from their case analysis, as the
  placement stage already did. Run p12 had found 1,799 scan flop pins over
  250 ps of slew at SS behind the scan enable.
- ``flow/cts_shift.tcl`` after the partition's tree, as at the top: hold
  repaired in shift mode. Run p12 had found the ring node's synchronizer
  inputs 88 ps short of hold in shift mode.
- ``flow/global_route.tcl``: setup repaired with a margin of 30 ps, since run
  p11's extracted setup read 40.8 ps worse than its global-route estimate.

==================================== ==================== ====================
Figure (SS unless named)             run p11              run p14
==================================== ==================== ====================
tree stage, slew repair              none on scan nets    45 misses, 37 buffers
tree stage setup / hold              -3.1 / +10.5 ps      -3.1 / +10.5 ps
shift-mode hold after the tree       -88 ps at sign-off   -80.8 ps (30) before,
                                                          +13.7 ps after (201
                                                          buffers); +10.0 ps FF
global route setup, before repair                         -107.4 ps (712)
global route setup, after repair     -16.2 ps (5)         -22.6 ps (3)
global route hold SS / FF            +12.0 / +9.7 ps      +20.6 / +1.9 ps
router faults after pass 0           18,944               15,056
after pass 1, 2, 3 (reports)         7,518, 7,377, 3,561  7,741, 7,199, 3,532
after pass 4, 5 (reports)                                 2,650, 2,424
==================================== ==================== ====================

The margin did not move the worst endpoints: three paths stay at -22.6 ps
after repair, as five stayed at -16.2 ps in run p11. The router went on past
run p11's four passes and slowed: 90% of the 2,424 faults after pass 5 lie in
four 10 um squares, (130, 100), (130, 110), (90, 110) and (90, 100) um, the
band above the mouths of the two middle channels, as in run p11. The run was
stopped in pass 6 to free memory for CI; no routed database was written.
More router passes do not clear those squares, so the next partition run
needs room there first.
