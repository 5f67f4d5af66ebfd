=============
Design review
=============

Before design work the plan was reviewed apart from its writing, with only the
requirements and the plan as input. Ordinary operation, limits and mode
changes, and the budgets were worked through it step by step on concrete cases,
and only faults that could be shown with a failing case were reported. The plan
was fixed before the RTL was started, and the specification states the fixed
design. Later changes to the architecture get the same review.

Bench runs are the runs of ``make bench``, named by their ``+test`` argument.
Rows M1 to M5 are what the protocol models found after the review, and rows
P1 and P2 what the placement and global route of the top found, in the same
form. Rows S1 to S6 come
from a second review of the plan, made the same way after the first RTL, and
the second revision of the design takes their fixes. Row S7 was found by
reasoning over the second revision after that review. Rows T1 to T5 come from
a review of the return merge (*Return merge* in the specification), made the
same way after the top's detailed router stalled at the hub (run t29). Rows U1
and U2 were found by reasoning over the third revision.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix or reason
     - Covered by
   * - R1
     - serious
     - With the partition taken from S[4:2], a row walk sends four lines in a
       row to one partition. The credit returns 4 cycles after it is spent
       against 3 credits, so every fourth request stalls. Four walking ports
       reach about 3,200 lines per 1,000 cycles, and a port streaming into one
       partition about 750.
     - The partition is S[2:0] and the sub-bank S[4:3]. The credit counters
       are in a hub at the centre of the spine, so the credit loop is 3 cycles
       against 3 queue entries, the edge register included. Since P1 it is 4
       cycles against 4 entries.
     - Bench ``workload`` (``lines_per_kcycle`` at least 4,000). Bench
       ``streams``, one line per cycle from each port into its own partition
       and from four ports into one.
   * - R2
     - serious
     - A return place reserved at grant and freed when the output register
       empties is held for 5 cycles. With 3 places a burst into one partition
       either loses read data or reaches 9 cycles of latency and about 2,670
       lines per 1,000 cycles.
     - A place is reserved when the read passes its check and freed when the
       pop arrives. A read without a free place fails as on a hazard and is
       replayed. The hub pops in the cycle in which availability arrives, so 2
       places and the output register carry one read per cycle.
     - Bench ``streams``: reads into one partition at one per cycle, and a
       port's oldest read held on a hazard in one partition while its later
       reads fill another partition's buffer, with every read returned once,
       in order and with the right data.
   * - R3
     - minor
     - A request that waits on a hazard is retried every other cycle, and the
       younger request granted in its shadow is squashed. Round-robin then
       gives a port that conflicts with nothing only every other cycle of the
       sub-bank.
     - A request that fails on a hazard is parked until a release or a clear
       walk in its sub-bank, and its port's later requests in that partition
       wait behind it.
     - Bench ``parking``: one port waits on a hazard while another streams
       other lines of the same sub-bank at full rate, with no stall counted
       for the streaming port.
   * - R4
     - serious
     - Operation 3 write-acquires line L, read-acquires L (count 1) and then
       write-releases L on one port. The write waits on a count that is its
       own, and its read release is queued behind it, so the port deadlocks.
     - A write waits on the reader count only when its own operation does not
       hold the write.
     - Bench ``hazards``, directed sequence on one port. Protocol model.
   * - R5
     - serious
     - ``rst_n`` falls shortly before a clock edge while ready is 1. The engine
       completes a transfer at that edge and the port register is reset by it,
       so a read is never answered or a release never done.
     - Ready is forced low asynchronously by the core reset. The path has a
       written timing exception. S4 replaces this fix.
     - Bench ``core_reset``: the reset falls just before a rising edge with
       every port presenting a request, and no handshake takes place while it
       is asserted.
   * - R6
     - serious
     - ECO revision. With four-way round-robin a head loses at most three
       arbitrations, so the guard reaches four only through other waits. If
       those count and the guard forces a win, a DMA read with no return place
       is granted and overwrites a full buffer, and a grant during a clear walk
       breaks the walk.
     - The guard counts cycles lost to arbitration, to a missing return place
       or to a squash, and the forced win goes to the first arbitration in
       which the DMA head is eligible, never during a walk.
     - ECO bench runs (``make eco-bench``, the bench patch applied to a copy):
       ``guard_win`` (a DMA read that waited four cycles for a return place
       wins the first arbitration with a free place), ``guard_no_place``,
       ``guard_parked`` (parked cycles do not count), ``guard_walk`` (no grant
       and no count during a clear walk started in mid-traffic) and
       ``guard_restart``. All five fail on the base RTL (``make
       eco-guard-base``). The runs judge the grant order from the response
       cycles at the top's ports against the reference model's replay.
       ``make eco-mutants``: ten of eleven mutants of the guard killed, one
       argued equivalent in ``eco/guard_mutants/README``.
   * - R7
     - serious
     - A release accepted under pitch 5 waits in the port register for credit
       while the ring writes pitch 6. It is then swizzled with pitch 6, lands
       on the wrong line and leaves the held line locked.
     - A request is swizzled with the pitch in force in the cycle it is
       accepted.
     - Bench ``pitch_hold``: a ring write of the pitch while a port is held
       behind a parked read, with every request landing on the line of its
       acceptance-time pitch.
   * - R8
     - minor
     - A ring clear lands while a request granted the cycle before writes its
       state row. The macro's one write port takes only one of the two
       writes, and a stale writer can survive the walk.
     - Grants stop one cycle before the walk's first write.
     - Bench ``clear``: a clear in mid-traffic with held hazards, after which
       no line is held and the holders' releases count as errors.
   * - R9
     - minor
     - Seven readers hold line X, and a read with both flags waits at count 7
       for a release queued behind it on the same port.
     - The count-7 wait applies only to an acquire without a release.
     - Bench ``hazards``, directed test with seven readers and a both-flags
       read.
   * - R10
     - minor
     - Chains stitched by location mix ``clk`` and ``ring_clk`` flops with no
       lockup latch, and the two clocks are asynchronous in every mode, so the
       shift hop is never timed.
     - A lockup latch at each change of clock, ``ring_clk`` flops at the end
       of the chain, and shift constraints that time the two clocks together.
     - Shift-mode timing in sign-off. Scan shift simulation through every
       chain.
   * - R11
     - serious
     - Top registers balanced with the partition clock pins (330 ps) are
       clocked 240 ps before the partitions' flops (570 ps), against 100 ps of
       block-wide skew. The claim that the vector and DMA outputs then miss
       their 470 ps budget was not taken, because port budgets count from the
       mean clock arrival.
     - The top's register groups are tapped to match the partitions' flops.
       The insertion budgets become 350 ps for the trunk and 210 ps in a
       partition.
     - Top clock tree run t11, with estimates on an edited partition view:
       partition pins at 328 ps, every flop by 550 ps, block-wide skew 36 ps at
       SS and 37 ps at FF. The taps are matched to the view's insertion range,
       while the partition's own tree (run p08) puts its flops about 90 ps
       later on average, so they must be matched again. The top's tree stage
       was then run on the routed partition's hand-off views (run p11's
       database): partition pins at 328 ps, partition flops 483 to 587 ps,
       top flops 501 to 546 ps, block-wide skew 104 ps at SS (estimate, from
       the views and the tree stage's wire estimate, run t24). That range came
       from the view's clock tree arcs, which count the clock gates and
       macros; with the partition's flop arrivals that the hand-off views now
       carry, the tree stage gives partition flops 521 to 584 ps, top flops
       516 to 557 ps and block-wide skew 68 ps at SS (run t25). Flat timing
       of both routed levels (run t27, one router pass at the top) first read
       block-wide skew of 147.9 ps at SS and 118 to 120 ps inside each
       partition; the latest of those arrivals were the scan lockup latches'
       falling edges, which the script now prints apart. Over the flops alone
       the same files give block-wide skew of 89.4 ps and 61.9 ps inside each
       partition at SS, both within their limits (run t28). Insertion is
       still over its limit (R14); not closed.
   * - R12
     - serious
     - A 235 by 145 um partition holding 12,172 um2 of macros and about 3,400
       um2 of cells is at 45% utilization, not 50%.
     - The first outline is 225 by 138 um, derived again from the first
       synthesis.
     - ``make check-floorplan`` on the placed partition (utilization,
       aspect), later also on the routed one.
   * - R13
     - minor
     - The stated macro powers, added to Liberty power that already counts
       every clock edge (about 2.9 mW per data macro and 5.8 mW per state
       macro), double the macro load on the IR budget.
     - Each macro's clock is gated by its access enable, so that the Liberty
       figure stays small at the workload's activity. The stated figures stay
       added.
     - Sign-off power and IR runs (the partition's ir check passes in runs
       p11 and p19). The integration notes (*Power*) give the stated 46 mW
       of one partition's macros beside the partition's sign-off power
       (63.6 mW in run p11, 64.6 mW in run p16).
   * - R14
     - minor
     - About 1,100 um of trunk from the corner to the far partitions takes
       about 350 ps, which with 240 ps inside a partition leaves 5 ps against
       595 ps.
     - The partition insertion budget is 210 ps.
     - Run t11 (estimate): partition pins at 328 ps, insertion 550 ps. The
       partition's own tree in run p08 reached its latest flop 342 ps after
       the pin; in SLVT (runs p10, p11) 277 ps after it, extracted, still over
       the 210 ps budget. The top's tree stage on the routed partition's views
       gave 587 ps at the latest flop with its trunk estimated (run t24), and
       584 ps once balanced to the partition's flops (run t25); with global
       route's wires the partition pins come at 342 ps, which puts the latest
       partition flop near 597 ps against 595 ps. Flat timing of both routed
       levels puts the partition pins at 387 to 397 ps and the latest flop at
       660.4 ps at SS, against 595 ps (run t28, with the lockup latches, up
       to 718.9 ps, counted apart; run t27 counted them); not closed.
   * - R15
     - minor
     - For pitches 1 to 4 the fold overlaps A[4:0], so the bijection argument
       does not hold there, although the map happens to stay one-to-one.
     - Pitches 1 to 4 are reserved and decode as 0.
     - Bench ``pitch_sweep`` over every pitch, reading back every line
       written.
   * - R16
     - minor
     - With the pop registered at the partition edge the read latency is 8,
       not 7, and no spare cycle is left.
     - ``portN_rsp_pop`` comes from a hub register and drives only the load
       enable of the output register, with a budget of its own.
     - Bench ``workload`` (``read_latency_cycles`` at most 8).
   * - M1
     - serious
     - Protocol model without the requester rule: operation 1 read-acquires a
       line, writes it without holding the write and then releases the read.
       The write waits for its own reader count and the release is queued
       behind it. Since S2 this sequence completes. The model without the rule
       now stops on two operations that each hold one line and access the
       other's (``protocol_deadlock_without_requester_rule.txt``).
     - No hardware fix. It is the deadlock-freedom condition that the
       requesters keep, stated in the interface with its three forbidden
       patterns. A clear walk or a core reset frees a blocked port.
     - Protocol model, with and without the rule. Bench ``deadlock``: the
       forbidden patterns, each broken by a clear walk.
   * - M2
     - serious
     - Pipeline model with releases subject to the hazard table: a clear walk
       removes operation 0's write of a line, operation 0 adds a reader and
       sends its write release, which waits for its own count with its read
       release queued behind it (``pipeline_release_after_walk.txt``). The
       requesters kept the rule, so the plan's table was at fault.
     - A request with only the release flag never waits.
     - Bench ``clear`` replays the trace at the top ports. Since S2 the trace
       completes without the rule as well, and the pipeline model stops
       without the rule on the same case with two read acquires
       (``pipeline_release_after_walk_two_reads.txt``), which bench ``clear``
       also replays.
   * - M3
     - minor
     - Pipeline model without the walk's lead cycle: a write acquire granted as
       the ring clear arrives writes its state in the cycle of the walk's first
       write (``pipeline_walk_write_collision.txt``).
     - None needed. It is the case of R8, which the one-cycle lead already
       prevents.
     - Pipeline model. Bench ``clear``.
   * - M4
     - minor
     - Message model in which one operation may use either port: the same
       operation write-acquires a line on two ports, the first write release
       clears the writer while the other acquire still counts as held, and a
       second writer gets in.
     - Write holds do not nest. Requesters release on the acquiring port and
       hold a line's write through one port at a time.
     - Message model (cut to one port per operation after this trace).
   * - M5
     - serious
     - Pipeline model with a read that finds no return place parked as on a
       hazard: the return places of a port stay full, its next read is parked,
       and no release follows in its sub-bank, so the port never completes
       (``pipeline_no_place_read_parked.txt``). This is case S1 seen in the
       model.
     - As S1.
     - Pipeline model, which passes with the fix and stops on this trace
       without it. Bench ``streams``.
   * - P1
     - serious
     - Top placement (run t02): the hub's head register, the credit check and
       the broadcast to a partition at the far end of its row take 1,160 ps,
       where the partition's view needs the request valid 213 ps before the
       clock edge. Setup misses by 460 ps on the request valid and write of the
       far partitions.
     - The hub registers every returning credit and spends it in the next
       cycle, so no path runs from a credit pin to a request pin in one cycle.
       A fourth queue entry and credit per port keep one line per cycle into
       one partition over the 4-cycle loop. The edge register's data bits are
       clocked through a clock gate enabled by the request valid, which then
       drives one enable pin.
     - Top placement run t04 of the second revision: placed WNS +0.2 ps
       against the target of -47 ps, from -460 ps in run t02. Run t06 with the
       port stages fenced at their pins: placed +6.0 ps, and -25.6 ps with
       globally routed wires, where no request path fails.
   * - P2
     - serious
     - Routed top (run t06): each hub pop flop drives the 8 to 1 select's 128
       loads through four buffers before its route to the partition pin, and
       a repeated wire costs 0.8 ps/um rather than the budgets' 0.35 ps/um.
       The pop reaches partition 0 25.6 ps late and partition 4 7.4 ps late.
     - The select is steered by its own registered copy of the popped
       partition's index, loaded with the pop flops, so each pop flop drives
       only its partition pin. The budgets are not yet derived again with the
       measured wire delay.
     - All twelve bench runs pass on the changed hub, whose select feeds
       every read's response (``workload`` 4,000 lines per 1,000 cycles and
       latency 8). The top has not been placed or routed again with it.

   * - S1
     - serious
     - A port's oldest read waits on a hazard in partition 0 while its next
       reads fill the return places of partition 1. The next read there finds
       no place and, read as a hazard failure, is parked until a release in its
       sub-bank. Once the hazard in partition 0 is released and the earlier
       reads return, nothing wakes it, and the port hangs.
     - A read that finds no return place is never parked. It is offered to
       arbitration again as soon as its port has a free place in that
       partition. The partition's port queue already worked this way, and
       the specification now says so.
     - Pipeline model and its variant that parks such reads (M5). Bench
       ``streams``, with the release sent only in partition 0.
   * - S2
     - serious
     - Operation 5 reads line L with acquire to add to it. Its write waits on
       its own count of 1, so it must release the read first, and operation
       6's write can fall between that release and operation 5's write, which
       loses an update. Taking the write first does not help, because a write
       acquire overwrites L before it is read.
     - While no writer is set, the writer ID field holds the XOR of the
       counted readers' IDs. A write by the sole reader (count 1, field equal
       to its ID) is performed, with or without acquire, so one held read
       covers a read-modify-write and other writes wait for its release.
     - Protocol model: ownership and data checks at every performed request,
       and a coverage point for the sole reader's write beside a waiting
       write. Pipeline model scenario with both forms of read-modify-write.
       Bench ``hazards`` (``protocol_read_modify_write.txt``).
   * - S3
     - serious
     - A DMA write with acquire is accepted but queued behind a parked DMA
       request. Writes return nothing, so the engine treats acceptance as
       completion, and a matrix read started then passes on the idle line and
       returns old data. The interface gives no event to wait for.
     - Every port has an ``X_idle`` output from a port-stage flop. It is low
       from the cycle after an acceptance until every request accepted on the
       port has passed its check, so engines wait for it before handing data
       over.
     - Bench ``streams`` (hand-off after ``dma_idle``), and a check of
       ``X_idle`` against the requests in flight in every bench run.
   * - S4
     - serious
     - The core reset is asserted 10 ps before a clock edge. Ready, forced low
       asynchronously, changes inside the engines' setup window, so one engine
       flop sees a transfer and another does not, or goes metastable. Static
       timing does not check an asynchronous fall against the output delay.
     - Both edges of each reset pass through a synchronizer. Ready falls from
       a flop one edge before every flop of both levels takes reset at one
       edge, and the partition reset pins are driven from top flops. No output
       changes between clock edges, and the forced-ready exception is gone.
     - Bench ``core_reset`` and ``ring_reset``: ready, idle and
       ``ring_in_ready`` change only at their clock's edges, are 0 at the
       reset edge, and a request in the first cycle of ready is served.
       Setup and hold of the ready outputs in sign-off.
   * - S5
     - minor
     - With ``_rsp_pop`` from a top register, the pop arrives in cycle 6, not
       5, and the latency becomes 8. Counting two places, the read checked in
       cycle 6 finds none, so one partition gets two reads in three cycles.
     - The table is corrected. The hub computes the pop in cycle 5 from the
       availability that arrives then and registers it, so the pop acts in
       cycle 6 and frees its place for the check in cycle 7. A place is held
       for three checks, and two places plus the output register keep one
       read per cycle into one partition. The latency is 8 in this revision
       because of the hub response register.
     - Bench ``streams`` (``single_partition_lines_per_kcycle``, at least
       990 of 1,000 cycles of a stride-8 walk of one partition) and
       ``workload`` (``read_latency_cycles`` at most 8). On the committed
       second-revision RTL they gave 1,000 and 8.
   * - S6
     - serious
     - ``ring_rst_n`` rises and the host sends a pitch write in the next ring
       cycle. The top node is still in reset and the word is lost, while the
       host counts it as accepted. Two close writes are claimed to lose the
       second.
     - ``ring_in_ready`` from a ``ring_clk`` flop, low from one edge before
       the ring nodes take reset until every node of both levels has left it.
       The close writes need no fix. Every node passes one word per cycle, and
       a write that meets a busy crossing is answered BUSY and not performed,
       so the master sends it again.
     - Bench ``ring_reset`` (words presented around the release are taken only
       when ready is 1 and are answered) and ``ring``: a second write 1 to 7
       ``ring_clk`` cycles after the first at the top node, and 3 to 6 cycles
       after it at every partition node, is answered BUSY up to 5 cycles and
       DONE from 6.
   * - S7
     - serious
     - A clear walk removes operation 1's read of L, operation 2 read-acquires
       L, and 1's stale read release takes the count from 1 to 0, leaving 1
       XOR 2 in the writer ID field. Operation 4 then read-acquires L. The
       field reads 1 XOR 2 XOR 4, so operation 7 is taken for the sole reader
       and writes past 4's read, while 4's own write waits on its own read.
     - The hazard check sets the field to the reader's ID when a read acquire
       finds the count at 0, and to 0 when a read release takes the count from
       1 to 0. Otherwise the field is XORed as before, so normal use is
       unchanged.
     - Bench ``clear`` (that sequence: operation 7's write waits, 4's write
       is performed at once). It fails on the hazard check before the fix.
   * - T1
     - serious
     - The row stages' index copies of one port have one input, one clock
       and no reset, so flat synthesis merges them into one flop at the hub.
       A read from partition 0 then has its row select cross to column 0
       (about 445 um) and its data cross back (about 467 um) in cycle 6,
       about 730 ps of wire against 943 ps.
     - The copies are kept apart through synthesis (``keep``).
     - The top's stock synthesis of the third revision keeps all 24 copies
       (4,722 flops).
   * - T2
     - moderate
     - Copies loaded from the pop decision take the index across half the
       spine after partition 0's availability has already crossed it in
       cycle 5, about 752 ps of wire before the pop logic.
     - The copies load at every edge from the order-queue head's partition
       index, which comes from flops, and only the valid follows the pop.
     - A k-induction proof (SymbiYosys, yices and z3, depth 8) that one
       port's hub response register and valid equal the second revision's in
       every cycle, which fails on three broken copies of the merge; bench
       (all 12 runs). Setup with global route's wires after the tree: +53.7
       ps (run t31).
   * - T3
     - moderate
     - A column stage placed in the channel between its two columns sends
       the inner column's data away from the hub and back (about 496 um from
       partition 5 against 77 um).
     - The column stage is placed on the way from the inner column to the
       hub, and only the half stage stands in the hub fence.
     - Crossing count at the hub edges at the top's global route
       (``scripts/spine_crossing.tcl``): 1,942 and 1,929 nets against 3,269
       and 3,310 before, of them 422 and 456 merged return nets into the hub
       (run t31).
   * - T4
     - minor
     - The plan gave 4,096 return nets as 57% of the 3,300 nets at one hub
       edge, more than the edge holds: 2,048 cross each outer edge.
     - The figures are restated per edge.
     - Text.
   * - T5
     - minor
     - Bits 0 and 2 of the hub's index register lose their loads, so the top
       gains 16 flops, not 24, and the chain margin falls to about 9.
     - Flop figures restated in *Flops and scan* from the synthesis.
     - The top's stock synthesis: 4,722 flops, 4 fewer than the second
       revision's last synthesis, which had recoded the index register as 8
       one-hot flops per port.
   * - U1
     - serious
     - In ``test_mode`` a raw ``ring_rst_n`` fall puts every ring node into
       reset at edge 1, but ``ring_in_ready`` stays 1 at edges 2 and 3, so the
       words taken there are lost, and after the release it returns at edge 4.
       The reset stage passed the raw reset to its reset output only, and the
       ready flop follows the stage's early output.
     - The early output of ``spm_reset_stage`` takes the raw reset in
       ``test_mode`` as the reset output does. Functional edges are unchanged.
     - Bench ``ring_reset``, its ``test_mode`` phase, also run alone as
       ``test_mode_ring_reset``. It fails on the reset stage before the fix.
   * - U2
     - minor
     - ``ring_clk`` is stopped during a core reset with a snapshot request
       still in the ring side's synchronizer. The core side leaves the hold
       registers untouched for 31 ``clk`` cycles after the reset because the
       ring side may still copy for three ``ring_clk`` cycles. With
       ``ring_clk`` stopped, those copies are made in the first three cycles
       after it runs again. If that falls where the core side loads the hold
       registers at the end of its wait, one copy can mix old and new
       register values.
     - The interface limits the stop: ``ring_clk`` may be stopped while
       ``ring_rst_n`` is high, except from a fall of ``rst_n`` until
       ``X_req_ready`` is 1 again after it (*Clocks and resets*).
     - Text. The limit binds the requester; no bench run stops ``ring_clk``.

The scan shift simulation ran through every chain of both levels of the first
revision, so R10 is covered but for its shift-mode timing. The partition's
first whole sign-off run (run p11) timed shift mode: 31 inputs of the ring
node's synchronizers missed hold by up to 88 ps, where both clocks come from
one source and the flow had not repaired hold. The top's tree stage repairs
hold in shift mode after the tree (run t25: 15 endpoints, 94 buffers; run
t29: 31.1 ps at SS and 10.1 ps at FF after it), and the partition's tree
stage does so in run p14 (30 endpoints from -80.8 ps to +13.7 ps at SS, 201
buffers). The scan shift simulation passes through
all 8 chains (4,709 flops) of the routed partition of run p11, and fails on
its broken-chain case there, and through all 72 chains (42,398 flops) of the
routed top (run t27). Shift-mode timing of the routed top misses hold at four
ring reset pin flops behind ring_clk taps with 2.2 ns of slew (runs t27 and
t28); the top's tree stage now taps those flops from their own ring_clk
columns (run t29), not yet routed and signed off. R11 and R14 are measured by
the flat timing script on both routed levels: skew passes and insertion
misses (run t28). R6 is covered by
the ECO bench runs on the patched copy of the third revision, where all 17
runs pass.
