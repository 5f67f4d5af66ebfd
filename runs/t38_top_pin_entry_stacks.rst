Top: no strap stacks where the engine pins enter
================================================

Run t36's first router pass left 954 faults at x below 12 um, at the spine's
west end, and they lie in two heaps. Counted in 1 um columns::

   x (um)     0   1   2    3    4    5   6   7   8   9  10  11
   faults     4   3   244  308  144  43  28  95  64  5   6   10

The top's M5 straps stand at x = 2.40 and 7.80 um (VSS) and 2.59 and 7.99 um
(VDD), and pdngen joins each to the M2 rails with a V2, V3 and V4 stack at
every rail of its net, so that a strap pair carries a stack every 0.27 um.
Each stack's M4 landing sits on an M4 track and takes it and both neighbours,
three of the 5.6 tracks in a row's height. The engines' 562 pins per edge are
on every third M4 track, and their wires run east on M4 across both strap
pairs to the port stages, whose fences start at the core edge (x = 2.16 um).
About half of the pin tracks meet a landing. At x = 2 um, 48 of the faults
are M3 spacings to a supply and 15 M5 shorts to one.

Fix
---

``flow/pdn_top.tcl`` removes the stacks, with their M3 and M4 landings,
within 10.8 um of each end of the die over the span of that edge's engine
pins plus 1 um. The rails there are fed from the next strap pair, 13.2 um
from the die edge. The power grid check passes::

   pdn: 2448 strap stack shapes removed where the west engine pins enter
   pdn: 2448 strap stack shapes removed where the east engine pins enter
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The stage fails when a stack is left in the zones. Run once with the removal
left out, it failed as it should::

   Error: bad_pdn_top.tcl, 108 strap stack shapes left where the west engine pins enter

A first version removed the vias alone and left their M3 and M4 landings,
and the power grid check stopped on them (``PSM-0069``, unconnected M3 shapes
of VDD at x = 2.607 um).

Trial
-----

Run t38 placed the top again from run t36's floorplan with the new grid and
ran the trial tree, global route and router on the same stand-in partition
views as run t36 (6 threads pinned to cores 8 to 13). Global route repeated
run t36's figures to the tenth of a ps (placed -68.9 against -69.1 ps, no
overflow; after the tree setup +0.6 ps and hold +6.8 ps at FF).

The first router pass left 21,546 faults, 503 more than run t36's 21,043.
The router writes its fault report only at the end of the stage, and the
second pass had reached 40% (12,816) after 50 minutes when it was stopped to
free the cores, so the split by place, and with it the count at the spine's
west end, was not read. Whether the fix removes the two heaps is therefore
open. A run with ``DRT_END_ITER=0`` on the kept global route (about 72
minutes) gives the split.

The drop in IR of the port stages, whose rails are now fed from 13.2 um away,
has not been measured.
