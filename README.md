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

<img src="doc/images/top_routed.png" width="640" alt="Routed top">

The picture is the whole routed top of run t42, drawn with its signal wires
by `flow/image.tcl`: eight partitions in two rows of four, and the 110 um
spine between them with its buses. Its detailed route ended with no fault
after ten passes; the top is not signed off (see *Open*). The window of run t26's spine, the partition's picture and the
placement pictures are in `doc/results.rst`.

## Targets and results

| Target | Limit | Measured | Run | ECO revision |
|---|---|---|---|---|
| Partition setup at sign-off | setup 0 | met at every endpoint in both modes and corners after the repair rounds and the skew stage (SIGNOFF PASS); the fixed route before that stage -42.6 ps (21 endpoints) | p27 | not run |
| Partition hold at sign-off | hold 0 | +5.3 ps at FF | p27 | not run |
| Top setup at sign-off | setup 0 | -40.4 ps at SS (13 endpoints, the return merge into the matrix 0 hub) on the routed top with no router fault, on the signed-off partition's views; +16.9 ps at its global route | t42 | not run |
| Top hold at sign-off | hold 0 | -24.3 ps at FF (250 endpoints, led by `scan_in` into the partitions) and -1.3 ps at TT on the same route; +30.0 ps at SS and +8.1 ps at FF at its global route | t42 | not run |
| Partition router faults | no router fault | 0 faults after the repair rounds and the skew stage, sign-off's routing, drc and lvs pass on the fixed route; the base route 0 after 35 passes, its func round's route of every net 0 after 17, the shift, fix and skew stages' routes of their touched nets 0 after 5, 9 and 7 | p26, p27 | 7 after six passes, 2 of them the base route's, stopped (e01) |
| Top router faults | no router fault | 0 after ten passes (19,363 after the first), 52 minutes at 14 threads; sign-off's routing passes | t42 | not run |
| Insertion delay | 595 ps from the corner pin, 350 ps in a partition | flat timing of both routed levels: 660.4 ps to the latest flop at SS (missed), 503.7 ps at FF, partition pins at 387 to 397 ps and flops up to 264 ps behind them; 571.7 ps at SS at the top's tree stage (estimate, partition pins at 331 ps) | t28; t33 | not run |
| Skew | 100 ps block-wide, 80 ps in a partition | flat timing: block-wide 89.4 ps at SS and 81.5 ps at FF, 61.9 and 55.0 ps in each partition | t28 | not run |
| Static IR drop | 1.0% partition, 2.0% top | partition passes; top 3.22% on VDD and 3.01% on VSS (missed), worst in the strips at the die's ends where the strap stacks are removed, 2.02% and 2.27% between them | p12, p19; t42 | not run |
| SLVT share | at most 32% | routed: partition 30.6%, top 25.8% | p27, t42 | not run |
| Partition utilization | 50% | 49.9% at the floorplan, 50.5% placed | p09 | not run |
| Partition outline | aspect about 1:1.6 | 229.986 x 145.530 um (1:1.58) | p09 | not run |
| Top outline | two rows of four, channels at most 12 um | 963.360 x 412.128 um, channels 7.2 um and ends 10.8 um, spine 110 um | t29, t36 | not run |
| Partition cells | about 21,000 | 23,115 synthesized, 27,066 placed (missed) | p26 | not run |
| Top cells | about 15,000 (specification, *Top size*) | 29,197 synthesized, 45,119 placed (missed) | t40 | not run |
| Block cells | about 183,000 as placed, with 96 SRAMs | 261,647 placed, 8 x 27,066 in the partitions and 45,119 in the top (missed, 43% over) | p26, t40 | not run |
| Macros | 96 | 96 | synthesis | not run |
| Flops | at most 4,800 a level (8 chains of 600) | partition 4,709, top 4,722 (third revision) | p08, t31 | not run |
| Scan chains | 8 a level, at most 600 flops | partition 588 to 589, top 590 to 591; scan shift through the routed netlists: partition 8 chains, 4,709 flops, top 72 chains, 42,398 flops | p08, t07; p12, t27 | not run |
| Throughput | at least 4,000 lines per 1,000 cycles | 4,000 | bench `workload` | bench passes |
| Read latency | at most 8 cycles | 8 | bench `workload` | bench passes |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 and 17, top 29 and 20 | `signoff --only mutants` | passes, and 10 of 11 guard mutants are killed (one argued equivalent) |
| Line and branch coverage | 90% each | partition 99.4% and 99.2%, top 99.6% and 99.5% | `signoff --only coverage` | passes |
| ECO cells added and moved | at most 150 added, 1% moved | | | 76 gates (25 spares, 51 new cells), 8 removed, new cells legalized within 2.6 um, moved cells not measured (e01) |

The figures run by run are in `doc/results.rst` (*Results by run*).
The table's figures come from the runs named, made between commits 0553d20
and 9ee0afd, runs p26 and t40 and the function checks at commit 3e1ba12, runs p27 and t41 at
commits bc57b90 to 093dd65, and run t42 at commits 72972fb to ae03688. Timing figures rest on the
macros' typical-only timing views with a 10% derate. Those of placement, the
tree and global route also rest on wire estimates, and the others come from
extracted wires of the routed levels.

## State

### Closed

- The specification and interface with their design reviews, and the protocol
  models.
- The partition's RTL in its second revision, frozen at commit 56cc1aa
  (specification, *RTL freeze*).
- The partition is signed off: `make signoff-partition` ends in SIGNOFF PASS
  on run p27's database, with its figures recorded in `runs/signoff.csv`.
  The repair rounds after the route size slew drivers up before repair_design
  buffers what is left, repair setup by sizing and threshold swaps alone, and
  give failing captures later clocks where their launches and hold leave room
  (`flow/useful_skew.tcl`). A last stage after the fix round
  (`flow/route_skew.tcl`) takes later clocks, threshold swaps to SLVT, slew
  sizing and load splits judged on the fixed route's extraction alone, and
  routes only the touched nets around the kept wires. The result has no
  router fault, no setup, hold, slew or capacitance miss (hold +5.3 ps at FF),
  a flop clock spread of 47.2 ps and 30.6% SLVT. The later clocks move four
  data macros' clocks and sub-bank 3's state macro write clock off the lead
  that the tree gives them (architecture, clock plan); hold repair covers the
  pins that lost their margin.
- The top's RTL in its third revision with the return merge (*Return merge*),
  proven equivalent at the hub response register by k-induction. Each half's
  return data enters the hub as one bus, and 41% fewer nets cross the hub's
  edges at global route (run t31). Its reset stages pass the raw reset to
  their early output in `test_mode` as well, so that `ring_in_ready` falls
  at edge 2 of a raw ring reset (design review row U1).
- The testbench. Every run passes, and mutants and coverage meet their bars at
  both levels and run in CI.
- Constraints for both modes, placement of both levels within 5% of the
  period and global routing of both levels without overflow.
- The partition's clock tree in SLVT and a top clock tree stage with
  shift-mode hold repair.
- Sign-off's pin findings made before the partition's route (run p17): ties
  at their loads, inputs buffered and output registers moved to their pins,
  the state macros' write clocks delayed in the tree stage, and macro clock
  gates whose enable asks half the setup time. Placement then meets timing
  (run p18).
- A layer plan for the spine that moves the top's long buses from M2 to M6 at
  global route (run t32, peak shares on M2, M4 and M6 from 62, 41 and 10% to
  45, 42 and 28%).
- A route stage of its own for the repair rounds and the ECO stage
  (`flow/incremental_route.tcl`). A router stopped on a pin without access
  point (DRT-1231) has taken every wire out of the database, and a restart
  from what it leaves routes the whole partition again (21,253 faults after
  the first pass against 11,572). The stage therefore marks such a pin, and
  make starts it again from the untouched database with that pin's net routed
  again.
- A four-state simulation after reset, a scan shift simulation that passes
  through every chain of both routed levels and fails on a broken one, and a
  flat timing script that fails on its bad inputs and has run on both routed
  levels.
- The ECO revision (the DMA starvation guard) is specified, and its RTL,
  reference model and bench patches in `eco/` pass every bench run. Its
  design, bench, coverage and mutants checks pass.
- Five guard runs judge the guard from the top's ports and the reference
  model alone, fail on the base RTL and kill ten of eleven mutants of the
  guard (one argued equivalent). One trial covers a DMA read that fails its
  check for want of a place and continues the wait count that the next
  younger request started, so that it wins against round-robin after three
  cycles of its own (specification, *Squash and parking*).
- Make targets for the ECO revision's netlist, final database, SPEF, GDS and
  views, and two sign-off configurations of its own (`spm_partition-eco`,
  `spm_top-eco`).

### Open

- The top is not signed off. Each of its misses stands in `signoff/pending`
  with its figure. The partition is signed off (run p27), and its hand-off
  views are written from that database by `make final-views-partition`.
- Cell count. The block holds 261,647 cells as placed against about 183,000,
  43% over, and the top alone 45,119 against about 15,000. The hub request
  buffers take 12,592 cells, and the spine's repeaters and hold buffers double
  the top's synthesized count (specification, *Top size*).
- Ring reset release. Outside `test_mode` the bench accepts `ring_in_ready`
  back within 16 edges of a ring reset's release, looser than the edge that
  the interface gives (*Resets*). In `test_mode` it checks edge 2.
- Top IR drop. The routed top drops 3.22% on VDD and 3.01% on VSS against
  2% (run t42). The worst lies in the strips at the die's ends where
  `flow/pdn_top.tcl` removes the strap stacks over the engine pins, whose
  rails are fed from 13.2 um away; between them the drop is 2.02% and 2.27%,
  over the limit too.
- Repair estimates. A repair round judges the nets that it changes on their
  placement estimates until the next extraction. In run p27's fix round that
  read sub-bank 3's write paths as met, and extraction after its route found
  -42.6 ps there. The global route stage leaves slew misses on its own
  estimate (122 load pins in run p26), since its repair_design runs ahead of
  the timing repairs; sizing there after the timing repairs stopped the
  estimator (`EST-0104 inconsistent parasitics state`) and is not in the
  flow.
- Later clocks' hold room. `lag_capture_clocks` counts a macro's input pins
  twice where the pin that it delays is the macro's own clock pin, so the
  hold room that it leaves a macro is stricter than its `hold_pins` argument
  says (the 9th least hold slack in place of the 17th in the repair rounds).
  It also takes a buffer to delay FF as much as SS. Mending it changes the
  repair rounds' inputs and reruns them.
- Write data selects far from their macros. The port queues' slot selects
  reach sub-banks 0 and 3 through write data selects that the band's spread
  step draws back towards the port queues, about 100 um from the macros
  (runs p19 and p27). Held over their own columns, the selects gain at the
  tree stage, but global route then no longer ends without overflow (runs p20
  and p21). The later clocks of the data macros cover it where the macros'
  read paths leave room.
- Spine delay. The repeated spine buses cost up to 1.25 ps/um, so that the
  worst request takes 694 ps from the hub register to the farthest
  partition's pin against 270 ps in the timing budgets
  (`scripts/spine_delay.tcl`). They are buffered for slew alone, since the
  top meets the partition's view with slack, and a tighter layer plan changes
  them by at most 7%. The partition's budgets stay until the top's spine
  crossings are timed against the budget.
- Ring at the die's ends. The ring's hops from partition 3 to partition 4 and
  from partition 7 to the top's pins cross the die, and their 36 wires rose in
  the 3.3 um beside the end partitions, where half of the east end's first
  pass faults lay (run t35). With the rows 7.2 um apart and 10.8 um from the
  ends, the trial's first pass found 12 there and 21,043 in all (run t36).
- Top layout of the current RTL. The top with the mended reset stage went
  through tree, global route, detailed route, finish and GDS on the signed-off
  partition's hand-off views (run t42). Its route ended with no fault after
  ten passes, and sign-off's routing, clocks, grid, power and the function
  checks pass. Its whole sign-off fails on macros, lvs, slack, electrical and
  ir; each stands in `signoff/pending` with its figure.
- Top grid on the partition's supply pins. The top's grid was made on the
  partition's planning LEF, whose M5 supply straps were whole where the
  partition's global route stage cuts them beside the memories' pin edges.
  Its vias there land on the routed partition's own wires: sign-off's macros
  item finds the LEF changed, and lvs one short between VDD and VSS through
  partitions 0 and 1 (run t42). The planning views now take the same cuts,
  and their LEF equals the hand-off LEF. The top placed again on them reaches
  global route with run t42's figures (run t43); it has not been routed or
  signed off.
- Top timing on extraction. The extracted clock reaches the flops 48 ps
  later at SS and 62 ps later at FF than the global route estimated, and the
  top has no repair stage on its extraction. Inputs then miss hold at FF by
  up to 24.3 ps (250 endpoints), and the return merge's selects into the
  matrix 0 hub miss slew (98 pins at SS, worst 366 ps) and setup (-40.4 ps,
  13 endpoints) on their routed wires (run t42).
- Insertion delay. Flat timing of the routed levels meets both skew limits
  and misses insertion, 660.4 ps against 595 (run t28). The floors of each
  part and a plan for 595 ps are derived in the timing budgets, not yet
  built.
- ECO route. The ECO stage (`eco/eco_partition.tcl`) wrote the guard into
  run p19's route with 25 spares and 51 new cells and routed its 162 nets
  again (run e01). Its detailed route came down to 7 faults in six passes, two
  of them the base route's own, and was stopped, so no ECO database was
  written and none of the ECO revision's make targets and sign-off
  configurations has run on a routed database yet.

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
- `doc/results.rst`: the figures run by run and the layout pictures
- `runs/`: the run table and a record of each run that decided something;
  `runs/signoff.csv` holds the main figures of the last whole sign-off run,
  written by `signoff run ... --record`
