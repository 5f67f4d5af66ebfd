Top: tree, global route and the router's first pass with the spine layer plan
=============================================================================

The placed top of run t32 (third revision, spine layer plan) took its clock
tree and global route on the hand-off views of run p19's routed partition
(``final_views``, each corner written in its own session, from the route
before its repair rounds; see the record of run p19). The stages ran in run
t32's build folder, 4 and then 5 threads pinned to cores of their own,
beside the partition's repair round.

Tree and global route
---------------------

The trunk reaches the partition pins at 331 ps at SS (387 to 397 ps in run
t28), and the partition adds 195 to 240 ps behind its pin. The latest flop
stands at 571.8 ps against the 595 ps insertion limit, an estimate on the
views' latencies that flat timing of the routed levels has to confirm (run
t28 read 660.4 ps there against an estimate of 588 ps).

Global route repaired 122 slew misses with 229 buffers, resized 44 cells and
closed 24 setup misses (-59.3 ps before repair) with 4 buffers and 34
resized cells, and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3020591       1180027           39.07%             0 /  0 /  0
   M4             3352700       1003936           29.94%             0 /  0 /  0
   M6             5757430        487406            8.47%             0 /  0 /  0

======================================= ============= =============
Figure                                  tree stage    global route
======================================= ============= =============
setup at SS                             +12.8 ps      +13.2 ps
hold at SS / FF                         +29.5 / +7.1  +30.1 / +7.2
shift-mode hold at SS / FF              +30.6 / +10.0 -
insertion, latest flop at SS (estimate) 571.8 ps      571.7 ps
skew at SS (estimate)                   65.0 ps       -
======================================= ============= =============

Detailed route
--------------

The router's own count through its first pass, against run t31 (the same
revision without the layer plan, 6 threads):

========== ============ ============
Progress   run t31      run t33
========== ============ ============
10%        -            3,334
20%        9,498        6,426
30%        -            9,916
========== ============ ============
