Partition: band padding, scaled wire capacitance, shift-mode hold and a repair stage after routing (trial)
=========================================================================================================

A trial of the partition flow on a branch of its own, in a build folder of its
own, from synthesis's netlist of the second revision to the first router
passes, 5 threads on cores 10 to 14 beside the top's runs. It carried every
fix that runs p11 and p12 called for at once:

- ``flow/band.tcl``: after the band step's first legalization, the cells of
  every 10 um square of the band above 55% cell area get one site of padding
  on each side, and the legalizer runs again (2,915 cells in 8 squares).
- ``flow/rc_scale.tcl``: each routing layer's capacitance and the signal
  wire's scaled by 1.2, the ratio of extracted to estimated wire capacitance
  in run p12.
- ``flow/cts.tcl`` and ``flow/global_route.tcl``: ``repair_design`` with
  ``scan_en`` and ``test_mode`` released from their case analysis, as the
  placement stage already did.
- ``flow/cts_shift.tcl`` after the tree: hold repaired in shift mode.
- ``flow/eco.tcl`` between detailed route and finish: extraction, repair of
  slew, capacitance, setup and hold on the routed wires, legalization of the
  new and resized cells alone, and a detailed route of the nets whose pins
  changed.

The trial was stopped in the router's second pass so that the top's detailed
route could take every core (run t26). Nothing of it is in the committed flow;
the branch keeps it.

Figures
-------

==================================== ==================== ====================
Figure (SS)                          runs p10, p11        trial
==================================== ==================== ====================
densest 10 um square of the band     72% (placed)         60% (after the band
                                                          step, before repair)
tree stage setup                     -3.1 ps (1)          -21.5 ps (1)
flop clock, earliest / mean / latest 221 / 240 / 275 ps   230 / 255 / 287 ps
shift-mode hold before repair                             -85.6 ps (30), fixed
                                                          with 216 buffers
global route setup                   -16.2 ps (5)         -134.8 ps (42)
router faults after the first pass   18,944               19,348
==================================== ==================== ====================

The padding lowered the densest square but not the router's first pass. The
scaled capacitance made every estimate slower (the clock by about 15 ps), and
global route's repair left one memory input path at -134.8 ps: a BUFx3
driving 50 fF of wire to the data macro's write data, 289 ps on one stage,
which the repair did not split.

Repair on the routed wires, tried alone
---------------------------------------

``flow/eco.tcl`` was run on a copy of run p11's routed database (3 threads):

::

   before: setup -40.8 ps (230 endpoints), hold -19.8 ps (1)
   [INFO RSZ-0034] Found 153 slew violations.
   [INFO RSZ-0038] Inserted 207 buffers in 153 nets.
   final |  0 | 68 | 2 | 0 | 11 | +0.0% | -6.075 | -6.1 | -6.1 | 1 | port0_req_credit
   [INFO RSZ-0032] Inserted 122 hold buffers.
   max displacement 34.6 u
   eco: ... 764 nets to route again
   Completing 10% with 0 violations.

The estimate after the repair was -6.1 ps at one output. The detailed route of
the 764 changed nets had reached 10% of its first pass with no fault after
five minutes when it was stopped for memory (17 GB beside two other routes).
Started again alone on one thread, the same route counted faults by the
hundred thousand::

   Completing 10% with 0 violations.
   ...
   Completing 50% with 634753 violations.

and was stopped. The database had 3,561 faults before the repair, so the
stage's route undoes far more than the 764 nets it was given; the cause has
not been found (candidates: the fill removed and placed again around routed
wires, and the router's handling of wires kept from the earlier route). The
stage is not usable as written, and no extracted figure came from it.

Next
----

The densest squares have to come down by more than padding does: the band's
ends at x < 30 um and x > 190 um hold almost no cells. The scaled capacitance
is kept for the trial's next run but judged at global route against the
extracted figures, and the repair stage is run to the end on a routed
database.
