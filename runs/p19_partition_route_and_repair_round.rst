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
(11,572 on the first start, from the same database), and its second pass went
past the point where the first two starts had stopped and ended at 8,996
(2,741 on the first start). It was still running in its third pass when this
record was written, so its end, and whether it ends clean, is not recorded.

====================================== ==================== ====================
Figure (SS)                            global route (p19)   extracted route
====================================== ==================== ====================
setup                                  -141.3 ps (93)       -90.3 ps (89)
setup, repair's own estimate           -                    -59.3 ps (17)
hold at FF                             +1.6 ps              +0.1 ps
router faults                          -                    2
====================================== ==================== ====================

Not run: the shift-mode and fix rounds, finish and sign-off on this route.
