Partition: state update cells and critical nets, trials to global route
=======================================================================

Run p24's routed partition missed setup in three groups (extracted wires,
before repair): sub-bank 1's read select into the port return registers
(-78.7 ps, 8 endpoints), sub-bank 3's state macro read data into its own
write data (-55.5 ps, 90) and the port slots into the data macros' write
data (-30.3 ps, 9). Two causes were read from the paths.

- In sub-bank 3, the pass gate of the state update (an AND4, an OR4, an
  inverter and two buffers) stood at x = 128 um, 72 um west of its state
  macro, where the spread step's global placement had drawn it towards its
  other inputs from the port logic. The path went there and back. Sub-bank 0
  had the same cells 53 um east of its macro, and sub-banks 0 and 1 met the
  path with 29.0 and 26.2 ps.
- The read select's path ran from a repair buffer in sub-bank 1's channel at
  (95.6, 54.0) um to the next in the band at (113.1, 98.0) um, 61.5 um apart,
  over 189.8 um of route (198 ps). The first global route had sent it round
  the channel mouth, and repair buffered the detour.

Three trials ran from run p24's databases in build folders of their own, on
cores 8 to 14. The changes are on branch ``trial-p25-state-path-hold-cells``
(commit a40ae16), not on main. Trials p25b and p25c also had the global
route stage's hold repair on the HB delay cells (run t39 gives the reason);
trial p25 had the buffers as before.

========= ============================================== ========================
Trial     Change                                         Start
========= ============================================== ========================
p25       both below                                     p24's global placement
p25b      state update cells moved to within 20 um of    p24's global placement
          their state macro's span after the band step
p25c      the 5% most critical nets first in the global  p24's tree
          route's congestion rounds
========= ============================================== ========================

The state path step moved 98 cells (4 in sub-bank 0 by up to 29.7 um, 90 in
sub-bank 2 by up to 10.3 um, 4 in sub-bank 3 by up to 48.8 um). Placement
repair then started from -199.9 ps against -234.5 ps and ended at +0.1 ps as
before, and the tree stage's figures equalled run p24's.

========================================= ========== ========== ========== ==========
Figure (SS unless named)                  run p24    p25        p25b       p25c
========================================= ========== ========== ========== ==========
first global route, rounds                19         30, 1 left 28         21
setup before repair                       -237.4     not read   -304.1     -271.3
route after repair                        clean      not run    congested  clean
setup after repair (endpoints)            -69.1 (179)                      -52.7 (76)
setup TNS after repair                    -2,009.5                         -1,153.2
hold at FF after repair (endpoints)       -3.4 (17)                        -5.8 (11)
state path, sub-bank 3                    -49.9                            -8.0
read select to return registers           -69.1                            met
========================================= ========== ========== ========== ==========

Trial p25's first route left one unit of overflow on M4 at (120.8, 115.7)
um after its 30 rounds, among the port return nets, and the stage stopped
there. In trial p25b the first route ended, but the route of the nets that
repair changed took the non-default rule off the main clock's root net
(``GRT-0273``) and ended in congestion (``GRT-0116``). Moving the state
update cells therefore costs routability in the band for a gain that trial
p25c reached without it, and the step stays off main.

Trial p25c's own critical nets cured both the read select's detour and most
of sub-bank 3's state path. Its worst group is now the port slots into the
data macros' write data (-52.7 ps, 47 endpoints), the write data detours of
run p19. The preference is on main (commit c5ca3e3). It was measured
together with the HB delay cells in the stage's hold repair (204 hold cells
against run p24's 402), which main does not have, so main's figure may
differ. Hold at FF after the stage is 2.4 ps worse.
