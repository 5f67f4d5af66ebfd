Top: the whole sign-off run on the routed top of t26
====================================================

The database of run t26 (one detailed router pass, 54,657 router faults left;
the routed partition of run p11 merged into its GDS), copied to a folder of its
own and judged from a checkout of commit ba70083, so that the flow could go on
in the build folder meanwhile.

``signoff run signoff/spm_top.toml -j 8`` (no ``--record``), 2 h 2 min in all,
of which drc took most: its 757 windows of 10 um ended 7,320 s after the start.

Verdict: ``SIGNOFF FAIL spm_top (not signed off): 21 passed; failed: ir,
levels, record; open: routing, drc, lvs, slack, clocks, electrical``.

=============== ================ ===================================================
Check           Result           Figure
=============== ================ ===================================================
lock, size,     pass
design,
structure,
bench,
crossings,
coverage,
placement,
grid, equiv,
macros, rtl,
gatesim,
parasitics,
corners, power,
mutants,
exceptions,
constrained,
sdc, goals
drc             open, 3 of 28    27,334 markers in 25 rules, led by M4.AUX.3 (8,535),
                                 M4.S.1 (7,400) and M4.S.2 (5,460); V4 and V5 cut
                                 spacing 1,013 and 1,077; all in the router's faults
routing         open, 4 of 47    the router's faults, as in run t27
lvs             open, 6 of 7     1,472 shorts, one between VDD and VSS
slack           open, 23 of 30   setup -120.1 ps (34 endpoints); hold -221.7 ps at SS,
                                 -321.1 ps at FF, at the ring reset stages
clocks          open, 11 of 16   ring_clk slew 91 ps at TT (limit 60); ring_clk port
                                 skew 0.70 ns in shift mode (limit 0.5 ns)
electrical      open, 12 of 19   slew over 250 ps at 472 pins at SS (the ring_clk tap
                                 copies); 97 ports without a buffer
ir              fail, 2 of 3     the drop passes: 0.99% on VDD and 0.92% on VSS, fed
                                 over the 39 M9 pin shapes of each rail; the item
                                 that fails is the stale pending row of run t27
                                 (3.19% and 2.61% there, under an earlier signoff)
levels          fail, 0 of 1     no run of the partition's own was found beside this
                                 copy of the database (its run, p12, is OPEN)
record          fail             ``runs/signoff.csv`` has no row for spm_top
=============== ================ ===================================================

The drop figures differ from run t27's on the same database: the signoff
installed now (1.6d) reads 0.99% and 0.92% where the earlier one read 3.19%
and 2.61%. The ir row has left ``signoff/pending``. The levels item looks for
the partition's own run under the build folder; in the copy it found none, and
in the main build it would find run p12's, which is OPEN and leaves the top
open. The record item needs a run with ``--record`` on the final top.

The figures line gave synth_cells 23,329, die area 367,900 um2, cell area
5,644.9 um2, wire length 2,622,900 um, power 50.6 mW (the top's own cells),
setup slack -0.120 ns and hold slack -0.321 ns.

Flat timing, lockup latches apart
---------------------------------

``scripts/flat_timing.tcl`` of commit d4cbe22, one corner a session, on the
sign-off files of runs t27 (top) and p12 (partition), the same databases as
above. Two changes of the script since run t27: a driver whose net has no load
no longer counts as lacking parasitics (all 1,267 of run t27 were such), and
the 9 scan lockup latches on clk, whose active edge is clk's falling edge, are
printed apart from the flops.

======================= ==================== ==================== =======
Item                    SS                   FF                   Limit
======================= ==================== ==================== =======
drivers with a load     0 (1,267 without     0                    0
without SPEF            a load)
setup WNS               -130.7 ps            +196.7 ps            0
hold WNS                -221.8 ps            -321.1 ps            0
insertion, latest flop  660.4 ps             503.7 ps             595
insertion, earliest     571.0 ps             422.3 ps
block-wide skew         89.4 ps              81.5 ps              100
partition insertion     201 to 264 ps from   129 to 184 ps        350
                        its pin
partition skew          61.9 ps              55.0 ps              80
lockup latches          678.5 to 718.9 ps    511.9 to 551.3 ps    not judged
======================= ==================== ==================== =======

With the latches apart, both skew limits hold at both corners; insertion
misses at SS by 65 ps, where the routed trunk reaches the partition pins at
387 to 397 ps.
