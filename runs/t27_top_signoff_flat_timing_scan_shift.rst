Top: sign-off run, flat timing and scan shift on the routed top
================================================================

The routed top of run t26 (one router pass, 54,657 faults left) with the
routed partition of runs p11 and p12 merged into its GDS.

Sign-off
--------

``signoff run signoff/spm_top.toml -j 10 --record`` on cores 0 to 9. Its
checks except drc, routing and record had ended after 28 minutes. The drc
check draws a fifth of the die's 10 um windows, 757 of them; it had finished
91 after 28 minutes on 7 cores, which put its end about four hours out, past
the session. The run was stopped there, so it gave no verdict and wrote no
record; ``runs/signoff.csv`` holds no top figures yet. The routing check was
then run alone (``--only routing`` with its own output folder).

=============== ================ ===================================================
Check           Result           Figure
=============== ================ ===================================================
lock, size,     pass
design,
structure,
bench,
coverage,
placement,
equiv, grid,
rtl, gatesim,
macros, power,
mutants,
parasitics,
corners,
exceptions,
constrained,
sdc
crossings       fail, 5 of 7     the partitions' chain 0 and the top's chain 7 end on
                                 ring_clk flops and leave through clk-timed scan
                                 outputs; unlisted in functional mode
electrical      fail, 12 of 19   slew over 250 ps at 472 pins at SS, worst 2.23 ns at
                                 the inputs of the ring_clk tap clones; 97 input ports
                                 reach logic with no buffer
slack           fail, 23 of 30   setup -120.1 ps (34 endpoints: the partitions'
                                 walk_done outputs, the hub's return data); hold
                                 -221.7 ps at SS and -321.1 ps at FF at the ring reset
                                 pin flops
ir              fail, 0 of 2     static drop 3.19% on VDD at u_partition_7, 2.61% on
                                 VSS, against 2%
lvs             fail, 6 of 7     1,472 shorts, one between VDD and VSS
clocks          fail, 11 of 16   six ring_clk pins at 91 ps of slew at TT (limit 60);
                                 port skew 0.70 ns in shift mode at four ring reset
                                 pin flops (limit 0.5 ns)
drc             not finished     stopped at 91 of 757 windows
routing         fail, 4 of 47     run alone: 108,886 violations in 43 rule groups, led
                                 by M2 shorts (19,440) and M2 and M4 end-of-line
                                 keep-out (11,973 and 11,055), 33 minutes
record          not reached
=============== ================ ===================================================

The two chain-end crossings are listed now under ``[[crossing]]`` with scheme
``other`` in functional mode, ahead of the synchronisers; ``--only
crossings`` then passes 9 of 9 on the same database. The other misses stand
in ``signoff/pending`` with these figures. The slew, hold, clock and port-skew
misses of ``ring_clk`` share one cause: the top's ring registers get one tap
(``ring_clk_tap``, a BUFx12) on the westmost ring_clk column, but its 83 sinks
include the ring reset pin flops beside every partition along the spine. The
tree stage's database already holds three copies of that tap
(``clone_1_ring_clk_tap`` to ``clone_3_ring_clk_tap``, at x = 245, 490 and
648 um), all on the column's own net, so the column buffer at x = 5.7 um
drives 640 um of wire and their inputs see 2.2 ns of slew. Which step of the
tree stage made the copies is not yet traced. The ring reset pin flops need
taps on their nearest ring_clk columns, as the clk tiles have. The unbuffered
input ports come from the timing repair, which may remove the port buffers
(its unbuffer move).

Flat timing
-----------

``make THREADS=4 flat-timing``: both levels' final netlists and SPEF from
the sign-off runs (the top's of this run, the partition's of run p12), one
corner a session.

======================= ==================== ==================== =======
Item                    SS                   FF                   Limit
======================= ==================== ==================== =======
drivers without SPEF    1,267                1,267                0
setup WNS               -130.7 ps            +196.7 ps            0
hold WNS                -221.8 ps            -321.1 ps            0
insertion, latest flop  718.9 ps             551.3 ps             595
insertion, earliest     571.0 ps             422.3 ps
block-wide skew         147.9 ps             129.1 ps             100
partition insertion     201 to 322 ps from   129 to 232 ps        350
                        its pin (pins at     (pins at 319 ps)
                        387 to 397 ps)
partition skew          118 to 120 ps        about 103 ps         80
======================= ==================== ==================== =======

The routed trunk reaches the partition pins at 387 to 397 ps at SS, 60 to
70 ps later than the tree stage's estimate (run t25), on wires that hold the
router's faults. Inside a partition the flops spread 120 ps in the flat run
against 62 ps in the partition's own extracted run (p11); the 1,267 drivers
without parasitics, not yet identified, are one difference between the two.
Insertion, block-wide skew and partition skew all miss.

Scan shift and four-state
-------------------------

``scripts/scan_shift_sim.sh spm_top`` on the routed top, with the routed
partition's netlist and chains::

   PASS  scan shift spm_top: 72 chains, 42398 flops, 1198 shifts, every chain intact (857 s)

and on the routed partition (run p12's database)::

   PASS  scan shift spm_partition: 8 chains, 4709 flops, 1194 shifts, every chain intact (112 s)
   FAIL  scan shift spm_partition: chain 3 broken, 1 of 8 chains, 4709 flops, 1194 shifts (broken-chain case)

``scripts/four_state_sim.sh``::

   PASS  four-state spm_top: 14280 control samples over 120 cycles after reset, none unknown, ports ready from cycle 73 (1 s)
