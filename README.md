# Fiddlehead-SPM

Fiddlehead-SPM is the shared tensor scratchpad of one accelerator core and the
crossbar that connects its four engines to it. It holds 256 KB as 16,384 lines
of 128 bits in 32 sub-banks and serves one line per port per cycle on two
matrix ports, a vector port and a DMA port at 1.06 GHz (SS, 0.63 V, 100 C) in
ASAP7. Every line carries hazard state, so that operations whose accesses
conflict wait for each other's release. A register ring on its own 200 MHz
clock sets the tile pitch of the address swizzle, reads stall and error
counters and clears the hazard state.

The design has two levels. The top (`spm_top`) holds the port stages with the
swizzle, the issue and return hub at the centre of the spine and the ring's top
node. The partition (`spm_partition`) is hardened once and placed eight times.
It holds four sub-banks, each with two 256x128 data macros, a 64x64 hazard-state
macro and a four-port round-robin arbiter, together with the port queues, the
return buffers and a ring node.

![Routed partition](doc/images/partition_routed.png)

The picture is the finished partition of run p16, routed without a fault,
drawn with its signal wires (supply and cells hidden): eight data macros in
four columns along the south edge, the channels between them with the
sub-banks' logic and wires, the band along the spine edge to the north, where
the port logic's wires run east and west, and the ring pins on the short
edges. The picture was drawn by `flow/image.tcl` from the run's final
database and scaled to 1,000 pixels.

![Routed top, the spine at the hub](doc/images/top_routed_spine.png)

The second picture is a window of the routed top of run t26 (x 400 to 560 um,
y 140 to 240 um): the spine between the two rows of partitions at the hub,
drawn with its wires after one pass of the detailed router. The spine's
horizontal buses fill its M2 and M4 from edge to edge, and 96% of that
route's 54,657 faults lie in the spine. The placed partition of run p05 is in
`doc/images/partition_placed.png` and the top's placement density of run t29
in `doc/images/top_placed.png`: the 110 um spine, with the hub's fences still
the densest part at its middle.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup at SS, func, placed | WNS no worse than -47 ps (5% of 0.943 ns) | +1.4 ps worst slack, no failing endpoint | p09 |
| Partition setup and hold after the tree, global route | setup 0 at sign-off, hold 0 | setup -16.2 ps (5 endpoints), hold +9.7 ps at FF | p10 |
| Partition, routed in four passes and extracted (3,561 router faults left) | setup 0, hold 0 | setup -40.8 ps (230 endpoints), hold -19.8 ps at SS and -12.4 ps at FF (1 endpoint) | p11 |
| Partition with the band spread, global route after repair | setup 0, hold 0, no overflow | setup -63.1 ps (491 endpoints), hold +7.7 ps at SS and +1.9 ps at FF, no overflow after 28 rounds | p15 |
| Partition detailed route | no router fault | 1 fault after 64 passes (868 after the fourth; run p14: 3,532 after the fourth, 2,424 after the sixth) | p15 |
| Partition after the repair and fix rounds, routed and extracted | no router fault; setup 0, hold 0 | 0 faults, sign-off's routing, drc and lvs pass; setup -78.0 ps (35 endpoints), outputs -5.7 ps (17), hold -6.1 ps at FF (1); slew over 250 ps at 65 pins | p16 |
| Partition placement with the pin fixes before the route (ties at their loads, inputs buffered at their pins, output registers beside their pins) | WNS no worse than -47 ps | +0.1 ps worst slack | p18 |
| Partition tree stage with ICGx5 macro clock gates and the write clocks delayed there | setup 0, hold 0 | setup -20.9 ps (16 endpoints, output ports and one state macro input), hold +9.9 ps at FF; flop clock spread 39.2 ps | p18 |
| Partition global route after repair, same tree | setup 0, hold 0, no overflow | setup -141.3 ps (93 endpoints, the port queues' slot selects to the far sub-banks' data macros), hold +1.6 ps at FF, no overflow after 20 rounds | p19 |
| Partition detailed route of the same global route | no router fault | 2 faults after 51 passes in 89 minutes at 8 threads (19,319 after the first, 3 after the ninth), both M4 shorts against sub-bank 2's low data macro beside its pin edge | p19 |
| Partition route of run p19, extracted, before the first repair round | setup 0, hold 0 | setup -90.3 ps (89 endpoints), hold +0.1 ps at FF; the round's own estimate after repair -59.3 ps (17); its detailed route stops on a pin without access point (DRT-1231); restarted from the untouched database with that pin's net routed again, it passed the stop and stood at 673 faults after eight passes, unfinished | p19 |
| Partition whole sign-off of run p19's route without the repair rounds | SIGNOFF PASS | FAIL: 24 checks pass (lvs, drc, equivalence, grid, IR drop, bench, gate-level simulation among them), flop clocks now within their limits; routing 2 faults, setup -90.3 ps (86 endpoints), outputs -4.2 ps (2), hold +3.2 ps at FF, slew over 250 ps at 392 pins | p19 |
| ECO stage on run p19's route | at most 150 cells added, 1% moved; route clean | 76 gates (25 spares, 51 new cells), 8 removed, new cells legalized within 2.6 um, 162 nets routed again; 7 router faults after six passes, 2 of them the base route's, stopped | e01 |
| Partition tree stage with the sub-banks' write data selects held over their own columns | setup 0, hold 0 | setup -4.3 ps (17 endpoints), hold +9.8 ps at FF (every sub-bank cell held: -7.9 ps); global route had overflow after 34 rounds (69 with every cell held), against 20 rounds to none without | p21, p20 |
| Top spine layers at global route of the placed top | (routability of the spine) | peak guide share M2 / M4 / M6 45 / 42 / 28% with the spine layer plan, 62 / 41 / 10% without; no overflow | t32 |
| Top after the tree | setup 0, hold 0 | setup +52.1 ps, hold +29.8 ps at SS and +8.0 ps at FF; shift-mode hold +31.1 ps at SS and +10.1 ps at FF | t29 |
| Top tree and global route on run p19's routed partition views | setup 0, hold 0, no overflow | setup +13.2 ps, hold +30.1 ps at SS and +7.2 ps at FF, no overflow; insertion to the latest flop 571.7 ps at SS (estimate, partition pins at 331 ps) | t33 |
| Top with globally routed wires, after repair | setup 0, hold 0, no overflow | setup +53.7 ps, hold +31.3 ps at SS and +10.0 ps at FF, no overflow | t29 |
| Nets across each edge of the hub fences at global route | (routability of the spine) | 1,942 and 1,929 with the return merge (third revision, after the tree); 3,269 and 3,310 before | t31, t29 |
| Top, one router pass (54,657 faults left) and extracted | setup 0, hold 0 | setup -120.1 ps (34 endpoints), hold -221.7 ps at SS and -321.1 ps at FF | t26, t27 |
| Top detailed route, first pass | no router fault | third revision: 35,588 faults (31,551 by the router's count; second revision 90,738 by count) | t31, t29 |
| Top detailed route with the spine layer plan, first pass | no router fault | 24,440 faults after the first pass (20,076 by the router's count), against 35,588 (31,551) without the plan; most shorts now on M6 | t33, t31 |
| Scan shift through the routed netlists | every chain intact | partition 8 chains, 4,709 flops; top 72 chains, 42,398 flops | p12, t27 |
| Top setup at SS, func, placed | WNS no worse than -47 ps | +69.3 ps worst slack, no failing endpoint | t29 |
| Throughput | at least 4,000 lines per 1,000 cycles | 4,000 | bench `workload` |
| Read latency | at most 8 cycles | 8 | bench `workload` |
| One port into one partition | one line a cycle | 1,000 lines per 1,000 cycles | bench `streams` |
| Partition cells | about 21,000 | 23,103 synthesized, 25,275 placed | p08, p09 |
| Top cells | about 29,000 (specification, *Top size*) | third revision: 29,135 synthesized, 47,118 placed; second revision: 22,960 synthesized, 44,076 placed | t31, t29 |
| Macros | 96 | 96 (8 data and 4 state macros in each partition) | synthesis |
| Flops | at most 4,800 a level (8 chains of 600) | partition 4,709, top 4,722 (third revision) | p08, t31 |
| Scan chains | 8 a level, at most 600 flops | partition 588 to 589, top 590 to 591 | p08, t07 |
| Partition utilization | 50% | 49.9% at the floorplan, 50.5% placed | p09 |
| Partition outline | aspect about 1:1.6 | 229.986 x 145.530 um (1:1.58), core 225.666 x 141.210 um | p09 |
| Top outline | two rows of four, channels at most 12 um | 963.360 x 412.128 um (397,027.6 um2), channels 10.8 um, spine 110 um | t29 |
| SLVT share | at most 32% | routed: partition 26.4%, top 17.6% | p12, t26 |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 and 17, top 27 and 20 | `signoff --only mutants` |
| Line and branch coverage | 90% each | partition 99.4% and 98.4%, top 99.6% and 98.4% | `signoff --only coverage` |
| Insertion delay | 595 ps from the corner pin, 350 ps in a partition | flat timing of both routed levels: 660.4 ps to the latest flop at SS (missed; partition pins at 387 to 397 ps, flops up to 264 ps behind them), 503.7 ps at FF; 588 ps at the top's tree stage (estimate); floors of an ideal repeated line about 290 ps for the trunk and 105 to 125 ps in a partition (estimate, *Clock insertion* in the timing budgets) | t28, t29 |
| Skew | 100 ps block-wide, 80 ps in a partition | flat timing: block-wide 89.4 ps at SS and 81.5 ps at FF, 61.9 and 55.0 ps in each partition (the 9 scan lockup latches counted apart); block-wide 64 ps at the top's tree stage (estimate) | t28, t29 |
| Static IR drop | 1.0% partition, 2.0% top | partition passes; top 0.99% on VDD and 0.92% on VSS | p12, t28 |

The table's figures come from the runs named, made between commits 0553d20
and the commit that records runs e01 and t33. Timing figures rest on the macros'
typical-only timing views with a 10% derate; those of placement, the tree and
global route rest on wire estimates, and only the rows that name extraction
or flat timing on routed levels come from extracted wires.

## State

Closed: the specification and interface with their design reviews, the
protocol models, the partition's RTL in its second revision (frozen at commit
56cc1aa, see the specification's *RTL freeze*), the top's RTL in its third
revision with the return merge (*Return merge*; proven equivalent at the hub
response register by k-induction), the testbench (every run passes, mutants
and coverage meet their bars at both levels and run in CI), constraints for
both modes, placement of both levels within 5% of the period, global routing
of both levels without overflow, the partition's clock tree in SLVT, a top
clock tree stage with shift-mode hold repair, a four-state simulation after
reset, a scan shift simulation that passes through every chain of both routed
levels and fails on a broken one, and a flat timing script that fails on its
bad inputs and has run on both routed levels. The ECO revision (the DMA
starvation guard) is specified, and its RTL, reference model and bench
patches in `eco/` pass every bench run. Its five guard runs judge the guard
from the top's ports and the reference model alone, fail on the base RTL and
kill ten of eleven mutants of the guard (one argued equivalent). One trial
covers a DMA read that fails its check for want of a place and continues the
wait count that the next younger request started, so that it wins against
round-robin after three cycles of its own (specification, *Squash and
parking*).

Open: neither level is signed off. The partition had a clean route (run
p16): its band is spread after global placement (run p15), every output pin
has a buffer, vias are kept off the memories' pin edges, and two rounds of
repair on extracted wires after detailed routing ended with no router fault.
Its whole sign-off run passed routing, drc and lvs, but setup missed by 78.0
ps at 35 endpoints (a state macro's read data to a data macro clock gate),
the outputs by 5.7 ps, hold by 6.1 ps at one scan input at FF, and 65 pins
exceeded the slew limit. Each repair round after the route routed its changed
nets again through the crowded band, with detours, so timing has to close
before the detailed route.

The flow now makes sign-off's pin findings before the route (run p17):
ties at their loads, inputs buffered and output registers moved to their
pins, the state macros' write clocks delayed in the tree stage, and macro
clock gates whose enable asks half the setup time. Placement then meets
timing and the tree stage misses only at output ports, by 20.9 ps (run p18).
Global route after repair still misses by 141.3 ps at 93 endpoints (run p19):
the port queues' slot selects reach the far sub-banks' data macros through
write data selects that the band's spread step draws back between the port
queues, about 130 um from the macros, whose wires then detour along the
core's foot. Its detailed route ended with 2 faults after 51 passes. Held
over their own columns, the selects gain at the tree stage (-4.3 ps), but
global route then no longer ends without overflow (runs p20 and p21), so the
spread step is as it was.

Run p19's route, taken to sign-off without its repair rounds, passes 24 of
the command's checks, lvs, drc and equivalence among them, and its flop
clocks now meet their slew and skew limits. It fails on the route's 2 faults
and misses setup by 90.3 ps at 86 endpoints, the outputs by 4.2 ps, and the
slew limit at 392 pins on the long write data nets. The first repair round
buffers those nets, but its detailed route stops on a scan flop's pin
without access point (DRT-1231). The router has then taken every wire out
of the database, so a restart from what it leaves routes the whole partition
again (21,253 faults after the first pass against 11,572). The repair rounds
and the ECO stage now hand their global routes to a route stage of their own
(`flow/incremental_route.tcl`), which marks such a pin and is started again
by make from the untouched database, with the pin's net routed again. So
restarted, the round's route went past the stop and stood at 673 faults after
eight passes (run p19), unfinished at this record.

The top's third revision brings each half's return data into the hub as one
bus, so 41% fewer nets cross the hub's edges at global route (run t31), but
its first detailed router pass left 31,551 faults by the router's count,
too many for a route within four hours. A layer plan for the spine now
moves its long buses from M2 to M6 at global route (run t32, peak shares on
M2, M4 and M6 from 62, 41 and 10% to 45, 42 and 28%). On run p19's routed
partition views the top's tree and global route meet setup and hold without
overflow, with the latest flop at 571.7 ps by estimate (run t33), and the
router's first pass left 24,440 faults, 31% fewer than run t31's, with the
most shorts now on M6. Flat timing of the routed levels meets both skew limits and
misses insertion, 660.4 ps against 595 (run t28); the floors of each part and
a plan for 595 ps are derived in the timing budgets, not yet built. Each miss
stands in `signoff/pending` with its figure.

The ECO stage (`eco/eco_partition.tcl`) wrote the guard into run p19's
route with 25 spares and 51 new cells and routed its 162 nets again (run
e01). Its detailed route came down to 7 faults in six passes, two of them
the base route's own, and was stopped, so no ECO database was written. Make
has targets for the ECO revision's netlist, final database, SPEF, GDS and
views and two sign-off configurations of its own (`spm_partition-eco`,
`spm_top-eco`), none of them run on a routed database yet. The ECO
revision's design, bench, coverage and mutants checks pass. No hand-off view
of a signed-off level exists.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
a run that ends in SIGNOFF PASS is signed off. It also needs OpenROAD,
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog and, for `make model`, rumur (Debian package).

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the function checks of both levels (lock, design, bench, mutants,
coverage), the partition through placement, the top's synthesis and floorplan,
early sign-off runs of both levels and the project's own floorplan and
threshold checks with their damaged cases, and ends with a line
`N passed, M failed`.

| Target | What it does |
|---|---|
| `make model` | protocol models in rumur (outside CI) |
| `make bench` | every testbench run in Verilator |
| `make synth-partition`, `make place-partition` | partition synthesis and placement |
| `make cts-partition`, `make route-partition`, `make gds-partition` | partition clock tree, routing, final database, SPEF and GDS |
| `make route-repair-partition`, `make route-fix-partition` | repair rounds on extracted wires after the detailed route, each routing its changed nets again and failing unless the route ends clean |
| `make eco-rtl`, `make eco-bench`, `make eco-partition`, `make eco-measure` | the ECO revision: patched RTL and bench, the guard written into the routed partition, and its cells added and moved against the base |
| `make eco-synth`, `make eco-finish`, `make eco-gds`, `make eco-views`, `make eco-gds-top` | the ECO revision's netlist from the patched RTL, final database, SPEF, GDS and views of its partition, and the top's GDS with it |
| `make final-views-partition` | the partition's abstract and Liberty views from its routed database, one corner a session |
| `make synth-top`, `make place-top`, `make groute-top` | top synthesis and placement against the partition's placed views, and timing with routed wires |
| `make cts-top`, `make route-top`, `make gds-top` | top clock tree, routing and GDS against the partition's hand-off views |
| `make early` | `signoff run --early` on both levels |
| `make signoff` | each level built to GDS and signed off, partition first, then the scan shift and four-state simulations and flat timing, for the base revision and then the ECO revision |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files, and a stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/design_review.rst`: review findings and the tests and runs that cover them
- `doc/integration.rst`: pins, clocks, budgets, resets, power, scan and views
  for chip integration
- `doc/protocol_models.rst`, `doc/timing_budgets.rst`, `doc/scan.rst`
- `runs/`: the run table and a record of each run that decided something;
  `runs/signoff.csv` holds the main figures of the last whole sign-off run,
  written by `signoff run ... --record`
