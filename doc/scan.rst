====
Scan
====

Every flop of both levels is a mux-scan flop (``SDFHx1_ASAP7_75t_L``) on one of eight chains per level. The flops are
swapped in the database before global placement (``flow/scan_swap.tcl``) and
stitched by location after it (``flow/scan_stitch.tcl``). Chain c of a
partition runs from its ``scan_in[c]`` to its ``scan_out[c]``. At the top,
chains 0 to 7 are the top's own, and top chain 8 + 8p + c passes straight
through to chain c of partition p.

Chains as built
===============

In the second revision no flop has an asynchronous reset, so the flops of the
reset synchronizers are ordinary scan flops and join the chains. Every flop of
a level but the ECO spare flops is then on a chain, and the chain lengths
follow from the flop count,
because the stitch stage cuts the sequence into eight parts that differ by at
most one flop.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 14 16 12

   * - Level
     - Source
     - Scan flops
     - Flops per chain
     - Lockup latches
     - Stitch wire
   * - ``spm_partition``
     - second revision, synthesis of run p08
     - 4,709
     - 588 to 589
     - not recorded
     - not recorded
   * - ``spm_top``
     - second revision, run t04
     - 4,691
     - 586 to 587
     - 1 (chain 7)
     - not recorded
   * - ``spm_partition``
     - first revision
     - 4,093
     - 511 to 512
     - 1 (chain 6)
     - 11.1 mm
   * - ``spm_top``
     - first revision, cut west to east
     - 4,229
     - 528 to 529
     - 1 (chain 0)
     - 17.9 mm
   * - ``spm_top``
     - first revision, out and back, run t03
     - 4,229
     - 528 to 529
     - 1 (chain 7)
     - 23.1 mm

Run p08 took the second revision's partition through clock tree and global
route without a record of its chains, so its row gives the synthesized flop
count and the lengths that the cut rule makes of it. In run t04 every top
chain starts and ends at the west end of the spine, and the last one ends on
``ring_in_ready`` behind its lockup latch. The hub's registered select index,
added after run t04, brings 16 more flops to the top. The chain figures are
redone with every placement.

The first revision's figures come from the stitch stage on global placements
of both levels that were not recorded as runs, except the out-and-back top of
run t03. In that revision the reset synchronizers were left off the chains. A
partition's 216 ``ring_clk`` flops then shared one chain with 295 ``clk``
flops, and taking the partition's flops in name order instead of by location
gave 40.1 mm of stitch wire. The stitch wire is the sum of Manhattan
distances between neighbours on the chains, pins included.

``SDFHx1_ASAP7_75t_L`` has only the inverted output ``QN``, so a chain inverts
its data once for each flop on it. The lockup latch and the port buffer on
``scan_out`` do not invert. A chain with an odd number of flops therefore
delivers the complement of what was shifted in.

Ordering
========

The stitch stage reads each scan flop's clock by tracing its ``CLK`` net back
through buffers, inverters and clock gates to the ``clk`` or ``ring_clk`` port.
A flop on any other root, or on an inverted clock, stops the stage. The
``clk`` flops are taken in order of x, from the end far from the ``ring_clk``
flops, and the ``ring_clk`` flops follow them. This sequence is cut into eight
parts whose lengths differ by at most one, and the parts are numbered from west
to east to match the scan ports. Inside each part the flops of each clock are
ordered by a serpentine over upright strips. The strip width is
sqrt(3 A / n) for n flops over an area A, which makes the hops along and across
a strip about equal, and the number of strips is even, so that each chain
starts and ends at the edge that holds its ports.

The top's scan pins are all on the west edge, so at the top the ``clk``
flops are cut into eight layers from south to north instead, each spanning the
whole spine, and the ``ring_clk`` flops end the last layer. Each chain runs
east along the southern half of its layer and back west along the northern
half, and its ``ring_clk`` part does the same, so both ends of every chain lie
beside its pins. Cut from west to east, chains 4 to 7 ended at the east end
of the spine (run t03).

A chain never ends on the first stage of a synchronizer (``spm_sync`` or
``spm_reset_sync``), and such a flop never drives a lockup latch, because the
crossing check allows a first stage to feed only its second stage. The stage
swaps it with the nearest earlier flop of the same clock and stops if it
cannot. The macros and the ECO spare flops are left off the chains.

Lockup latch and shift timing
=============================

Where a chain passes from ``clk`` to ``ring_clk`` flops, a
``DLLx1_ASAP7_75t_L`` named ``scan_lockup_<chain>`` is placed after the last
``clk`` flop. It is clocked by that flop's own clock net and is open while the
clock is low. In shift mode the tester drives both clocks at 10 ns from one
source, and the shift constraints time them as one clock. A bit launched at a
rising edge passes the latch at the falling edge and is taken by the first
``ring_clk`` flop at the next rising edge, so the latch adds no shift cycle and
the hold check across the clock change has half a period of margin.

Clock gates pass every edge in shift because their test enable is ``scan_en``
or ``test_mode``. The stitch stage ties every ``SE`` pin to the ``scan_en`` port,
and the placement stage then gives that net a buffer tree (about 260 buffers in
the partition).

Stage files
===========

========================================== ======================================
File                                       Contents
========================================== ======================================
``build/<level>/5_1_global.odb``           input, globally placed with scan flops
``build/<level>/5_2_scan.odb``             output, stitched
``build/<level>/reports/scan_chains.txt``  chain, length, clocks, lockup latches,
                                           stitch wire, first and last flop
``build/<level>/scan_chains.tsv``          one line per chain element: chain,
                                           position, kind, instance, clock,
                                           inverting
========================================== ======================================

Shift simulation
================

``scripts/scan_shift_sim.sh LEVEL [DATABASE [CHAIN_FILE]]`` writes the netlist
of the stitched database, models its standard cells from their Liberty
functions, takes the macros from ``tb/macros`` and the clock gate from
``tb/cells`` (under its own name for every clock-gate size that repair chose,
once the size's Liberty shows the same pre-control latch and pins), and
simulates it in Icarus Verilog. With ``scan_en`` and
``test_mode`` at 1 and both clocks at 100 MHz in phase, a pseudo-random pattern
of twice the longest chain plus 16 bits is shifted into every chain at once.
Each bit must arrive at ``scan_out`` after exactly the chain's number of flops,
complemented when that number is odd. The last line is ``PASS`` or ``FAIL``,
and the exit code follows it.

At the top, the partition chains run through the partition's own stitched
netlist (``PARTITION_DATABASE``, by default ``build/spm_partition/5_2_scan.odb``;
``make signoff`` gives it the routed ``final.odb``), so all 72 chains are
shifted together.

A damage script from ``tests/cases`` is applied to the simulated copy of the
database with ``DAMAGE=tests/cases/scan_broken_chain.tcl``.

Four-state simulation
=====================

``scripts/four_state_sim.sh`` simulates the RTL of ``spm_top`` with the macro
and clock gate models in Icarus Verilog. Both resets are held for eight
``ring_clk`` cycles with every input at a known value and then released, which
is more than the 6 edges that each reset must last. In each of the next 120
``clk`` cycles, which cover the clear walk, no port's ``_req_ready``,
``_rsp_valid`` or ``_idle``, no ``ring_in_ready``, ``ring_out_valid`` or
``ring_out_status``, and no partition's ``walk_done``, ``portN_req_credit``,
``portN_rsp_avail`` or ``portN_rsp_valid`` may be X or Z. The run fails as well
when the ports have not become ready by the end. A patch from ``tests/cases``
is applied to a copy of the RTL with ``PATCH=tests/cases/CASE.patch``.

Icarus declares an implicit net for a package constant whose first use is in a
port connection, so the script turns implicit nets off ahead of the sources.

Results
=======

========================================== ===================================
Run                                        Result
========================================== ===================================
Shift, partition                           PASS, 8 chains, 1,040 shifts, 46 s
Shift, top with eight partitions           PASS, 72 chains, 36,973 flops,
                                           1,074 shifts, 8 min
Shift, routed partition (run p12)          PASS, 8 chains, 4,709 flops,
                                           1,194 shifts, 112 s
Shift, routed top with the routed          PASS, 72 chains, 42,398 flops,
partition (run t27)                        1,198 shifts, 857 s
Shift, ``scan_broken_chain.tcl``           FAIL on chain 3, every bit wrong
Shift, ``scan_broken_chain.tcl`` on the    FAIL on chain 3, 1 of 8 chains
routed partition
Shift, ``scan_skipped_flop.tcl``           FAIL on chain 5, 264 of 530 bits
                                           wrong
Four-state, ``spm_top``                    PASS, 14,280 samples, ports ready
                                           from cycle 73, 2 s
Four-state, ``four_state_unreset_``        FAIL, 3,840 of 14,280 samples
``response_valid.patch``                   unknown, every partition's
                                           ``portN_rsp_valid`` among them
========================================== ===================================

The four-state results are from the second revision's RTL as committed with
the hub's registered select index. The first two shift results and the
skipped-flop case are from the first revision's stitched databases; the routed
results are of the second revision, whose chains hold the reset
synchronizers. The broken-chain case follows a chain through the buffers and
inverters that repair put on its nets, so that it breaks a routed netlist too.

Capture mode, stuck-at coverage and shift timing are not judged by these
scripts. Shift timing is part of sign-off in the ``shift`` mode.
