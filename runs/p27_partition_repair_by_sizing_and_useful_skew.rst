Partition: repair rounds by sizing and useful skew on run p26's route
====================================================================

Run p26's func repair round buffered 131 slew misses after the detailed route,
and the nets of its 165 buffers were routed again through the band with long
detours (-853.3 ps). This run keeps run p26's base route (the same build
folder, 0 faults, -81.3 ps extracted) and changes only the repair stage, 8
threads pinned to cores 0 to 7.

What the route's misses are
---------------------------

Read on run p26's extracted route, the 131 slew misses (434 load pins, worst
455 ps against 250) are nets driven by small cells across the band: BUFx2 and
BUFx3 placement buffers with 15 to 32 loads over 50 to 100 um, AO21x1 read
selects of sub-banks 1 to 3 that drive 100 um up to the port return logic,
the write data selects of sub-banks 0 and 3 (AO221x2) that stand about 100 um
from their data macros, and input port buffers at the north edge. The global
route stage leaves them: its repair_design runs ahead of the setup and hold
repairs, and on its own final estimate 122 load pins stood over the limit
(586.6 ps at worst).

Sizing before buffering
-----------------------

``flow/slew_sizing.tcl`` sizes the driver of every net over the limit one
step up, round by round (``replace_cell`` keeps the net's extracted wire), and
repair_design then buffers only what sizing leaves. On run p26's route, six
rounds took the 131 nets to 27 in 143 size steps: the rest have an AO221x2,
AO21x2 or BUFx24 driver already, or a wire whose resistance sets the slew.
Setup after the route is repaired by sizing and threshold swaps alone.

First round without later clocks (commit bc57b90): 152 size steps, 23 buffers
on the 27 nets left, 35 cells resized for setup, its own estimate -20.9 ps at
23 endpoints. 423 nets changed, so every net was routed again, and the route
ended without a fault. Extracted, setup read -62.9 ps at 59 endpoints (TNS
-878.4 ps), with slew over the limit at 136 load pins::

   endpoints behind the same capture        worst      count
   sub-bank 3 data macros, write data       -62.9 ps   9
   sub-bank 3 forward and lane check flops  -41.3 ps   9
   sub-bank 3 state macro, write data       -23.3 ps   34
   sub-bank 0 data macros, write data       -23.6 ps   (in the 59)
   sub-bank 2 low data macro, clock gate    -19.1 ps   1
   port queue and return flops, one output  -11.4 ps   6

The worst path runs from port 2's issued slot through sub-bank 3's write data
select (AO221x2 at x = 91 um) and the slew buffer in front of it to the two
BUFx2 beside the macro at x = 191 um, 106 ps for the long wire alone. The
macro's clock arrives 78 ps before the launching flop's (the tree gives the
macros a lead for their read paths).

Useful skew
-----------

The captures' read side has room: on that database the data macros' read
paths had 85 to 262 ps of setup, their write data 90 to 125 ps of hold at FF,
and only their eight address pins 18 to 27 ps. ``flow/useful_skew.tcl`` gives
each failing capture a later clock where what it launches and its hold allow:
a chain of buffers in front of a flop's clock, a data macro's clock, a state
macro's write clock, or a clock gate's clock input. The lag is cut to the
launches' setup slack, to the hold slack of all but 16 input pins (those are
left to hold repair), to 30 ps from the flops' mean for a register on a port
path, and to 70 ps above the earliest flop for any flop (skew limit 80 ps).

Tried on the first round's database with its extraction (changed nets on
placement estimates)::

   step                                         setup at SS            hold at FF
   as extracted                                 -62.9 ps (59)          +4.9 ps
   later clocks (21 pins, 18 to 19 buffers)     -32.1 ps (22)          -17.1 ps
   sizing again                                 -3.3 ps (1, an output)
   last setup repair with every move            met                    +5.1 ps after 10 hold buffers
   flop clock spread                            65.7 ps

The output left, ``port0_rsp_avail``, is launched by a flop that the tree
clocks 29 ps after the mean, through two buffers in series; the last repair
took one out. The repair rounds now end with these steps (commit d4ec56e).

Second run of the repair stage (commit d4ec56e)
-----------------------------------------------

func round: the same sizing (131 nets, 152 steps, 23 buffers), then the
later clocks on its own estimate, which saw only sub-bank 3's state macro
short (one buffer, write clock 227.4 to 252.2 ps), and the last repair (2
buffers removed, 2 inserted), 4 hold buffers. 30 cells added, 135 resized,
423 nets changed; every net routed again, 0 faults after 17 passes in 42
minutes (peak 17.4 GB)::

   18,567  5,258  4,853  890  169  37  16  12  12  3 (x7)  0

Extracted, setup read -63.9 ps at 35 endpoints (TNS -592.7 ps), hold +4.6 ps
at FF, slew over the limit at 122 load pins, flop clock spread 46.7 ps.

shift round: 1 hold cell, 2 nets routed around the kept wires; 49, 49, 3, 3
and 0 faults in five passes. The 49 of the first pass were M1 and M2 spacings
between clock tree nets and the rails.

fix round, on the shift round's extraction (setup -63.7 ps at 35): sizing took
35 slew nets to 10 in 60 steps and one buffer, sizing for setup brought its
estimate to -8.1 ps at 10 endpoints (sub-bank 3's state macro), whose write
clock had no hold room left (15.8 ps), and the last repair met setup with one
pin swap; no hold miss. 1 cell added, 41 resized, 125 nets routed around the
kept wires.

The route of those nets ended without a fault after 9 passes::

   1,982  236  159  16  7  5  2  2  0

Extracted at the finish stage, the fixed route reads setup -42.6 ps at 21
endpoints (TNS -303.9 ps), hold +22.4 ps at SS and +5.3 ps at FF, flop clock
spread 46.2 ps, and slew over the limit at 71 load pins: 66 of them on two
select nets of port queues 0 and 2, whose drivers (up to BUFx24) reach 15 to
29 loads over 60 um and more, where the wire's resistance sets the slew. The
fix round's sizing had judged sub-bank 3's write paths met on the placement
estimates of the nets it changed, so its later clocks took nothing there.

Sign-off of the fixed route
---------------------------

``make signoff-partition`` (finish, GDS, hand-off views one corner a session,
then ``signoff run -j 8``) on this database::

   SIGNOFF FAIL spm_partition (not signed off): 25 passed; failed: routing;
   open: slack, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

   PASS: lock placement size structure grid design crossings equiv
         parasitics corners lvs bench macros rtl coverage exceptions clocks
         constrained sdc power gatesim ir drc mutants goals
   OPEN  slack       setup/func/SS -42.6 ps, g_port[2].u_queue/issued_slot[0]
                     to sub-bank 3's high data macro wd_in[30]; 21 of 11,111
                     endpoints miss
   OPEN  electrical  slew over 250 ps at 68 pins at SS (63 at TT, 65 at FF),
                     worst g_port[0].u_queue/_2314_/A2
   FAIL  routing     only its pending row, which nothing fails under any more
   OPEN  record      cell area, hold, power and wire length differ from run
                     p12's recorded figures

Routing passes for the first time on a database of the current flow, and the
pending row of the partition's routing comes out. Clocks pass with the later
clocks in place (flop clock slew and the port registers' arrivals).

Global route with a slew step (trial)
-------------------------------------

A copy of the build folder ran the global route stage with the same sizing
and repair_design once more after the stage's timing repairs. Sizing there
found 39 nets over the limit on the stage's estimate and left 13, and the
estimator then stopped with ``EST-0104 inconsistent parasitics state`` at the
next ``estimate_parasitics -global_routing``, both with and without an
estimate between them. The change was not kept.

Skew stage (commits 766ae4a to c5245c8)
---------------------------------------

``flow/route_skew.tcl`` takes the fixed route and its own extraction and
changes no signal net before it has judged every step on extracted wires:
later clocks at the failing captures, threshold swaps to SLVT on the paths
that still fail (the kit's thresholds share outline and pins, so a swapped
cell keeps its wires), sizing of slew drivers, the far half of the loads of
each net that sizing leaves on a buffer of its own (a repeater halfway along
a net with one load), and hold repair. Two passes of later clocks and swaps;
the second found nothing more to take.

========================================= =================== ==========
step (stage's own figures)                setup at SS         hold at FF
========================================= =================== ==========
fixed route, extracted                    -42.6 ps (21)       +5.3 ps
later clocks (13 buffers on 11 pins)      -14.2 ps (16)       -20.3 ps
25 swaps to SLVT                          -5.0 ps (5)
slew: 10 nets, 15 size steps, 8 split                         
hold repair (9 buffers)                                       +5.3 ps
========================================= =================== ==========

The later clocks: sub-bank 3's data macros 192 to 236 ps (2 BUFx6f each),
sub-bank 0's 189 to 213 ps (one each), sub-bank 3's high data macro clock
gate 146 to 176 ps, and seven lane check and forward flops of sub-bank 3 by
26 to 28 ps (one BUFx2 each). The first try of the stage, without swaps and
with repair_design in place of the splits, stood at -14.2 ps and was stopped
in its route.

30 cells added, 6 resized and 25 swapped in place; 61 nets routed around the
kept wires. The first start stopped on a spare flop's pin without access
point (``spare_0_1/D``, DRT-1231) after two passes; the second start, with
that net routed again, ended without a fault after 7 passes in 20 minutes
(peak 18.3 GB)::

   1,135  112  97  26  25  25  0

The faults of passes 3 to 5 lay on the two ring nets that got repeaters,
beside sub-bank 2's low data macro.

Extracted at the finish stage:

============================== ==============
Figure                         skew stage
============================== ==============
setup at SS                    -0.9 ps (4 endpoints), TNS -2.4 ps
hold at SS / FF                +22.4 / +5.3 ps
slew and capacitance misses    0
flop clock spread at SS        47.3 ps
router faults                  0
============================== ==============

The four endpoints left are sub-bank 3's state macro write data from its own
read data (read, hazard check, update in one cycle), -0.9 ps. Its write clock
stands at 236.6 ps; a later one was refused because the hold room left at its
write data pins (10.1 ps at FF after the 5 ps margin) is less than one
buffer's delay at SS. The room is judged as if a buffer delayed FF as much as
SS, which is conservative.

The later clocks move four data macros' clocks off the lead that the tree
gives them for their input hold (architecture, clock plan); hold repair
covers the address pins that lost their margin.

``make signoff-partition`` on this database::

   SIGNOFF FAIL spm_partition (not signed off): 25 passed; failed: routing,
   electrical; open: slack, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

   OPEN  slack       setup/func/SS -0.931 ps, sub-bank 3's state macro
                     rdata_out[0] to its wdata_in[11]; 4 of 11,111 endpoints
                     miss, by 2.4 ps in all
   FAIL  electrical  only its pending row, which nothing fails under any more
   FAIL  routing     the same
   OPEN  record      cell area 4,542.5 um2, wire 448,730 um, power 65.0 mW and
                     hold +5.3 ps against run p12's recorded figures

The pending rows of routing and electrical came out. The partition is
recorded again with ``--record`` once it passes.

Last pass of the skew stage (commits 7f9fa4f and 093dd65)
--------------------------------------------------------

A miss smaller than half a buffer's delay gets no buffer in the stage's two
passes, and the hold room of the state macro's write clock (10.1 ps after the
5 ps margin) was less than one buffer's 20 ps at SS. A last pass asks 15 ps
past each miss left, adds at most one buffer at each pin and leaves hold to
hold repair. With 200 pins allowed it still refused the write clock (19.4 ps
of room), because ``lag_capture_clocks`` counts a macro's input pins twice
where the pin it delays is the macro's own clock pin; with 400 it took it::

   sub-bank 3 low data macro clock gate   146.0 -> 176.5 ps, 1 buffer
   sub-bank 3 state macro write clock     258.6 -> 278.7 ps, 1 buffer

The stage's own figure after that pass: no setup miss; hold at FF -19.7 ps
before its repair (17 hold buffers). 40 cells added, 6 resized, 25 swapped in
place, 82 nets routed around the kept wires: the first start stopped again on
``spare_0_1/D`` after one pass, and the second ended without a fault after 7
passes in 18 minutes (peak 18.7 GB)::

   1,121  126  90  23  16  16  0

Extracted at the finish stage: no setup miss at either corner, hold +22.4 ps
at SS and +5.3 ps at FF, no slew or capacitance miss, flop clock spread 47.2
ps at SS. The floorplan check passes (12 of 12, chains of 588 and 589 flops)
and the SLVT share is 30.6% of 31,221 cells (limit 32%).

With the pending rows of the partition's slack and record removed,
``signoff run signoff/spm_partition.toml -j 8 --record`` on this database
(the make target's prerequisites built by ``make signoff-partition``, whose
own run was stopped for the rows; the floorplan and threshold checks run
apart as above)::

   figures: ... cell_area_um2=4543.3 wire_length_um=4.4874e+05
   power_mw=65.018 period_ns=0.943 setup_slack_ns=0.002151
   hold_slack_ns=0.005298 timed_endpoints=23360 exceptions=8
   excepted_endpoints=358 max_delays_ns=0.943
   SIGNOFF PASS spm_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures are in ``runs/signoff.csv``, written by that run.
