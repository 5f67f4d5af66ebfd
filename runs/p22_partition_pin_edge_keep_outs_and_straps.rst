Partition: via keep-outs in the base route, and straps clear of the pin edges
============================================================================

The partition was built again from synthesis on a new machine (8 threads
pinned to cores 0 to 7), with one change to run p19's flow: the global route
stage now adds the V3 and V4 keep-outs along the memories' pin edges
(``flow/macro_edges.tcl``) before pin access, so that the base detailed route
sees them as the repair rounds did. Run p19's last two faults were M4 shorts
of write data pins 50 to 90 nm inside sub-bank 2's low data macro, the class
of fault that the keep-outs were made for.

Synthesis, placement, the tree and the global route repeated run p19's
figures exactly (placed -0.2 ps, global route -141.3 ps at 93 endpoints
before repair, no overflow). The global route log shows the keep-outs::

   global route: 24 via keep-outs along the memories' pin edges

The detailed route counted 19,392, 5,495, 5,198, 778, 183, 45, 15, 13, 13 and
then 6 from the tenth pass to the nineteenth, when it was stopped (run p19:
19,319, 5,476, 5,318, 934, 160, 26, 16, 16, then 3 and 2). The six are all at
the same spot, sub-bank 2's low data macro's pin edge at x = 131.74 um::

   Short        inst:g_sub_bank[2].u_sub_bank/u_low_ram/u_macro net:.../write_data[125]  (131.653, 77.376) M4
   Short        inst:g_sub_bank[2].u_sub_bank/u_low_ram/u_macro net:.../net7690         (131.701, 82.272) M4
   Metal Spacing net:.../write_data[125] net:VSS                                       (131.653, 77.400) M4
   Cut Short    obstruction net:.../write_data[125]                                    (131.664, 77.376) V4
   Cut Short    obstruction net:.../net7690                                            (131.712, 82.272) V4
   CutSpcTbl    obstruction net:.../net7688                                            (131.840, 81.696) V4

Cause
-----

The partition's M5 straps, its supply pins, run every 5.4 um from an offset of
0.3 um. Measured from each memory's pin edge to the nearest strap outside it,
sub-bank 2's low data macro has its VSS strap 0.26 um away (x = 132.000 to
132.120 um) and its VDD strap 0.45 um away, the closest of the eight data
macros (the others 0.74 to 5.1 um). A pin on that edge cannot rise to M5 within
the strap pair, and the keep-out strip takes the first 0.1 um, so the router
squeezes the M4 stubs of these pins into the macro's obstruction or drops V4
onto the keep-out. The keep-outs did not cause the spot; run p19 ended on the
same two nets without them.

Fix
---

``flow/pdn_partition.tcl`` now takes the strap offset that places every strap
pair as far as the pitch allows from all twelve pin edges, and fails after
the grid is built when any M5 strap stands within 0.35 um of a pin edge. The
check was run once on the old offset and failed as it should::

   Error: bad.tcl, 103 VDD strap at x = 196.992 um stands 0.054 um from a memory pin edge

A first search in 4 nm steps chose 4.728 um (0.400 um at the worst edge). On
that grid the flow ran again from the grid stage (run p23), and the global
route stage stopped in its repair, after the first route had ended without
overflow::

   [ERROR GRT-0183] Net g_sub_bank\[3\].u_sub_bank/net12797: heap underflow during 3D maze routing.

The net is one that repair_design had just made. The fault is known in this
OpenROAD version's global router, whose 3D maze gives up on such a net. The
search now steps on the M5 track pitch from the first track, which puts the
first strap's centre on a track as at the old offset, and chooses 4.716 um
(0.390 um at the worst edge, sub-bank 2's low data macro now 4.68 um clear).
Run p23 was started again on that grid::

   pdn: M5 straps at offset 4.716 um, 0.390 um from the nearest memory pin edge

========================================= ============== ==============
Figure                                    offset 0.3 um  offset 4.716 um
========================================= ============== ==============
nearest strap to any pin edge             0.018 um       0.390 um
sub-bank 2 low data macro, strap outside  0.26 um        4.68 um
power grid check                          passes         passes
========================================= ============== ==============

On the 4.716 um grid, run p23's first global route needed far more rounds
against congestion than run p22's: after more than 100 rounds, with the
router giving up the non-default rule of three clock nets to reduce congestion,
it was still running at this record (runs p19 and p22 ended without overflow
after 20 rounds). Whether the straps' new place costs routing capacity in the
channels, and where, is to be read from its congestion report. Not run here:
p23's detailed route, the repair rounds,
finish and sign-off of run p22's route, which was stopped.
