=========================
Fiddlehead-SPM interface
=========================

Fiddlehead-SPM (``spm_top``) is the 256 KB tensor scratchpad of one accelerator
core. It holds 16,384 lines of 128 bits in 32 sub-banks and gives four engines
access to them through four valid/ready ports, each of which can move one line
per cycle. Every line has hazard state, so that operations that conflict wait
for each other instead of failing. A register ring on its own clock sets the
tile pitch, reads the stall and error counters and clears the hazard state.

This document states what is seen at the ports of ``spm_top`` and at the ports
of the hardened partition ``spm_partition``. The reasons behind the rules are in
the specification.

Clocks and resets
=================

============== ===== ========= ===============================================
Port           Width Direction Meaning
============== ===== ========= ===============================================
``clk``        1     in        Core clock, 1.06 GHz (0.943 ns).
``rst_n``      1     in        Core reset, active low, synchronized on ``clk``.
``ring_clk``   1     in        Register ring clock, 200 MHz (5 ns),
                               asynchronous to ``clk``.
``ring_rst_n`` 1     in        Ring reset, active low, synchronized on
                               ``ring_clk``.
============== ===== ========= ===============================================

Each reset may change at any time. Both of its edges pass through a two-flop
synchronizer in its own clock domain, and the ports follow at the edges given
under *Resets*. In scan shift both clocks run at 100 MHz and ``test_mode``
routes the raw resets to the flops.

``ring_clk`` may be stopped while ``ring_rst_n`` is high, except from a fall of
``rst_n`` until ``X_req_ready`` is 1 again after it. The access ports do not
need it, and the register copies catch up when it runs again.

Access ports
============

The four access ports have the same signals under four prefixes.

========== ========= ======================= =================
Prefix     Port      Requester               Input and output
                                             delay (of ``clk``)
========== ========= ======================= =================
``mat0_``  0         matrix engine 0 (east)  380 ps
``mat1_``  1         matrix engine 1 (east)  380 ps
``vec_``   2         vector engine (west)    470 ps
``dma_``   3         DMA engine (west)       470 ps
========== ========= ======================= =================

Every signal below is in the ``clk`` domain.

==================== ===== ========= ==========================================
Signal               Width Direction Meaning
==================== ===== ========= ==========================================
``X_req_valid``      1     in        A request is presented.
``X_req_ready``      1     out       The port takes the request at this edge.
``X_req_write``      1     in        1 for a write, 0 for a read.
``X_req_addr``       14    in        Line address A.
``X_req_wdata``      128   in        Write data, ignored for a read.
``X_req_op_id``      4     in        Operation ID that the request belongs to.
``X_req_acquire``    1     in        The operation acquires the line.
``X_req_release``    1     in        The operation releases the line.
``X_rsp_valid``      1     out       Read data is delivered at this edge.
``X_rsp_rdata``      128   out       Read data.
``X_idle``           1     out       Every request accepted on the port has
                                     been performed.
==================== ===== ========= ==========================================

Request handshake
-----------------

A request is transferred at a rising edge of ``clk`` at which both
``X_req_valid`` and ``X_req_ready`` are 1, and all ``X_req_*`` fields are
sampled at that edge. Nothing is sampled at any other edge, so a requester may
change or withdraw a request that has not been transferred. ``X_req_ready``,
``X_rsp_valid`` and ``X_idle`` come from flops, change only just after a rising
edge of ``clk`` and never depend on the same cycle's request inputs.

``X_req_ready`` is 0 from the edge before a core reset takes effect until the
hazard state has been cleared after it (see *Resets*). Otherwise it is 0 while
the port's 4-entry request buffer in the hub is full. That buffer issues in order, and its head waits
while the port has no credit left for the head's partition, or, for a read,
while 8 reads of the port are outstanding. A port takes a request in every
cycle while its requests meet no hazard and no other port's request for the
same sub-bank.

Responses
---------

Every read gets exactly one response and a write gets none. A response is one
cycle with ``X_rsp_valid`` at 1 and the line in ``X_rsp_rdata``. There is no
response ready, so a requester must have room for every read it has issued.
``X_rsp_rdata`` has no meaning while ``X_rsp_valid`` is 0.

Reads of one port return in the order in which they were accepted, whatever
their partitions and however long each one waits.

A read accepted at edge 0 that meets no hazard, wins its arbitration and finds
a free return place has its response at edge 8. A sustained conflict-free
stream on all four ports keeps every read at 8 cycles, also when one port
streams one read per cycle into one partition. A read that waits on a hazard,
and every later read of its port, is delayed without limit until the hazard is
released.

Completion
----------

Writes return nothing, so ``X_idle`` tells an engine when its requests have
taken effect. It is 0 at every edge after an acceptance on the port, until every
request accepted so far on that port has passed its hazard check and written its
state and data macros. It is then 1 until the next acceptance. A lone request
accepted at edge 0 that meets no hazard and no other port is performed in cycle
4, and ``X_idle`` is 1 again at edge 8. A request that waits on a hazard keeps
it at 0. An engine that hands data to another engine waits for ``X_idle``
first, and the other engine's later requests then see the data and the state
that its requests left. ``X_idle`` does not wait for read data on its way back.
It is 0 in core reset and during the clear walk after it, and rises with ready.

Operations and hazard state
===========================

An operation is named by its 4-bit ID alone, so one operation can use several
ports. Every line has a state byte.

==== ========================= ==============================================
Bits Field                     Meaning
==== ========================= ==============================================
7    writer valid              An operation holds the write of the line.
6:3  writer ID                 The operation that holds the write. While
                               writer valid is 0, the XOR of the IDs of the
                               counted readers (0 with no reader).
2:0  reader count              Reads held by operations (0 to 7).
==== ========================= ==============================================

Eight lines share a row of the state macro, line lane k in bits 8k+7 to 8k.
Every line is free (all zero) after a core reset and after a clear walk.

Every request is checked against the state of its line before it is
performed. A request with the release flag and without the acquire flag never
waits. Any other request of operation X, with or without flags, waits while the
following holds.

======= ==================================================================
Request Waits while
======= ==================================================================
read    another operation holds the write, or the request acquires without
        releasing and the reader count is 7
write   another operation holds the write, or the reader count is not zero
        and X does not hold the write, unless writer valid is 0, the count
        is 1 and the writer ID field equals X (X is the sole reader)
======= ==================================================================

A read conflicts only with another operation's write, and a write with any
other operation's access. While X holds the write every counted reader is X,
because other operations' reads wait and X's write acquire needed a count of
zero or X as the sole reader. A holder's release never meets a hazard, so the
release rule changes nothing for a holder. It matters after a clear walk has
removed a hold, when a write release would otherwise wait for the operation's
own reader count.

When a request is performed its data is read or written, and its flags change
the state.

============= ====== =========== ==============================================
Request       Writer Count       Change of state
============= ====== =========== ==============================================
read acquire  none   0           count 1, writer ID = X
read acquire  none   1 to 6      count + 1, writer ID XOR X
read acquire  set    0 to 6      count + 1
read release  none   1           count 0, writer ID = 0
read release  none   2 to 7      count - 1, writer ID XOR X
read release  set    1 to 7      count - 1
write acquire any    any         writer valid 1, writer ID = X, count unchanged
write release X      any         writer valid 0, writer ID = X if the count is
                                 odd and 0 if it is even, count unchanged
both flags    any    any         none
no flag       any    any         none
============= ====== =========== ==============================================

The writer and count columns give the state that the request finds. While the
field matches its readers, setting it to X at count 0 and to 0 at the last
release gives the same result as the XOR. The rules differ only after a clear
walk, when a stale read release would otherwise leave a wrong ID behind for
the next readers of the line. A stale release that leaves other readers
counted still leaves a wrong ID until the count returns to 0.

A release that finds nothing to release is still performed (its data is read
or written), leaves the state as it was and adds one to ``RELEASE_ERRORS`` of
the partition that holds the line. That is a read release at reader count 0,
or a write release by an operation that does not hold the write. A request
with both flags is never counted as an error.

Write holds do not nest. A write acquire by the operation that already holds
the write leaves the state as it was, and the first write release clears the
writer.

The sole reader of a line may write it, with or without the acquire flag, so a
read-modify-write holds one read of the line across its read and its write and
then releases it. Another operation's write of the line waits until the release.
The count does not record whose reads it holds beyond the XOR, so an operation
that holds two reads of a line, or shares the line's readers with another
operation, waits on the count when it writes without holding the write. It must
release down to one read of its own first.

An operation sends the release of a line on the port that carried the matching
acquire, so that port order brings the acquire to the line first. It holds the
write of a line through one port at a time, because writes return nothing and
an engine cannot tell when a write release on another port has been performed.

Ordering
========

Requests of one port to one line are performed in the order in which they were
accepted, so a read after a write of the same line on the same port returns the
written data. Reads of one port return in acceptance order.

Requests of one port to different lines, and requests of different ports, may
be performed in any order, subject only to the hazard rules. A request that
waits holds every later request of its port in the same partition, and it can
hold the whole port once the hub runs out of credit for that partition. The
block adds no wait between ports other than the hazard rules.

Requests waiting on one line get it in no fixed order, and a later request of
another port can take the line first, so a wait on a hazard has no bound while
other operations keep taking the line.

Where requests meet
-------------------

The table gives the outcome wherever requests can meet on one line or one
sub-bank. "Order free" means that the block may perform them in either order,
and a testbench must accept both results.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two ports write one line in the same cycle, no flags and no held state
     - Order free. Both are performed, and the line holds the data of one of
       them, never a mix of the two.
   * - One port writes a line while another port reads it, no held state
     - Order free. The read returns the whole old line or the whole new line.
   * - Two requests of one port to one line
     - Performed in acceptance order.
   * - Several ports request one sub-bank in the same cycle
     - Round-robin over the ports whose requests are eligible. A port that
       loses is granted within three further grants of that sub-bank, unless it
       waits on a hazard.
   * - Two operations write-acquire one free line in the same cycle
     - Order free. The first performed holds the write, the other waits until
       it is released and then holds it.
   * - A read acquire and a write acquire of other operations meet on a free
       line
     - Order free. If the read is performed first, the write waits until the
       count returns to 0. If the write is performed first, the read waits
       until the write is released.
   * - Read acquires of several operations
     - All performed, the count rises by one for each, up to 7.
   * - Read acquire without release at count 7
     - Waits until a read release (or a clear walk) lowers the count.
   * - Read with both flags at count 7
     - Performed at once, state unchanged. The count-7 wait applies only to an
       acquire without a release, so seven held reads cannot block a release
       queued behind it.
   * - Operation X holds the write of L, read-acquires L (count 1) and then
       write-releases L on the same port
     - Both performed in order. The write release is not held by the count,
       because X holds the write. Afterwards the writer is clear and the count
       is 1 until X read-releases L.
   * - A release that finds nothing
     - Performed at once without waiting, state unchanged,
       ``RELEASE_ERRORS`` + 1. A write of this kind is performed even while
       another operation holds the write.
   * - A request with both flags
     - Waits by the rules of its kind (a write like any write, a read only on
       another operation's write) and leaves the state unchanged.
   * - A request of an operation that holds the write meets a request of
       another operation to the same line
     - The other operation waits until the write is released, whatever its
       flags, except a request with only the release flag, which is a release
       that finds nothing.
   * - Operation X read-acquires L as its only reader, writes L and then
       read-releases L on one port, while operation Y writes L on another port
     - Y's write waits from the moment X's read acquire is performed until X's
       read release is performed. It is performed either before X's read
       acquire or after X's read release, never between X's read and X's
       write. Order free between those two outcomes. The line ends with Y's
       data in the first and with X's in the second.
   * - Operation X is the only reader of L and write-acquires L
     - Performed at once. Writer valid 1, writer ID X, count 1. X's write
       release leaves count 1 and writer ID X, and X's read release frees the
       line.
   * - Operation X holds two reads of L and writes L without holding the write
     - The write waits until one of the reads is released (count 1, writer ID
       X). If both releases are queued behind the write on its port, the port
       stays blocked.
   * - Operations X and Y each hold a read of L, and each then writes L
     - Each write waits while the other operation's read is held. If both
       read releases are queued behind the writes, both ports stay blocked.
   * - Operation X holds the write of L, a clear walk removes it, X then
       read-acquires L (once or twice) and write-releases L on one port
     - The read acquires are performed. The write release is performed at once
       and counts an error, and X's later read releases take the count back to
       0.
   * - A clear walk removes X's read of L, Y then read-acquires L and X
       read-releases L
     - The release removes Y's reader, and Y's own later release counts an
       error. Because a read release that takes the count from 1 to 0 sets
       the writer ID field to 0, and a read acquire at count 0 sets it to the
       reader's ID, a later sole reader Z finds Z in the field. Z's write is
       then performed at once, and a write of any other operation waits while
       Z holds its read. Holds that a walk removed must still not be released,
       because the release lowers the count of another operation's hold.

Deadlock freedom
----------------

The hardware cannot detect a cycle of waits, so the requesters must keep the
following condition: no operation's release may be queued on a port behind a
request that waits for that release, directly or through a chain of waits.
Because a waiting request can hold every later request of its port, "behind"
means issued later on the same port. Three cases break it:

* an operation that holds two or more reads of a line and does not hold its
  write writes the line before it releases all but one of them,
* two operations that each hold a read of a line each write the line before
  they release their reads,
* operation X, holding line L1, issues on port A a request that waits for
  operation Y, while Y, holding L2, issues on port B a request that waits for
  X, and each release comes later on its port.

A port caught in such a cycle stays blocked until a clear walk or a core
reset frees the lines.

A requester keeps the condition if each port carries one operation at a
time, and each operation that holds lines starts at ``X_idle`` 1, takes every
line that it accesses once, with a write acquire where it writes the line, in
one global order, and waits for ``X_idle`` after each acquire before it sends
the next request.

Addressing
==========

The line address A[13:0] is mapped to a sub-bank S[4:0] and a line L[8:0] in
that sub-bank:

* S[4:0] = A[4:0] xor F, where F is the fold of the tile pitch p,
* L[8:0] = A[13:5],
* partition = S[2:0], sub-bank in the partition = S[4:3],
* data macro = L[8], macro row = L[7:0],
* state row = L[8:3], state byte lane = L[2:0].

============== ==================== ============================================
Pitch p        F[4:0]               Use
============== ==================== ============================================
0              0                    Swizzle off, after every core reset.
1 to 4         0                    Reserved, decode as 0.
5 to 9         A[p+4:p]             Tile rows of 2^p lines.
10             {0, A[13:10]}        Tile rows of 1,024 lines.
11             {00, A[13:11]}       Tile rows of 2,048 lines.
12             {000, A[13:12]}      Tile rows of 4,096 lines.
13             {0000, A[13]}        Tile rows of 8,192 lines.
14, 15         0                    Reserved, decode as 0.
============== ==================== ============================================

For every pitch the map is one-to-one, because F depends only on L. A row walk
(stride 1) visits each partition once in every group of eight lines aligned to
eight, and each sub-bank once in every group of 32 aligned to 32. A transposed
walk (stride 2^p) visits each partition once in any eight consecutive steps.

As an example, A = 0x1234 with pitch 6 gives F = A[10:6] = 01000, S = 10100 xor
01000 = 11100, so partition 4, sub-bank 3, L = 145 (data macro 0, row 145,
state row 18, lane 1). With pitch 0 the same address is in partition 4,
sub-bank 2.

One ``TILE_PITCH`` register serves all four ports, so every port maps an
address to the same line. A request is mapped with the pitch in force in the
cycle in which it is accepted, even if it then waits in the port register while
the pitch changes. Because a pitch change moves addresses to other lines, data
written under one pitch is found under another pitch at other addresses. A
pitch should be changed only while no operation holds a line.

Register ring
=============

The ring is a chain of nine nodes on ``ring_clk``: the top node (hop 0), then
partitions 0 to 3 (hops 1 to 4) and partitions 4 to 7 (hops 5 to 8). Every
node has one register stage, so a word leaves ``ring_out_*`` exactly nine
``ring_clk`` cycles after it was taken at ``ring_in_*``. A word is taken at a
rising edge of ``ring_clk`` at which ``ring_in_valid`` and ``ring_in_ready`` are
both 1. ``ring_in_ready`` is 0 only while the ring logic is in reset (see
*Resets*), so outside a ring reset a word may be sent in every cycle. A word
presented while ready is 0 is not taken and must be held or sent again.

Ring ports
----------

==================== ===== ========= ===========================================
Signal               Width Direction Meaning
==================== ===== ========= ===========================================
``ring_in_valid``    1     in        A word is present.
``ring_in_write``    1     in        1 for a register write, 0 for a read.
``ring_in_hop``      4     in        Hops to the addressed node.
``ring_in_register`` 4     in        Register number in the node.
``ring_in_data``     24    in        Write data.
``ring_in_status``   2     in        NONE (0) from the master.
``ring_in_ready``    1     out       The top node takes the word at this edge.
``ring_out_*``       same  out       The same fields, nine cycles later.
==================== ===== ========= ===========================================

All ring ports are in the ``ring_clk`` domain with 2.5 ns input and output
delay. ``ring_in_ready`` comes from a ``ring_clk`` flop in the top node. The other ``ring_out_*`` fields have no meaning while
``ring_out_valid`` is 0.

Ring word handling
------------------

A node handles a word with valid 1 as follows.

* Status other than NONE: passed on unchanged.
* Status NONE and hop not 0: passed on with hop - 1.
* Status NONE and hop 0: the word is for this node and is answered as in the
  next table, then passed on with hop 0.

A word whose hop was 9 or more leaves the ring with status NONE and hop reduced
by nine.

========================================= ========== ==========================
Condition at the addressed node           Status     Data out
========================================= ========== ==========================
core domain not active (see below)        RESET (2)  0, nothing written
read                                      DONE (1)   register value, 0 for an
                                                     unassigned register
write, the node's write crossing is idle  DONE (1)   as sent
write, an earlier write still crossing    BUSY (3)   as sent, nothing written
========================================= ========== ==========================

A write that is answered DONE is performed in the ``clk`` domain within 8
``clk`` cycles of the ``ring_clk`` edge at which the node took it, long before
the word leaves ``ring_out_*``. A write to a
read-only or unassigned register is answered DONE and ignored. A read returns
a copy of the node's registers that is refreshed continuously and is at most 8
``ring_clk`` cycles old, except the first words after a ring reset, which are
answered from the copy kept through it. A read sent to a node after the reply
of a write to that node has left ``ring_out_*`` returns the written value,
unless the core has changed the register since.

A node has one write crossing, a four-phase handshake, and a further write to
the same node is answered BUSY while it runs. Counted from the ``ring_clk``
edge at which the node took a write and answered it DONE, a second write taken
at edges 1 to 5 is answered BUSY and must be sent again, and one taken at edge
6 or later is answered DONE. These counts hold at the clock periods of this
specification. The core takes the request through its two-flop synchronizer
and raises the acknowledge within four ``clk`` cycles (3.8 ns), inside the
first ``ring_clk`` period. The acknowledge then passes the ring side's two
synchronizer flops by edge 2, and the request falls at edge 3. The core drops
the acknowledge within the next period, and the fall passes the synchronizer
at edge 5, so a write taken at edge 6 finds the crossing idle.

A node becomes active when its core domain has left reset, at least 31 ``clk``
cycles have passed and its first register copy after the reset has reached the
ring side. A partition node also waits for the clear walk after the reset. A
ring-commanded walk and a ring reset leave a node active.

Top node registers
------------------

======== ================ ====== =============================================
Register Name             Access Meaning
======== ================ ====== =============================================
0        ``TILE_PITCH``   RW     Bits 3:0, tile pitch p. 0 after a core reset.
1        ``TOP_STATUS``   RO     Bit 0: ports accept requests. Bits 8:1: clear
                                 walk after reset done in partitions 0 to 7.
2 to 15  unassigned       none   Read 0, writes ignored.
======== ================ ====== =============================================

Partition node registers
------------------------

======== ==================== ====== ==========================================
Register Name                 Access Meaning
======== ==================== ====== ==========================================
0 to 3   ``STALL_PORT0`` to   RO,    24-bit saturating count of cycles in which
         ``STALL_PORT3``      write  the port's next request in this partition
                              clears waited for a grant and was not granted.
4        ``RELEASE_ERRORS``   RO,    24-bit saturating count of releases that
                              write  found nothing to release.
                              clears
5        ``CLEAR``            RW     Write with bit 0 = 1 starts a clear walk,
                                     ignored while one runs. Read bit 0: walk
                                     running, from the cycle
                                     grants stop to the last
                                     write.
6 to 15  unassigned           none   Read 0, writes ignored.
======== ==================== ====== ==========================================

Bits that a table does not list read 0, and writes to them are ignored.

A write of any value to a counter clears it, and the clear wins over an event
in the same cycle. Every release error adds one, so ``RELEASE_ERRORS`` can rise
by up to four in a cycle, one for each sub-bank. A stall cycle is a cycle lost to
arbitration, to a hazard, to a missing return place, to a replay or to a clear
walk. The next request is the oldest one of the port in the partition that is
neither in its check nor passed, because the queue issues a younger request
while an older one is being checked. A single port streaming without conflicts adds no stall cycles. All
counters are 0 after a core reset and keep their values through a ring reset.

Clear walk
==========

A write of 1 to ``CLEAR`` starts a walk in that partition alone. Grants in the
partition stop one cycle before the walk's first state write and resume after
its last, 64 cycles later. Every request granted before the stop is checked
before the walk's first write, and a state change that it makes is then cleared
with the rest.

The walk sets every line of the partition free and leaves the data as it is.
Held hazards are dropped. The operations that held lines no longer hold them,
and their later releases of those lines are performed at once. Such a release
counts as a release error when it finds nothing, and a read release can instead
remove a reader that another operation added after the walk. While other
readers remain, it also leaves a wrong ID in the writer ID field (see
*Operations and hazard state* and *Where requests meet*). Requests that
waited on a hazard proceed after the walk, in order per port. While the walk
runs, requests to the partition wait and the ports run out of credit for it,
so ready can fall on every port that sends to it. Data of requests that wait
is not lost.

Resets
======

Each reset is counted in rising edges of its own clock. Edge 1 is the first
edge at which the reset port is sampled at its new level. If the level changes
inside the synchronizer's setup window, every count below can be one edge
later. Every port's flops enter and leave reset at edge 6. A reset must be
held low for at least 6 rising edges of its clock, and a shorter pulse is
outside this specification.

In ``test_mode`` every flop, the ready flops included, takes and leaves reset
at edge 1, so ready and idle are 0 from edge 2. After the release
``ring_in_ready`` is 1 again at edge 2, and ``X_req_ready`` and ``X_idle`` at
edge 69.

Core reset alone
----------------

=========== ====================================================================
Edge        What is seen after ``rst_n`` falls
=========== ====================================================================
1 to 5      The ports work as before. A request transferred at these edges is
            in flight.
6           ``X_req_ready`` and ``X_idle`` are 0. The core logic of both levels
            takes reset. A response may still be delivered at this edge.
7 onwards   ``X_rsp_valid`` is 0 and no request is transferred, until ready
            rises after the release.
=========== ====================================================================

While the core logic is in reset:

* every request in flight is dropped, and a read in flight never gets a
  response,
* a write in flight is either performed whole or not at all,
* ``TILE_PITCH`` is set to 0 and every counter to 0,
* every ring word that reaches its node from the third rising ``ring_clk``
  edge after the core logic took reset gets status RESET.

The core's inactive state reaches the ring side through a synchronizer, so a
word that reaches its node in the first two ``ring_clk`` cycles after the core
logic took reset may still be answered DONE, a read from the copy taken before
the reset.

After ``rst_n`` rises the core logic leaves reset at edge 6, every partition
clears its hazard state with a 64-cycle walk, and ready stays 0 until all eight
walks are done. ``X_req_ready`` and ``X_idle`` are 1 again at edge 74, or at
edge 75 if the synchronizer catches the release one edge late. Ring words
addressed to a node still get RESET until that node is active. The data lines
keep their contents through a core reset. The ring keeps running, and words in
flight and words sent during the core reset are passed on and answered.

The first request presented when ready rises is transferred at that edge and
served normally, with pitch 0 and every line free. A read then has its response
8 cycles later, and ``X_idle`` behaves as after any other acceptance.

A ring write answered DONE in the last few ``ring_clk`` cycles before the core
logic takes reset, or in the three cycles after, may not be performed. The
master must read such a register back after the reset.

Ring reset alone
----------------

=========== ====================================================================
Edge        What is seen after ``ring_rst_n`` falls
=========== ====================================================================
1 to 5      ``ring_in_ready`` is 1 and words are taken. A word taken at these
            edges is in flight and is lost.
6 onwards   ``ring_in_ready`` is 0 and no word is taken. Every ring node of both
            levels takes reset, and ``ring_out_valid`` is 0 from edge 7.
=========== ====================================================================

Core traffic, the tile pitch and the counters are not affected, and no access
port changes its behaviour. After ``ring_rst_n`` rises, every ring node leaves
reset at edge 6 and ``ring_in_ready`` is 1 again at that edge (edge 7 if the
synchronizer catches the release late). A word presented then is taken at that
edge and handled normally. A read is answered from the node's copy of its
registers, which a ring reset keeps. A ring write answered DONE in the last few
``ring_clk`` cycles before a ring reset may not be performed.

Both resets
-----------

When both resets are asserted the effects of both apply. Neither reset needs
the other, and they may be released in either order.

Scan
====

=============== ===== ========= ===============================================
Signal          Width Direction Meaning
=============== ===== ========= ===============================================
``scan_en``     1     in        Shift enable. 0 in functional mode.
``test_mode``   1     in        Test mode. 0 in functional mode.
``scan_in``     72    in        Chain inputs.
``scan_out``    72    out       Chain outputs.
=============== ===== ========= ===============================================

Chains 0 to 7 are the top's own. Chain c of partition p is top chain 8 + 8p + c.
In the RTL ``scan_out`` is 0 and ``scan_in`` is not read, because the chains
are stitched in the database.

Partition ports
===============

``spm_partition`` is placed eight times (``u_partition_0`` to
``u_partition_7``). Its port n serves top port n (0 mat0, 1 mat1, 2 vec,
3 dma). Each of the four ports has the signals below under the prefix
``portN_``, all in the ``clk`` domain.

====================== ===== ========= ==========================================
Signal                 Width Direction Meaning
====================== ===== ========= ==========================================
``portN_req_valid``    1     in        One request, exactly one cycle.
``portN_req_write``    1     in        1 for a write.
``portN_req_sub_bank`` 2     in        Sub-bank S[4:3].
``portN_req_line``     9     in        Line L in the sub-bank.
``portN_req_wdata``    128   in        Write data.
``portN_req_op_id``    4     in        Operation ID.
``portN_req_acquire``  1     in        Acquire flag.
``portN_req_release``  1     in        Release flag.
``portN_req_credit``   1     out       One queue entry freed (one-cycle pulse).
``portN_rsp_avail``    1     out       One read passed its check (pulse).
``portN_rsp_pop``      1     in        Take the read in the output register.
``portN_rsp_valid``    1     out       The output register holds a read.
``portN_rsp_rdata``    128   out       Data of the oldest read not popped.
====================== ===== ========= ==========================================

The other partition ports are ``clk``, ``rst_n``, ``ring_clk``,
``ring_rst_n``, ``walk_done`` (out, ``clk``), ``ring_in_*`` and ``ring_out_*``
(as at the top), ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``. The four ports take 1,116 pins on the spine edge, with
``clk`` and ``walk_done`` at its middle. ``rst_n``, ``ring_rst_n``,
``ring_clk`` and ``ring_in_*`` are on the west edge, ``ring_out_*`` on the east
edge and the scan ports on the outer long edge.

Every output is driven by a flop. Every input is captured in an edge register
except ``portN_rsp_pop``, which comes from a flop in the hub and drives only
the load enable of the output register (and a flop that frees the return
place). Its budget, and those of the other ports, are given in
*Timing budgets*.

Partition protocol
------------------

Credits
  The hub holds 4 credits for each port and partition after a core reset and
  spends one for each request. It drives ``portN_req_valid`` only while it has
  a credit. The partition captures the request in its edge register, the tail
  of the port's 4-entry queue, at the end of that cycle. It pulses
  ``portN_req_credit`` once for every entry freed, which happens when the
  entry's request passes its hazard check. The hub registers the pulse and may
  spend the credit in the cycle after it arrives, so a credit is usable again 4
  cycles after it was spent.

Availability
  The partition pulses ``portN_rsp_avail`` once for every read of port N that
  passes its check, in the order of their checks, which is the port's issue
  order within the partition.

Pop
  The hub raises ``portN_rsp_pop`` for one cycle per pop, only when the
  partition has an available read of port N that has not been popped. In that
  cycle the output register holds the oldest such read (``portN_rsp_valid`` is
  1), and the hub captures ``portN_rsp_rdata`` in its response register at the
  end of the cycle. The output register takes the next read at the same edge
  if there is one. The pop comes from a hub flop loaded from the availability
  pulses, so a read whose pulse is seen in a cycle is popped in the next cycle
  at the earliest.
  ``portN_rsp_valid`` is 1 while the output register holds a read not yet
  popped.

Return places
  Each port has 2 return places and the output register. A read reserves one
  when it passes its check and frees it when it is popped. A read that finds
  none fails its check and the port's younger requests in the partition are
  squashed. It is not parked, and it is offered to arbitration again as soon
  as a pop has freed a place of its port.

Walk done
  ``walk_done`` is 0 during a core reset and the clear walk after it, then 1.
  A ring-commanded walk does not lower it.

The top drives each partition's ``rst_n`` and ``ring_rst_n`` from a flop of its
own (the raw port in ``test_mode``), so both pins are synchronous to their
clocks. The partition's own synchronizer adds two edges, so the partitions and
the top enter and leave reset at the same edge.

ECO revision
============

The ECO revision adds a DMA starvation guard to every partition. It changes
only which eligible request a sub-bank grants in a cycle, and so the cycle in
which some requests are performed. Everything else in this document holds for
both revisions, including data, hazard state, the order of requests and
responses within a port, the outcomes in *Where requests meet* other than the
round-robin bound, credits, return places and registers. The stall counters
count by the same rule, but their values can differ.

Arbitration
-----------

Each partition counts the cycles in which the DMA port's next request in the
partition (port 3, the next request as defined for ``STALL_PORT3``) waits for a
grant. The count is 0 after a core reset and after every grant of the DMA port
in the partition, including a grant whose request then fails its check, and it
stops at 4. A cycle in which that request is parked on a hazard, or in which a
clear walk stops the grants, is not counted and leaves the count as it was. A
parked DMA request is offered and counted again from the cycle after the credit
pulse (``portN_req_credit``) of the performed release in its sub-bank that
wakes it, or from the first cycle after a clear walk. *Fiddlehead-SPM
specification*, section *ECO revision*, gives the exact rule.

In a cycle in which the count is 4, the DMA request offered to a sub-bank is
granted, whatever the other ports request, if it is a write or its port has a
free return place in the partition. A request parked on a hazard, and any
request during a clear walk, is never granted this way. Such a grant leaves
the round-robin pointer where it was, so the port that round-robin would have
granted keeps its turn. A port that loses an arbitration is therefore granted
within four further grants of that sub-bank, against three in the base
revision, unless it waits on a hazard. Lost arbitrations alone bring the count
to 3 at most before round-robin grants the DMA request, so the guard grants a
request that round-robin would not have granted only when it is a DMA read that
has waited for a return place.

A request granted this way is never replayed and never fails for want of a
return place. It is performed, or it waits on a hazard like any other request.

Partition ports
---------------

At the partition ports the guard is seen through these relations, in which a
cycle is named by the pulses seen in it.

==================================== =========================================
Event                                Seen at the ports
==================================== =========================================
first arbitration of a DMA request   cycle k + 1 after ``port3_req_valid`` in
                                     cycle k, when every older DMA request of
                                     the partition has been granted by then
grant in cycle g, check passed       ``port3_req_credit`` in cycle g + 2, and
                                     ``port3_rsp_avail`` in g + 2 for a read
places taken in cycle t (2 return    ``port3_rsp_avail`` pulses up to and
places and the output register)      including cycle t, less ``port3_rsp_pop``
                                     pulses before cycle t
free return place in cycle t         at most 2 places taken
==================================== =========================================

A DMA read R that meets no hazard is presented in cycle k to a partition in
which every older DMA request has passed its check by cycle k and 3 places of
port 3 are taken in cycle k. Older DMA reads that are in flight and have passed
their checks hold those places, because a read's place is counted from its
``port3_rsp_avail`` pulse, two cycles after its grant. An older DMA read that
has not passed its check by cycle k (one granted in cycle k - 1 or later, or
one that failed its check) is granted before R, and R then waits behind it, so
this example does not apply. R is offered from cycle k + 1 without the place
test and is granted by round-robin within four arbitrations. If no place is
free in cycles k + 1 to k + 9 and no clear walk runs, R fails its check for
want of a place and waits, and it is granted in the first later cycle t in
which a place is free, which is the cycle after the pop that frees it. Its
``port3_req_credit`` and ``port3_rsp_avail`` pulses are then seen in cycle
t + 2, whatever the other ports and R's younger DMA requests do. In the base
revision they are seen in one of cycles t + 2 to t + 5, depending on the other
ports' requests to R's sub-bank. In both revisions R's response carries its
line and no other read's data is lost or reordered.
