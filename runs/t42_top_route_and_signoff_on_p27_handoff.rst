Top: tree, route, finish and whole sign-off on the signed-off partition
=====================================================================

Run t40's placed top (the mended reset stage) went through its tree,
shift-mode hold repair, global route, detailed route, finish and GDS by make,
on the hand-off views that ``make final-views-partition`` wrote from run
p27's signed-off partition (one corner a session). Every stage was pinned to
cores 1 to 14 at 14 threads (``THREADS=14 PINNED='taskset -c 1-14'``). The
detailed route ran with ``DRT_END_ITER=14`` as an upper bound, and ended at
zero faults after ten passes.

Stamps
------

The first ``make cts-top global-route-top`` built the tree again and left the
global route of run t41 in place. The tree's database came out byte for byte
equal to run t41's, and the global route stage's stamp held only the
partition's LEF, not its timing views, so it matched. The top's tree and
route stages now take the three timing views of the hand-off folder into
their stamps (``HANDOFF_VIEW_LIBS`` in ``flow/flow.mk``), and the global route
ran again.

Figures
-------

============================== ============== ============== ==============
Figure                         tree           global route   extracted
                                                             (finish)
============================== ============== ============== ==============
setup at SS                    -0.5 ps (2)    +16.9 ps       -40.4 ps (13),
                                                             TNS -146.9 ps
setup before the stage's                      -20.0 ps (59)
repair
hold at SS / FF                +27.1 /        +30.0 /        +24.1 /
                               +8.8 ps        +8.1 ps        -27.2 ps (308)
shift-mode hold at SS / FF     +29.4 /
                               +10.0 ps
flop clock mean at SS / FF     546.3 /        557.4 /        605.6 /
                               372.2 ps       385.7 ps       447.6 ps
overflow                                      0
============================== ============== ============== ==============

The extracted figures are the finish stage's own (``flow/finish_top.tcl``,
both corners in one session, scan enable left free). The clock's mean
arrival at the flops rose by 48 ps at SS and 62 ps at FF from the global
route's estimate to extraction.

Detailed route
--------------

Ten passes, 52 min 31 s, peak 21.6 GB. The router's counts after each pass::

   19,363  1,716  951  25  12  8  4  3  3  0

Earlier top routes on older partition views and stand-in views left 21,043
to 24,440 faults after the first pass (runs t33 to t39) and 2,611 after three
passes (run t34, 6 threads, 3 h 42 min). This route's wire is 2,125,584 um
with 534,851 vias; M2 holds 661,088 um and M6 285,172 um.

``doc/images/top_routed.png`` is this route's final database, drawn by
``flow/image.tcl`` with ``IMAGE_STAGE=final``.

Sign-off
--------

``signoff run signoff/spm_top.toml -j 14`` (no ``--record``) on the top's
final database and GDS, with the top's pending rows taken out first, so that
every check that still fails shows as a failure and no row stands over a
check that passes.

The run took 41 min 18 s; drc's 815 windows ended 2,471 s after the start.

Verdict: ``SIGNOFF FAIL spm_top (not signed off): 22 passed; failed:
crossings, macros, ir, drc, lvs, slack, electrical, record; not applicable:
frozen, antenna, rebuilt, faults``.

=============== ================ ==================================================
Check           Result           Figure
=============== ================ ==================================================
routing         pass, 6 of 6     no open or short in the router's view
crossings       fail, 7 of 9     chain 7 now ends on the ``ring_in_ready`` flop, not
                                 on the ring node's ``write_request``; the entry
                                 named the old flop. With the entry mended, an own
                                 run of ``--only crossings`` passes 9 of 9
macros          fail, 6 of 7     lef/spm_partition: VDD and VSS pins differ from the
                                 LEF that the layout was made with
lvs             fail, 6 of 7     1 short: VDD to VSS through partitions 0 and 1
slack           fail, 25 of 30   setup -40.4 ps at SS (13 endpoints, the return
                                 merge into the matrix 0 hub's return data); hold
                                 -24.3 ps at FF (250 endpoints in func mode, 251 in
                                 shift mode) and -1.3 ps at TT (1), led by
                                 ``scan_in`` to the partitions' scan inputs
electrical      fail, 13 of 19   slew over 250 ps at 98 pins at SS (the return
                                 merge's column and row selects and the hubs'
                                 return data, worst 366 ps), 15 at TT and 4 at FF
                                 (worst ``ring_clk_half_0/A``, 291 ps)
ir              fail, 0 of 2     VDD 3.22% and VSS 3.01% against 2%
clocks          pass, 16 of 16
power, corners, pass
parasitics,
placement,
grid, sdc,
constrained,
exceptions
lock, size,     pass
structure,
bench, design,
coverage,
equiv, rtl,
gatesim,
mutants
drc             fail, 3 of 8     252 markers in 5 rules: M5.AUX.3 (199), M5.W.3 (26),
                                 M5.S.2 (4) at the partitions' cut straps under the
                                 top's grid vias; M6.W.3 (20) and M7.W.3 (3) on the
                                 clock trunk's double-width wires at the west end
                                 and at x = 600 um
levels, goals   pass             the partition's own run (p27) passes on this GDS
record          fail             ``runs/signoff.csv`` has no row for spm_top
=============== ================ ==================================================

Causes
------

*Supply pins of the partition.* The partition's global route stage cuts its
M5 supply straps away within 1 um outside the memories' pin edges, with the
block pins on them (``flow/macro_edges.tcl``). The planning views, from which
the top's floorplan and grid were made, come from the placed partition
before those cuts, so four M5 straps of VDD (and of VSS) were whole in them
and cut in the hand-off LEF (at x = 18.792, 83.592, 132.192 and 153.792 um).
The top's grid dropped its vias onto the uncut straps, where the routed
partition has its own wires. That is the macros item, and the short of the
lvs item is at those partitions, and so are drc's M5 markers (at x = 154 um
and 132 um inside partitions, where the cut straps stood). ``flow/views.tcl`` now makes the same cuts
on the placed database in memory before it writes the planning views; their
LEF is then byte for byte the hand-off LEF. The top was not placed again on
it in this session.

*Drop.* Over the top's own cells, the worst drop by place::

   region                         VDD      VSS
   x below 13.2 um (west end)     3.12%    3.01%
   x above 950 um (east end)      3.22%    2.47%
   between them                   2.02%    2.27%

The ends are the strips where ``flow/pdn_top.tcl`` removes the strap stacks
over the engine pins (run t38), so that the rails there are fed from the
strap pair 13.2 um from the die edge. Between the ends the drop is over the
limit too.

*Timing.* The extracted clock is later than the tree and global route
estimated, and the flow has no repair stage on the top's extraction: the
input ports' hold reference follows the mean flop arrival, which rose by 62
ps at FF, while the partitions' clock pins did not move as much. The return
merge's selects to the matrix 0 hub broke slew and setup on their routed
wires, as the partition's did before its repair rounds (run p26).

Not run in this session: the top placed again on the mended planning views,
a repair stage on the top's extraction, the top's scan shift simulation,
four-state simulation and flat timing (``make signoff-top`` runs them after
the sign-off), and the ECO revision's top.
