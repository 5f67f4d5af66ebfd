Top: three detailed router passes with the spine layer plan
===========================================================

Run t33's global route (third revision, spine layer plan, on run p19's
routed partition views) was routed in detail again with ``DRT_END_ITER = 2``
at 6 threads pinned, so that the stage writes its database and the router's
fault report after three passes (3 h 42 min, peak 17.5 GB). The stage then
fails on the faults left, as it should.

The router's counts were 24,440, 3,247 and 2,611 (run t33 had 24,440 after
its first pass; the first pass repeated exactly). The M6 shorts of the first
pass (2,503) fell to 19, and the Rect Only faults on M6 (649) to 9. The
faults left, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    110      0    170      0     31      0     51      0
   EOL                  0     52      0     52      0     76      0     41      0     11      0      3
   Metal Spacing        2     26      0    234      0     46      0     32      0     13      0      6
   Recheck              0     52      0     49      0     10      0      1      0      0      0      0
   Rect Only            0      0      0      0      0      0      0      0      0      9      0      0
   Short                0     70      5     95      4    141      5     41      2     19      3      3
   eolKeepOut           0    309      0    163      0    449      0    171      0     45      0      9

By place (centre of each marker, from ``reports/route_top_drc.rpt``): 1,575
lie at x below 100 um, the spine's west end with the vector port stage and
the ring node; 608 at x 400 to 600 um, the hub; 312 at x above 900 um, the
east end; the rest are spread thinly. 2,488 lie between y 150 and 250 um,
inside the spine. 348 markers name a supply net.

``doc/images/top_routed.png`` is this database, drawn by ``flow/image.tcl``
(``IMAGE_STAGE`` naming a link to ``7_2_route.odb``) at 1,600 pixels.

Not run: further passes, finish, extraction, flat timing and sign-off of the
top. The partition views are run p19's route before its repair rounds, so the
tree is built again once the partition's final database exists.
