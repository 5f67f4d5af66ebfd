Partition: straps cut back beside the memories' pin edges
=========================================================

Run p23 built the partition on the strap grid moved to an offset of 4.716 um
(run p22's record). Its first global route had not ended after more than 170
rounds against congestion, with the router giving up the non-default rule of
five clock nets, and was stopped when the session ended. The grid at 4.728 um
had ended its first route without overflow, so a shift of 12 nm in the
straps was enough to change the outcome. Global placement is routability
driven and sees the straps, so a new grid changes the placement, and the
congestion of the first route follows from that placement rather than from
the straps' capacity (the routing resources were the same as run p22's).

Cause at the pin edge
---------------------

Reading the grid of run p22 at sub-bank 2's low data macro shows why a pin
there could not be reached. The macro's pins are 24 nm squares on M4 at its
east edge (``wd_in[125]`` at 131.716 to 131.740 um, y 77.376 to 77.400 um),
and its own M4 VSS pin runs 24 nm above it to x = 131.692 um. The channel
between the memories has no rows over the macros' height, so no rail and no
via stands there. The VSS strap at x = 132.000 um and the VDD strap at
132.192 um run through the channel on M5 without a single via over the
macro's height. They feed nothing there, yet they take the M5 tracks that
the pins need to rise on, between the keep-out strip (to 131.84 um) and the
strap.

Fix
---

The strap offset is back at 0.3 um, so that the placement is run p22's. The
global route stage (``flow/macro_edges.tcl``) now cuts away every supply
strap piece and via within 1 um outside a memory's pin edge over the macro's
height, with the block pin shape on it, and drops pieces left shorter than
1 um. It then checks that no supply via stands in the keep-out strip and no
supply via or strap within 1 um outside the edge, and runs the power grid
check again. With the cut left out, the check failed as it should::

   Error: bad.tcl, 3 VDD has a via or strap at 18792 2151 within 1 um outside the pin edge of g_sub_bank\[0\].u_sub_bank/u_low_ram/u_macro

The run's log::

   pin edges: 8 supply shapes cut away within 1 um outside the memories' pin edges
   global route: 24 via keep-outs along the memories' pin edges
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Eight straps lose the piece beside three data macros (sub-bank 0 low, sub-bank 2
low and high) and two state macros (sub-banks 1 and 3).

Results
-------

Synthesis and placement repeated run p22 (placed -0.2 ps). The tree stage
gave -20.9 ps at 16 endpoints and +9.9 ps of hold at FF. The first global
route needed 19 rounds against congestion (20 in p22) and ended without
overflow. The detailed route, at 8 threads pinned to cores 0 to 7 (peak
18.9 GB), counted 18,851, 5,482, 5,335, 883, 248, 78, 36, 25 and 25, then 2
to 4 from the tenth pass to the thirty-first, and 1 from the thirty-second
to the last, the fifty-first (the router numbers its passes up to 60), in 2 h
54 min. The one left is at the same pin edge::

   Metal Spacing  inst:g_sub_bank[2].u_sub_bank/u_low_ram/u_macro net:.../net5739  (131.740, 59.076) M2

The stage wrote its database with the fault, which the repair stage's route
must remove.

============================== ============= =============
Figure                         p22           p24
============================== ============= =============
first global route rounds      20            19
global route setup at SS       -141.3 ps     -69.1 ps
global route hold at FF        +1.6 ps       -3.4 ps (17)
first router pass              19,392        18,851
faults at the end              6 (pass 19,   1 (pass 51)
                               stopped)
faults at sub-bank 2's edge    6             1
============================== ============= =============

Setup at global route
---------------------

After the stage's repair the slow corner misses by 69.1 ps at 179 endpoints
(-237.4 ps before repair). The write data selects no longer fail there
(worst +1.7 ps in sub-bank 0). A reading of the timing on copies of the
databases, one thread, found three groups:

=============================================== ========= =========
Group                                           Endpoints Worst, ps
=============================================== ========= =========
sub-bank 1 read return to the port return       8         -69.1
registers, behind a repair buffer on a long
routed net (``wire9595``, 33.3 fF, 189.5 ps)
sub-bank 3 state macro read data to its own     59        -49.9
write data, twelve cells deep
port return registers and credit to the output  112       -18.0
ports, launched 14 to 18 ps after the flop mean
=============================================== ========= =========

By the repair's own figures it ended at -36.0 ps, and the stage reported
-69.1 ps after the incremental route of the nets it had changed, so about
33 ps were lost to those routes. On run p19's global route, where the write
data selects led (-141.3 ps), a BUFx16f after six of the selects with their
nets routed again took sub-bank 0 to -6.0 ps and moved the worst to sub-bank
1 (-95.2 ps). A smaller lead of the data macros' clocks (20 ps instead of
the measured 43 to 62 ps) gave -119.3 ps with the data macros' input hold at
+5.2 ps at FF. These were single trials on copies and are not in the flow.

Not run: the repair rounds on extracted wires, finish, views and sign-off
of this route.
