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
The router writes its fault report only at the end of the stage, so the pass
was run again alone (``DRT_END_ITER=0``) on the kept global route, 6 threads
on cores 8 to 13, in 95 minutes. It gave 21,546 again, and the split by place
shows that the removal did not clear the west end::

   x (um)     0   1   2    3    4    5   6   7   8   9  10  11
   run t36    4   3   244  308  144  43  28  95  64  5   6   10
   run t38    8   10  385  255  164  24  8   62  36  5   4   6

West of x = 12 um the count went from 954 to 967. The heap over the inner
strap pair (x = 7 to 8 um) fell from 159 to 98, and the faults that name a
supply net from 199 to 139, but the heap at x = 2 to 4 um grew from 696 to
804. East of x = 950 um the count fell from 625 to 486.

The heap at x = 2 to 4 um is the port stages' own cells. Counted on t38's
global route, 3,124 cells stand within 4 um of the core edge (x = 2.16 to 6
um) over the spine's height (y = 150 to 262 um): 1,610 hold buffers, 343
input and 298 output buffers, 251 write data forward registers and the rest.
The east end has 2,593 cells there, 1,326 of them hold buffers. The 562
engine pins of the west edge are on M4 at a pitch of 0.434 um, 69 or 70 in
every 10 um of the spine, and each pin's M4 wire has to reach a cell through
that strip. Hold repair puts its buffers at the input port, so the cells take
about 80% of the strip's area. The next trial keeps the cells off a strip
along each die end over the spine (a placement blockage) and lowers the
density behind it, so that the pin wires can enter. It was not run in this
session.

The drop in IR of the port stages, whose rails are now fed from 13.2 um away,
has not been measured.
