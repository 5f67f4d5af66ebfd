Partition: run p19's detailed route and its first repair round
==============================================================

Run p19's global route (``7_1_grt.odb``, -141.3 ps after repair) was routed
in detail at 8 threads on cores 0 to 7. The router counted 19,319, 5,476,
5,318, 934, 160, 26, 16, 16, then 3 from the ninth pass to the forty-eighth
and 2 after the fifty-first, in 89 minutes (peak 18.7 GB). Both faults are M4
shorts of a net with sub-bank 2's low data macro, 50 to 90 nm inside its
east edge at its write data pins::

   violation type: Short
     srcs: inst:g_sub_bank[2].u_sub_bank/u_low_ram/u_macro net:g_sub_bank[2].u_sub_bank/write_data[125]
     bbox = (131.6530, 78.4320) - (131.7400, 78.4560) on Layer M4

The first repair round (func mode) read the extracted route at -90.3 ps at 89
endpoints (global route's estimate: -141.3 ps at 93), still led by sub-bank
0's write data. It put 165 buffers on 144 slew misses and brought its own
estimate to -59.3 ps at 17 endpoints, then hold repair added 15 buffers in
shift paths: 196 cells added, 29 resized, 412 nets to route again, the two
faulted nets among them.

Pin without access point
------------------------

The round's detailed route stopped in its second pass, twice::

   [ERROR DRT-1231] Pin g_port\[0\].u_queue/body_write_data\[0\]\[122\]$_DFFE_PP_/SE does not have access point

The scan flop was not among the changed cells. A first fix routed the nets of
every cell that abuts a new, moved or resized cell again as well (312 more
nets); the route stopped on the same pin. The stage now catches DRT-1231,
routes the named pin's net again, globally and in detail, and starts the
route again, at most three times (``flow/route_repair.tcl``).

On the third start the catch worked: the route stopped on the pin in its
second pass, the SE net (``net13268``, 15 pins) was routed again and the
route started over. The restarted route's first pass counted 23,994 faults
(11,572 on the first start, from the same database), its second 8,996 (2,741
on the first start) and its third 8,660, when it was stopped. The first
pass's faults by type show what went wrong: end-of-line keep-outs on M2 rose
from 1,230 to 6,192 and rechecks from 424 to 2,457.

A first fix moved the detailed route of the touched nets to a stage of its
own (``flow/incremental_route.tcl``), which wrote the database anew after
such a stop and was started again by make in a fresh session. Its second
start counted 21,253 faults after the first pass, no better. The database
that it had written held no wire at all (33,227 nets, every one without a
wire and with its guides): the router takes every wire out of the database
when it starts and puts them back only at its end, so that a stop leaves a
partition without wires, and a restart from it is a route of the whole
partition.

The route stage now leaves its start database as the repair round wrote it.
On DRT-1231 it adds the pin to a mark beside that database and fails, and
make starts it again in a fresh session, at most four times. The next start
routes the marked pins' nets again globally before the detailed route, and
fails outright if the router stops on a marked pin once more.

The round was then run again: the repair stage as before (the same 196
cells added, 29 resized, 412 nets), and the route stage started directly
with the known pin in its mark, as make's second start would be (8 threads,
cores 0 to 7). Its first pass counted 11,570 faults against 11,572 on the
first start, and it went past the point where the router had stopped::

   incremental route: g_port\[0\].u_queue/body_write_data\[0\]\[122\]$_DFFE_PP_/SE stopped an earlier start, net13268 routed again

====== ======== ====== ======== ====== ======== ====== ========
Pass   faults   Pass   faults   Pass   faults   Pass   faults
====== ======== ====== ======== ====== ======== ====== ========
0      11,570   2      2,272    4      862      6      679
1      2,761    3      1,106    5      759      7      673
====== ======== ====== ======== ====== ======== ====== ========

After 105 minutes and eight passes the count had flattened at 673, most of
them M2 shorts (211) and end-of-line keep-outs (135), and the last passes
took about 9 minutes each. The route was still running at this record, so
whether it ends clean is not known. Run p16's repair round had reached 0
after twenty passes in about 70 minutes.

Sign-off of the route before repair
-----------------------------------

To measure the route as it stands, and to give the ECO stage and the top
routed views, the detailed route's database (``7_2_route.odb``) went through
the finish stage in place of the fix round's, then GDS, the hand-off views
(one corner a session) and one whole ``signoff run`` (65 minutes, 3 jobs).
It is not a product of the committed flow, which repairs the route first,
and it was not recorded with ``--record``::

   FAIL  routing      5 of 6 items passed, 2548 s
           fail rules/Short/M4: 2 in .../routing/violations.txt: g_sub_bank[2].u_sub_bank/net7690 and
           inst:g_sub_bank[2].u_sub_bank/u_low_ram/u_macro at 131.709 82.284 um, ...
   FAIL  clocks       16 of 17 items passed, 2473 s
           fail pending/*: nothing fails under the pending row spm_partition:clocks: remove the row
   OPEN  slack        34 of 36 items passed, 1274 s
           fail output_setup/func/SS: -0.004167 ns (at least 0), g_port[0].u_return/response_avail$_SDFF_PN0_/QN
           to port0_rsp_avail; 2 of 569 endpoints miss
           fail setup/func/SS: -0.090297 ns (at least 0), g_sub_bank[0].u_sub_bank/check_port[0]$_SDFF_PN0_/QN to
           g_sub_bank[0].u_sub_bank/u_low_ram/u_macro/wd_in[3]; 86 of 11111 endpoints miss
   OPEN  electrical   13 of 19 items passed, 1272 s
           fail slew/func/SS: 392 pins over; worst g_sub_bank[0].u_sub_bank/wire12952/A 0.7503 ns (at most 0.25)
   SIGNOFF FAIL spm_partition (not signed off): 24 passed; failed: routing, clocks; open: slack, electrical, record

Layout versus schematic, DRC, equivalence with the netlist and the RTL, the
grid, IR drop, power, crossings, the bench on the netlist and gate-level
simulation pass. The flop clocks now meet the slew and skew limits in every
corner (run p16 had four pins at 75.2 ps of slew at TT), so the pending row
for them is removed. Hold passes in both modes (+3.2 ps at FF). The slew
misses are the long write data nets that the repair round buffers (165
buffers on 144 nets in its estimate), and the two shorts are nets that it
routes again.

============================ ====================== ======================
Figure                       run p16 (repaired)     run p19 (before repair)
============================ ====================== ======================
setup at SS                  -78.0 ps (35)          -90.3 ps (86)
output ports at SS           -5.7 ps (17)           -4.2 ps (2)
hold at FF                   -6.1 ps (1)            +3.2 ps
slew over 250 ps at SS       65 pins                392 pins
flop clock slew at TT        75.2 ps (4 pins)       passes
router faults                0                      2
cell area                    4,485 um2              4,535 um2
wire                         453,530 um             448,250 um
============================ ====================== ======================

Not run: the end of the func round's route, the shift-mode and fix rounds, and
a sign-off of their result.

Every net routed again after the first round
--------------------------------------------

Started again from the untouched database with the same mark, the round's
route of the touched nets repeated its earlier counts exactly (11,570 after
the first pass), so it was stopped. The route stage now takes
``ROUTE_ALL_NETS = 1`` from the repair rounds (not from the ECO stage): when
any net changed, it takes the wires of every signal net out (32,696 nets)
and routes them all in detail on their kept global routes. Run so at 8
threads, the router counted 21,158, 6,573, 5,973, 1,847, 946, 685, 504, 406,
351, 274, 216, 113, 95, 78 (three passes), 22, 20, 17, 15, 9, 8 and 7 after
42 passes (the partition's own route from its global route: 19,319, 5,476,
5,318, 934, 160, 26, then 3 and 2), and was still running at this record. The touched-net route had stood at 633 after
nine passes. Not run: the shift and fix rounds, finish, views and sign-off of
the repaired route.
