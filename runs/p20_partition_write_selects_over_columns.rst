Partition: write data selects kept over their own columns
=========================================================

Cause
-----

Run p19's global route missed by 141.3 ps after repair, led by port 1's slot
select to sub-bank 0's data macros. Its path at SS::

   g_port[1].u_queue/issued_slot[2]$_DFF_P_/QN (SDFHx1)            356.0
   g_port[1].u_queue/_2153_/Y (INVx2)                              514.6
   g_sub_bank[0].u_sub_bank/_0841_/Y (AO221x2)      54.0 fF        601.9
   g_sub_bank[0].u_sub_bank/wire12952/Y (BUFx12f)                  995.6
   g_sub_bank[0].u_sub_bank/place5966/Y (BUFx12f)                 1209.0
   .../u_low_ram/u_macro/wd_in[3]                                 1213.1
   slack (VIOLATED)                                               -141.3

The select ``_0841_`` stood at (133.9, 93.2) um, over sub-bank 2's channel,
and its buffers at (133.9, 45.1), (93.9, 3.2), (80.0, 52.6) and
(38.7, 42.9): the wire went down sub-bank 2's channel, along the core's foot
and up sub-bank 1's and sub-bank 0's channels, since M2 and M4 are blocked
over the macros. The first segment alone took 393.6 ps.

The band step (``flow/mouths.tcl``) moves every sub-bank cell over its own
column, but the spread step that follows (``flow/spread.tcl``, run p15) runs
global placement again with only the channel cells held, and it drew the
sub-banks back to the middle. Counted on run p18's databases:

========================= ============= ============= =============
Sub-bank cells in the     after global  after the     after
band, outside their       placement     spread step   placement
column
========================= ============= ============= =============
sub-bank 0                522           450           458
sub-bank 1                268           248           248
sub-bank 2                135           272           272
sub-bank 3                529           444           445
========================= ============= ============= =============

Every sub-bank cell held (run p20)
----------------------------------

Run p20 held every sub-bank cell where the band step put it while the band
spread. Runs p20 and p21 each ran from run p18's global placement in a build
folder of its own, 7 threads on cores 8 to 14; their figures are in the table
below. Run p20's placement had 27,883 cells against run p18's 27,038.

Its first route's overflow after five rounds, measured in a separate
session, was smaller than run p19's (1,415 units against 1,901), and 1,218
of the 1,415 lay in routing cells with no horizontal capacity over the data
macros (x 40 to 80 and 160 to 200 um, y 20 to 60 um). But the rip-up rounds
did not converge: after 30 rounds the router took the non-default rule off
a clock net (GRT-0273) and began again, twice, and the run was stopped in its
third set of rounds after 70 minutes. Its repair was never reached.

Write data selects alone held (run p21)
---------------------------------------

Run p21 held only the two levels of each sub-bank's cells that drive its
data macros' ``wd_in`` (416 cells) and left the rest of the sub-bank free
(commit daa3b1f).

============================================ ============== ============== ==============
Figure (SS)                                  run p18/p19    run p20        run p21
============================================ ============== ============== ==============
placement, worst slack                       +0.1 ps        -0.3 ps        -0.9 ps
tree stage after repair                      -20.9 ps (16)  -7.9 ps (15)   -4.3 ps (17)
flop clock spread after the tree             39.2 ps        31.1 ps        41.2 ps
hold after the tree, FF                      +9.9 ps        +8.2 ps        +9.8 ps
global route, rounds to no overflow          20             none in 69     none in 34
============================================ ============== ============== ==============

Its global route, too, had overflow after 30 rounds, took the non-default
rule off the main clock's root net (GRT-0273) and began a second set of
rounds, and it was stopped there after an hour. The step was put back as it
was for run p19 (commit ccea96e), since that placement is the only one of the
three whose global route ends.

What it shows
-------------

Both placements gain at the tree stage, where wires are still estimated, and
both lose the global route's convergence. With the selects over their own
columns, each port's four write buses run the band's length to every
sub-bank, and the band's horizontal tracks, which are also the only ones
across the partition below M5, no longer suffice. Run p19 avoided that by
running one bus per sub-bank out of the middle, at the cost of the long
select-to-macro wires. The next attempt should keep the selects between the
port queues and drive their long wires well instead: a strong buffer placed
at the select, on M4 and M5 along a planned column, rather than the repair's
buffers scattered along a detour.

Not run: the repair and the detailed route of runs p20 and p21. Run p21's
spread step is in commit daa3b1f, run p20's was not committed.
