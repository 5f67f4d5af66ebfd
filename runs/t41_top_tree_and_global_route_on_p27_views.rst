Top: tree and global route on run p27's hand-off views
=====================================================

Run t40's placed top (the mended reset stage) took its tree, shift-mode hold
repair and global route through make (``make cts-top global-route-top``, 7
threads pinned to cores 8 to 14), on the hand-off views that
``make signoff-partition`` wrote from run p27's fixed partition (one corner a
session). That partition is not signed off (setup -42.6 ps, slew at 68 pins),
and its later skew stage changes the views again, so this is the top's first
tree on views of a partition that has been through the repair rounds, not a
hand-off.

============================== ============ ============ ============
Figure                         trial t40    t41 tree     t41 global
                               (stand-in)                route
============================== ============ ============ ============
setup at SS                    +0.6 ps      -0.5 ps (2)  -0.9 ps (1)
hold at SS / FF                +30.0 /      +27.1 /      +30.0 /
                               +7.3 ps      +8.8 ps      +8.4 ps
shift-mode hold at SS / FF                  +29.4 /
                                            +10.0 ps
setup before the stage's                                 -28.8 ps (57)
repair
slew and capacitance misses                              0
overflow                       0                         0
flop clock spread at SS                     231.3 ps     228.0 ps
============================== ============ ============ ============

The flop clock spread counts the top's own flops and the partitions' flops
through the views' clock arrivals, as in the earlier top runs.

Not run: the top's detailed route, finish, GDS and whole sign-off. The
router's first pass alone took 95 to 112 minutes in runs t38 and t39.
