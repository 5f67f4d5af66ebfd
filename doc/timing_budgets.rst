==============
Timing budgets
==============

Every path between the top and a partition is split between the two levels.
Each level is timed alone against its own SDC, so the share outside the level
appears there as an input or output delay. Delays count from the mean clock
arrival at the level's registers, as the sign-off timer measures them, and the
port registers of both levels are held within 30 ps of that mean. All figures
below are in ps at the slow corner (SS, 0.63 V, 100 C) for the 943 ps core
period, with 30 ps of setup uncertainty taken out of every cycle.

The spine figures are estimates. A half-spine crossing is at most 480 um from
the hub at the centre of the die to the farthest pin on a partition's spine
edge, and is given 170 ps, which allows about 0.35 ps/um for a repeated route
on M4 and M6. With globally routed wires and layers assigned by resistance,
the second revision's request reaches the farthest partition with 5 ps of slack
against the partition's timing view, and the pop with 6 ps.

Measured spine
--------------

``scripts/spine_delay.tcl`` times every crossing of the placed top with its
globally routed wires, at SS in func mode, from the launching register's
output to the partition pin (or from the pin to the capturing register).
Buffers count as wire and every other cell as logic. On the placed top of run
t35's baseline (engine pins every second track), the figures were:

========================= ====== ======== ======== ======== ===========
Crossing                  Path   Delay    Distance Logic    Wire rate
========================= ====== ======== ======== ======== ===========
request, hub to partition worst  694 ps   523 um   39 ps    1.25 ps/um
request, hub to partition median 326 ps   296 um   42 ps    0.93 ps/um
pop, hub to partition     worst  437 ps   455 um   39 ps    0.88 ps/um
pop, hub to partition     median 232 ps   290 um   42 ps    0.65 ps/um
outputs, partition to hub worst  823 ps   513 um   327 ps   0.97 ps/um
outputs, partition to hub median 364 ps   296 um   187 ps   0.59 ps/um
========================= ====== ======== ======== ======== ===========

The request's fan-out and spine rows together allow 270 ps, about 0.56 ps/um
over the half-spine, and the worst request takes 694. The repeated buses run
mostly on M2 between their buffers (about 90 um of M2 a segment with a
BUFx16f every 70 to 95 um). A tighter layer plan changes little. With M2
given a fifth of its spine tracks instead of half, the worst request of the
re-planned top took 672 ps against 671, and with M4 at half as well 626 ps
(medians 301 against 315 ps). The segments are buffered for slew alone, and
timing repair leaves every path that has slack as it is. The top meets the
request at global route (-18.4 ps before the tree and -1.2 ps after it in run
t35's trial), because the partition's view asks only 166 to 383 ps at its
pins and the farthest pins are among the short ones.

Derived from the measured delays, the request would leave the partition about
85 ps from pin to edge register, which the clock gate enable behind
``portN_req_valid`` cannot meet. The partition's budgets therefore stay as
above. To hold the top to its share, its spine crossings have to be timed
against the budget rather than against the partition's view, so that repair
builds the repeated lines at about 0.5 ps/um, and flat timing then confirms
the split. The registered outputs keep their 763, and their worst crossing
passes at the hub with 253 ps.

``portN_rsp_valid`` has no load at the top. The hub forms the return valid
from its own select, so the row for it in *Read return* applies to
``portN_rsp_rdata`` alone.

Top ports
=========

The budgets at the top are the specification's and are not derived here.

================================== ============ ================= ===================
Ports                              Clock        Input delay (max) Output delay (max)
================================== ============ ================= ===================
``mat0_*``, ``mat1_*``             ``clk``      380               380
``vec_*``, ``dma_*``               ``clk``      470               470
``ring_in_*``, ``ring_out_*``      ``ring_clk`` 2500              2500
``scan_in``, ``scan_out``          ``clk``      40% of period     40% of period
================================== ============ ================= ===================

Every minimum delay is 0, so that hold is checked against an engine that
changes its inputs right after the clock edge. The idle outputs
(``mat0_idle`` and the others) come from port-stage flops and take their
port's output delay. ``ring_in_ready`` comes from a ``ring_clk`` flop of the
top's ring node and takes 2500 like ``ring_out_*``.

Request
=======

In cycle 2 the hub decides from its own registers alone whether the queue
head may issue. A credit returned by a partition is registered at the hub's
input and spent in the next cycle, so no path runs from a partition pin
through the hub and back to a partition within one cycle. The request fields
leave the head register, and ``portN_req_valid`` is the head's valid gated by
the credit check of its target partition.

============================================== =====
Segment                                        ps
============================================== =====
Hub, register clock to output                  60
Hub, credit check and issue valid              140
Hub, fan-out to the eight partitions           100
Spine, hub to partition                        170
Reserve for the two levels' register offsets   30
Partition, pin to edge register with setup     413
Setup uncertainty                              30
Total                                          943
============================================== =====

The partition therefore sees an input delay of 500 on every request input
(the first five rows). Inside it, ``portN_req_valid`` drives the valid flop
of the edge register and the enable of the one clock gate that clocks the
register's 147 data bits. The 413 must cover the gate's enable setup with
the gate's clock pin ahead of the mean clock arrival at the flops by the
delay of the gated branch. The data bits go straight to flop inputs and have
far more room.

Credit
======

``portN_req_credit`` leaves a partition flop, crosses half the spine and is
captured by the hub's credit input register. The partition keeps 150 for
its flop and the route to the pin, so its output delay is 763 (943 less 30
and 150). Of those 763 the top needs about 225 (170 of spine, 25 of setup and
30 of reserve).

Availability and pop
====================

``portN_rsp_avail`` leaves a partition flop at the start of cycle 5 and
reaches the hub, which pops in issue order and registers the pop. With the
same 150 inside the partition, its output delay is 763, which leaves the hub
593 after the 170 of the spine.

``portN_rsp_pop`` comes straight from a hub register across half the spine
and drives the load enable of the partition's 129-bit output register, so it
has a budget of its own. Its input delay is 300 (about 100 for the hub
register and its local buffering, 170 for the spine and 30 of reserve), which
leaves 613 inside the partition for the enable's fan-out and the flop that
frees the return place.

Read return
===========

In cycle 6 ``portN_rsp_valid`` and ``portN_rsp_rdata`` leave the partition's
output register, cross half the spine and pass the hub's 8-to-1 select into
the hub's response register at the centre of the spine. The port stage takes
the response from there in cycle 7, a path that lies within the top alone.

============================================== =====
Segment                                        ps
============================================== =====
Partition, output register to pin              150
Spine, partition to hub                        170
Hub, three levels of the 8-to-1 select         90
Hub, response register setup                   25
Reserve for the two levels' register offsets   30
Spare, at the top                              448
Setup uncertainty                              30
Total                                          943
============================================== =====

The output delay is 763 like the other registered outputs, so the partition
keeps its 150 and the spare stays with the top, whose longest return route
is half the spine.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous at the top. Each enters only
the first flop of the top's own two-flop synchronizer, and a flop pipeline
behind it takes every unit into and out of reset at the same edge. The
partition's ``rst_n`` pin is driven from a top flop, one for each partition,
so it is an ordinary synchronous input of the partition. The partition's own
two-flop synchronizer then adds two cycles.

============================================== =====
Segment                                        ps
============================================== =====
Top, reset flop clock to output                60
Spine, to the channel beside the partition     170
Channel, to the pin on the short edge          140
Reserve for the two levels' register offsets   30
Partition, pin to first synchronizer flop      513
Setup uncertainty                              30
Total                                          943
============================================== =====

The channel row allows up to 150 um of route with its buffers, from the
spine to the pin on the partition's west edge. The partition's input delay on
``rst_n`` is therefore 400. ``ring_rst_n`` comes from a ``ring_clk`` flop at
the top in the same way and takes the 3000 of the other ring inputs.

Register ring
=============

A ring word moves from the ``ring_out_*`` register of one partition to the
first register of the next in one ring_clk cycle of 5000 ps. Neighbouring
partitions stand at most 12 um apart, so the top's share of the hop is given
1000, and each partition keeps 2000 less uncertainty for its own side. The
partition's ``ring_in_*`` input delay and ``ring_out_*`` output delay are both
3000. The first and last hops, at the top's own ring ports, keep the
specification's 2500.

================================================ ==================
Partition ports                                  Delay (max)
================================================ ==================
``portN_req_*`` inputs (request fields, valid)   input 500
``portN_rsp_pop``                                input 300
``rst_n``                                        input 400
``ring_rst_n``, ``ring_in_*``                    input 3000
``portN_req_credit``, ``portN_rsp_avail``        output 763
``portN_rsp_valid``, ``portN_rsp_rdata``         output 763
``walk_done``                                    output 763
``ring_out_*``                                   output 3000
================================================ ==================

Scan
====

Scan paths at the top pass from a top port straight to a partition pin, so
the partition's scan budget must be looser than the top's by the top's own
wire. Both levels give the tester a share of the clk period in each mode: 40%
at the top and 50% in the partition, which leaves 10% of the period for the
route between them. In shift mode the same shares apply to the 10 ns period,
and to every other port as well, since the tester drives all of them. The top's
own eight chains start and end at the west end of the spine, next to their
pins on the west edge.

Exceptions
==========

Each exception stands with its reason in the SDC. None is a false path of a
whole clock, and none is a multicycle path.

=========================================== ======== ========== =========================
Paths                                       Level    Mode       Constraint
=========================================== ======== ========== =========================
``rst_n`` to its synchronizer               top      func       max 943, no hold check
``ring_rst_n`` to its synchronizer          top      func       max 5000, no hold check
``clk`` to ``ring_clk`` and back            both     func       max 943 each way, no hold
``scan_en``, ``test_mode``                  both     func       case analysis 0
``scan_en``, ``test_mode``                  both     shift      case analysis 1
=========================================== ======== ========== =========================

Both resets are asynchronous only at the top's ports, where the first flop of
a two-flop synchronizer takes them. Their paths are bounded by one period of
their own clock. Ready and the response valid are flops, so the ports that
carry them need no exception. The register ring crosses between ``clk`` and
``ring_clk`` only through ``spm_sync`` or through hold registers that a
handshake keeps stable (a toggle for the snapshot towards the ring, four
phases for a write towards the core), and each direction is bounded by one
core period, which is shorter than the two synchronizer cycles that the
handshake waits.

In shift mode the tester drives both clocks from one source, so the two clocks
are timed together without exceptions, and a chain passes from ``clk`` to
``ring_clk`` flops through a lockup latch. Test mode takes both resets around
their synchronizers there, so the reset ports are timed against their clocks.

Margins
=======

Every SDC sets 5% early and late derates on cells and nets, and the partition
adds 10% on the data and state macros because their Liberty has only a typical
view. The maximum transition is 250 ps and the maximum fanout 32 on the whole
design. Inputs are driven by ``BUFx4_ASAP7_75t_L``, and outputs carry 5 fF in
the partition and 10 fF at the top. The partition's timing views are written
from a copy of its SDC without these drivers, because the view writer adds a
port's driver delay to every arc and the top adds its own.

Clock insertion
===============

The clock must reach every flop of the block within 595 ps of the top's corner
clock pin at SS, and every flop of a partition within 350 ps of the
partition's clock pin. Skew is limited to 100 ps across the block and to 80 ps
inside a partition, and each memory's clock leads the mean of its partition's
flops by 40 ps so that the memories' input hold is met at FF.

Flat timing of both routed and extracted levels (run t28) puts the latest flop
at 660.4 ps, 65 ps over the limit. The routed trunk reaches the eight
partition clock pins at 387 to 397 ps, and the partitions add 201 to 264 ps
from their pins to their flops. Flat timing takes each flop's arrival midway
between its early and late latency, so the 5% derates cancel there, and all
figures below are without derate.

The figures below are of three kinds. Those of run t28 are measured on the
routed levels. Those read from the tree-stage databases (the top's of run t31
and the partition's tree stage built after run p15) use the stages' own wire
estimates. The floors and the plan are estimates built on an ideal repeated
line.

Repeated line
-------------

``scripts/repeater_delay.tcl`` builds a chain of six repeaters in OpenROAD for
each layer, width, cell and spacing at SS, and annotates each wire between two
repeaters as a uniform line with the platform's layer resistance and
capacitance, as a pi model with an Elmore delay to the next input. The delay
per um is taken on the rising edge over the last two loaded stages, once the
slew has settled, and the slew is read at the last repeater's input. Double
width halves the resistance and keeps the capacitance, as the top's trunk
annotation does. Vias are left out. The clk port is driven by the SDC's port
driver, which takes 2 to 4 ps off the first stage, so the root adds nothing to
the figures below. The script stops with an error when a library, cell or
layer is missing, when a layer has no entry in the platform's RC table, or
when a stage delay has not settled.

It measured BUFx12, BUFx16f and BUFx24 in SLVT and LVT at spacings from 50 to
400 um in steps of 25 um. BUFx16f in SLVT is the best cell on every layer and
at both widths. The rows of M4, which the partition's horizontal clock wires
use, come from the same script with ``REPEATER_LAYERS=M4``.

===== ===== =========== ========== ======== ===============
Layer Width Spacing, um ps per um  Stage ps Input slew, ps
===== ===== =========== ========== ======== ===============
M4    1     100         0.471      47.1     58.5
M4    2     150         0.348      52.2     64.3
M5    1     100         0.437      43.7     52.0
M5    2     150         0.322      48.2     56.9
M6    1     150         0.357      53.5     68.5
M6    2     200         0.268      53.7     64.3
M7    1     150         0.330      49.4     61.9
M7    2     225         0.246      55.3     69.0
===== ===== =========== ========== ======== ===============

The best delay per um of each cell, at its own best spacing, is below.

======================== ======= ======= ======= ======= ======= =======
Cell                     M5 x1   M5 x2   M6 x1   M6 x2   M7 x1   M7 x2
======================== ======= ======= ======= ======= ======= =======
``BUFx12_ASAP7_75t_SL``  0.488   0.368   0.405   0.311   0.373   0.284
``BUFx16f_ASAP7_75t_SL`` 0.437   0.322   0.357   0.268   0.330   0.246
``BUFx24_ASAP7_75t_SL``  0.474   0.343   0.382   0.282   0.356   0.260
``BUFx12_ASAP7_75t_L``   0.567   0.429   0.473   0.365   0.434   0.331
``BUFx16f_ASAP7_75t_L``  0.504   0.373   0.412   0.313   0.381   0.286
``BUFx24_ASAP7_75t_L``   0.539   0.393   0.436   0.325   0.406   0.299
======================== ======= ======= ======= ======= ======= =======

The optimum is flat. On M6 at double width a BUFx16f every 175 um gives
0.270 ps/um with 53 ps of slew at SS, against 0.268 ps/um and 64 ps every
200 um. Between its 225 and 250 um rows the slew is about 86 ps at 240 um, the
trunk's spacing today. On M7 at double width every 200 um gives 0.246 ps/um
with 57 ps of slew. The clock slew limit of sign-off, 60 ps, applies at TT,
which the script does not compute, and the slew at TT is below that at SS.

Trunk floor
-----------

In the tree-stage database of run t31 the corner clock pin stands at
(0.2, 4.1) um. The trunk climbs to the spine at y = 206 um, runs east to the
midpoint between the outer columns of partition pins at x = 482 um and turns
back through a half buffer and a column buffer to each pair of pins. Every
partition pin is 1,100 to 1,104 um from the corner pin along its buffers. The
farthest pin, that of ``u_partition_7`` at (842.8, 261.2) um, is 1,100 um away
in Manhattan distance, so that no trunk balanced to it is shorter. Of that
length 843 um runs east on M6 and 257 um north on M7.

At the best rates the trunk's floor is 843 um at 0.268 ps/um and 257 um at
0.246 ps/um, 226 and 63 ps, or about 290 ps at the partition pins with the
root's drive, which adds nothing. A single-cut via stack from M1 to M6 (75 ohm
in the platform's table) at every repeater would add about 3 ps a stage, about
15 ps on the trunk.

====================================================== ============ ==========
Trunk to the partition pins                            ps           Kind
====================================================== ============ ==========
Ideal repeated line, 1,100 um                          290          estimate
Tree stage, run t31                                    331 to 332   estimate
Global route, run t20                                  341.8        estimate
Routed and extracted, run t28 (route of run t26)       387 to 397   measured
====================================================== ============ ==========

The tree stage's trunk is 41 ps over the ideal line. Each half buffer drives
two column buffers and each column buffer two partition pins, and the last two
stages are 120 and 55 um long, well under the best spacing. Their shares of
the 41 ps have not been separated. The extracted trunk is another 56 to 66 ps
later, on a route that held 54,657 router faults. The cause of that step has
not been examined.

Partition floor
---------------

In the partition's current tree-stage database (``6_cts.odb``, written after
run p15) the core is 225.7 x 141.2 um and the clock pin stands at
(114.9, 145.3) um, in the middle of the north edge. The flops spread from 12
to 221 um in x and from 3 to 143 um in y, and the farthest lies 232 um from
the pin, 141 um of it north to south and 91 um east to west. Of the 4,500
flops, 3,912 sit behind seven buffers, all BUFx12 in SLVT, and the other 588
behind six, eight or nine cells. 278 buffers drive flops, 17 on average, and
the stage from such a buffer's input to its latest flop takes 24 to 64 ps,
33 ps at the median.

On placement wire estimates with the M5 values of the platform, the latest
flop arrives 248.7 ps after the pin, 190 um from it. Each row below is the
delay from the named buffer's input to the next buffer's input.

================================================ ====== ======
Stage on the latest flop's path                  Fanout ps
================================================ ====== ======
Pin to the root buffer at the core centre, 57 um 1      5.2
Root buffer, 0.4 um from the next                1      20.9
Level 0                                          2      28.5
Level 1                                          4      38.3
Level 2                                          2      32.4
Level 3                                          2      26.0
Level 4                                          10     57.1
Leaf buffer to the flop                          10     40.3
Total                                                   248.7
================================================ ====== ======

Leaves of 20 flops give 225 leaves, and the builder's 30 um diameter gives
278, to which the four memory tap buffers are added. Two branching levels of
up to 17 loads each reach 289, so three buffers from the pin to a flop would
suffice by fanout. The wire sets the floor instead. The 232 um to the farthest
flop take about 105 ps on an ideal repeated line, 141 um at 0.437 ps/um on M5
and 91 um at 0.471 ps/um on M4, and need two or three repeaters, as many as
the fanout needs. A leaf buffer drives about 20 flops where a repeater drives
one input, and today's leaf stages take up to 64 ps against 44 ps for a
settled 100 um stage on M5, so the leaf adds up to about 20 ps. The
partition's floor is therefore about 105 to 125 ps, against 201 to 264 ps in
run t28. It counts no load for the branching, which the repeaters of an ideal
line do not carry.

A root that fans out to all the branch buffers cannot reach that floor. The
H-tree from the core centre to 16 tiles of 56 x 35 um holds about 760 um of
wire, or about 140 fF, where a settled M5 stage of 100 um drives 17 fF. Four
buffers from the pin to a flop is the practical minimum.

Gap and plan
------------

The block must lose 85 ps to meet the limit with 20 ps of margin. The trunk
sits about 100 ps above its floor and the partition 140 to 160 ps above its
own. The plan below brings the block to 565 ps at the latest flop, 30 ps under
the limit, so that the margin of 20 ps is kept even if one part comes in 10 ps
over its figure.

================================== ============ ========== ======
Part                               Run t28      Floor      Plan
================================== ============ ========== ======
Corner pin to partition pins       387 to 397   290        345
Partition pin to latest flop       201 to 264   105 to 125 220
Corner pin to latest flop          660.4        395 to 415 565
================================== ============ ========== ======

The trunk keeps its balanced shape and its BUFx16f in SLVT at double width.
The buffers on M6 stand every 175 um instead of 240 um, which keeps the delay
per um and lowers the slew at their inputs from about 86 to 53 ps at SS, and
those on M7 every 200 um. The trunk's nets are routed ahead of the signal
route as fixed double-width wires on M6 and M7, with via stacks at each
buffer, so that the router can neither move them to other layers nor detour
them. The stage's estimate of 331 ps (run t31) and global route's 341.8 ps
(run t20) make 345 ps the trunk's figure, and its extracted arrival at the
partition pins must be checked against it before the partition's share is
used.

The partition's tree drops from seven buffers to four. The pin's wire to the
core centre becomes a fixed double-width wire on M5. The root buffer there
drives four quadrant buffers, each quadrant buffer drives four tile buffers,
and each of the 16 tile buffers drives up to 18 leaves of up to 20 flops. This
removes three stages, the root buffer's back-to-back twin of 20.9 ps among
them, at the cost of heavier loads on the remaining ones. With the root's
254 um of branches on double-width M4 and M5 at about 52 ps, the quadrant
stage at about 38 ps like today's level 1, the tile stage at about 65 ps like
today's level 4 with more load, and the same leaf, the latest flop comes about
200 ps after the pin on the stage's estimate, and 220 ps is its figure after
route. The earliest flop moves earlier by about the same amount, since the
levels removed are common to all flops, so the partition's spread stays near
today's 62 ps against 80 ps. The partition pins stay within 10 ps of each
other and the top's registers are still tapped to the partitions' mean flop
arrival, so the block-wide skew stays near today's 89.4 ps against 100 ps.

The memory taps keep their method. Each sub-bank's tap buffer climbs from the
nearest leaf net until its memories lead the flops' mean by 40 ps. One step up
the new tree is 38 to 65 ps, coarser than today's, so a tap that overshoots by
more than a third of a stage is to be put back one level and given a delay
buffer to reach the lead.