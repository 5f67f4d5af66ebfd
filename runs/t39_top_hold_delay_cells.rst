Top: hold repair on the HB delay cells, trial
=============================================

Run t38's west end kept 804 first-pass faults at x = 2 to 4 um, where 1,610
hold buffers stood among the engine pins. The top's input hold need is about
54 ps at FF (the 5% OCV on 400 ps of clock, with no common path to the
input's reference flop), and hold repair built it from BUFx2 chains because
the platform bars every xp cell, the HB1xp67 to HB4xp67 delay cells too
(HB4xp67 gives about 35 ps at FF in one cell, BUFx2 about 15). Run t39 took
t38's placement and ran the trial tree, global route and the router's first
pass on the same stand-in views with hold repair on the delay cells, freed
for hold repair alone (branch ``trial-p25-state-path-hold-cells``, commit
a40ae16; tree and global route at 1 thread on core 14, the router at 5
threads in 112 minutes).

============================================== ============ ============
Figure                                         run t38      run t39
============================================== ============ ============
hold cells added by the tree stage             3,417        1,356
hold cells within 4 um of the west edge        1,610        635
cells there, area taken                        3,124, 79%   2,153, 67%
setup at SS after global route                 +0.6 ps      -144.4 ps (6)
hold at FF after global route                  +6.8 ps      +5.0 ps
first pass, faults                             21,546       21,289
first pass, west of x = 12 um                  967          491
first pass, x = 2 to 4 um                      804          334
first pass, east of x = 950 um                 486          390
============================================== ============ ============

The west end's faults halved. Setup broke at six inputs of the vector port:
one delay cell gives 69 ps at SS, so a path that needs 54 ps at FF gets up
to twice that, and with the cells barred again after hold repair the global
route stage's setup repair could not resize them::

   vec_req_addr[11] (in)                                  1094.5
   hold83004/Y (HB4xp67)                         107.5    1202.1
   u_port_vec/u_swizzle/hold83005/Y (HB4xp67)    111.8    1439.9
   hold83006/Y (HB4xp67)                         110.2    1590.0
   slack (VIOLATED)                                       -144.4

The change stays off main until setup repair may resize the delay cells or
hold repair takes the smaller ones where setup is short. Not run: the
partition's tree with the delay cells, and any pass beyond the first.
