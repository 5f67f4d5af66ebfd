Partition ECO: the starvation guard written into run p19's route
================================================================

The ECO stage (``eco/eco_partition.tcl``) ran for the first time on a routed
database with its detailed route: run p19's route taken through the finish
stage without its repair rounds (see the record of run p19, *Sign-off of the
route before repair*), in a build folder of its own, 3 threads on cores of
their own beside the partition's repair round.

The guard took 76 gates, 25 of them spares beside the arbiters and 51 new
cells, and removed 8 grant gates that its twins left without loads. The wait
count's three flops went onto chain 2 ahead of sub-bank 0's first pointer
flop, which brings that chain to 591 flops. With every other cell locked,
the legalizer moved the new cells 2.6 um at most, and 162 nets were routed
again::

   eco: wait count on chain 2 before g_sub_bank\[0\].u_sub_bank/u_arbiter/priority_mask\[2\]$_SDFFE_PN0P_, 591 flops
   eco: 51 cells added, 25 spares used, 8 removed, 162 nets to route again

====== ============ ===================
Pass   faults       time (3 threads)
====== ============ ===================
0      1,458        38.8 min
1      332          30.8 min
2      287          4.9 min
3      45           5.5 min
4      7            2.9 min
5      7            1.2 min
====== ============ ===================

Peak memory was 16.0 GB. The first two passes visit the whole partition
however small the change, and take most of the time. The base route itself
holds 2 faults (M4 shorts at sub-bank 2's low data macro), which the ECO's
route cannot clear, so the stage could never end clean on this database. It
was stopped after the sixth pass to give its memory to the top's detailed
route, and no ECO database, measure of moved cells or sign-off of the ECO
revision was made.

The stage now hands its global routes to ``flow/incremental_route.tcl``,
like the repair rounds, so that a stop on a pin without access point starts
the route again from the stage's untouched database, with that pin's net
routed again.

Not run: ``eco-measure``, ``eco-finish``, the ECO revision's views, GDS and
sign-off. They wait for a base route that ends clean after its repair rounds.
