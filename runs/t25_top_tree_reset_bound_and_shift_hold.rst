Top: tree stage with the reset bound, the partition's flop arrivals and shift-mode hold
======================================================================================

``make cts-top`` (10 threads, cores 0 to 9) on the placed top, which was placed
again from synthesis because the functional SDC changed, with the hand-off
views of the routed partition of run p11 written again (one corner a session).
Three changes came from run t24.

Reset bound
-----------

Run t24's nine worst setup endpoints were ``rst_n`` paths that ended at the
reset stages' test-mode selects::

   Endpoint: u_reset_stage/_5_/A1 (internal path endpoint)
   Path Group: path delay
   ...
   -171.2   slack (VIOLATED)

``rst_n`` also reaches each reset stage's select, which passes the port in test
mode. With ``test_mode`` held at 0, the select's input from the port has no
arc onward, and the timer ended the ``set_max_delay -from [get_ports rst_n]``
bound there. No flop captures the port through that input in functional
mode. The bound now reads ``-to [all_registers -data_pins]``, the first flop of
the reset synchronizer being the only register that the port reaches with
``test_mode`` low; ``ring_rst_n`` is treated the same way. After the change
the stage reports no path delay endpoint at a select.

Flop arrivals of the partition
------------------------------

Run t24 balanced the top's flops to the middle of the view's own clock tree
range (156 to 259 ps at SS). The Liberty view's earliest figure counts every
clock sink, the clock gates and macros included, which the macro taps clock
early. The hand-off view stage now also writes the clock arrival at the
partition's flops from its clock pin, in the same one-corner session
(``final_views/spm_partition_<corner>_clock.txt``)::

   SS  clock_min_ps 192.8 clock_mean_ps 216.0 clock_max_ps 255.8 flops 4500
   TT  clock_min_ps 149.0 clock_mean_ps 169.7 clock_max_ps 207.1 flops 4500
   FF  clock_min_ps 124.7 clock_mean_ps 144.6 clock_max_ps 180.5 flops 4500

These lie about 20 ps below the partition's own final report (215 / 238 /
277 ps at SS), which times the clock port with its driving cell; the views
are written without drivers, as the top supplies its own. The tree stage
reads them (and fails when they are missing or unparsed) and balances the
top's flops to the partitions' mean flop arrival.

Shift-mode hold
---------------

The functional SDC holds ``scan_en`` and ``test_mode`` low, so no stage
repaired hold in shift mode, and the partition's sign-off run found shift-mode
hold misses that the flow had never seen. ``flow/cts_shift.tcl`` now reads the
tree stage's database with the shift-mode SDC and repairs hold at both
corners.

The first version estimated the clock wires with the platform's clock wire
(51 ohm/um) and without the top's trunk model. The flops' clock arrival came
to 934 to 1,199 ps at SS, against 328 to 557 ps in the tree stage's own
estimate, and the repair inserted 6,478 hold buffers at 869 endpoints
(worst -508 ps) that were not real. That database was discarded. The session
now estimates clock wires as the tree stages do (M5, and at the top the
trunk's own wiring from ``flow/trunk_rc.tcl``, which the tree stage now shares).

Figures
-------

=================================== ================ ================
Figure (SS unless stated)           t24              t25
=================================== ================ ================
partition clock pins                328 ps           328 ps
partition flops from the pin        156 / 259 ps     193 / 256 ps
                                    (view's arcs)    (flops)
top flops, earliest / mean / latest 501 / 538 / 546  516 / 539 / 557
latest flop (insertion, limit 595)  587 ps           584 ps
block-wide skew (limit 100)         104 ps           68 ps
setup WNS after the stage           -171.2 ps (9)    -1.7 ps (1)
hold WNS after the stage, FF        +9.2 ps          +9.6 ps
hold buffers (functional)           4,013            4,048
shift-mode hold before / after, FF                   -43.5 ps (15) / +10.0 ps
shift-mode hold buffers                              94
=================================== ================ ================

The trunk's wires are the stage's estimate. Run t20's routed trunk reached the
partition pins 14 ps later than the estimate, which would put the latest flop
near 598 ps; the flat timing on the routed top decides it.
