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

A first start at 4 threads was stopped in its first pass, when the machine's
memory ran short beside the partition's repair round and the ECO stage. The
second start ran at 5 threads (peak 17.3 GB). The router's own count through
its first pass, against run t31 (the same revision without the layer plan, 6
threads):

========== ============ ============
Progress   run t31      run t33
========== ============ ============
20%        9,498        6,426
40%        17,752       11,758
60%        23,524       16,313
80%        28,534       18,443
100%       31,551       20,076
report     35,588       24,440
========== ============ ============

The first pass took 103 minutes and ended at 24,440 faults, 31% below run
t31's 35,588. The plan moved faults up with the buses: M6 now holds the most
shorts, and M2's are down to 748::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       10    246      0    746      0    315      0    386      0    743      0    302
   Rect Only            0      0      0      0      0      0      0      0      0    649      0    103
   Short                0    748     16    221      6    565    114    578    219   2503     97    621
   eolKeepOut           0   3165      0    374      0   1084      0   1466      0    692      0    213

Not run: the rest of the detailed route (its second pass was running at this
record), finish, flat timing and sign-off of the top. The partition views
come from a route before its repair rounds, so the tree is built again once
the partition's final database exists.
