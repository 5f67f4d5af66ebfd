Each patch here changes one point of the DMA starvation guard in the patched RTL copy.
make eco-mutants applies it on top of eco/guard_rtl.patch, builds the testbench with it and
runs the guard runs (guard_win, guard_no_place, guard_parked, guard_walk, guard_restart). A
mutant is killed when one of them ends in BENCH FAIL, and the target fails if any mutant other
than an equivalent one survives.

====================== ============================================== ==============================
Mutant                 Change                                         Result
====================== ============================================== ==============================
threshold_three        forced win from a count of 3                   killed by guard_win
threshold_five         count stops at 5 and forces at 5               killed by guard_win,
                                                                      guard_parked, guard_walk,
                                                                      guard_restart
count_parked           parked cycles count                            killed by guard_parked
count_walk             walk cycles count                              killed by guard_walk
check_cycle_held       the cycle after a DMA grant does not count     killed by guard_win
force_in_walk          the forced DMA head ignores the grant stop     killed by guard_walk
no_restart             a DMA grant leaves the count as it was         killed by all five
pointer_moves          a forced win moves the pointer past the port   killed by all five
                       that round-robin chose
pointer_past_dma       a forced win moves the pointer past port 3     killed by all five
wrong_port             the guard serves port 2                        killed by all five
priority_ignores_place priority without the write or free place term  equivalent, survives
====================== ============================================== ==============================

The base RTL, run as one more mutant with make eco-guard-base, fails all five guard runs.

check_cycle_held differs from the patched RTL only in a cycle in which a younger DMA request
waits while the request granted before it is checked, and the difference is seen only when the
count then reaches 4. Of the guard trials, only the guard_win trial in which the read behind the
younger DMA write fails its check and is forced after three cycles of its own reaches that case.

priority_ignores_place is equivalent to the patched RTL. The forced path is dma_priority &
request[3], and request[3] is the DMA head_request at its sub-bank. For a read that failed for
want of a place, head_request is 0 until place_free is 1, so the place term is 1 whenever such
a read is offered. The term could matter only for a head that has not failed for want of a
place and is offered with the count at 4 in an arbitration that round-robin does not give to
port 3, and no such head exists. The count is cleared by every DMA grant in the partition, and
parked and walk cycles hold it. A head that is neither parked nor waiting for a place is
offered in every cycle that it counts, and each arbitration that it loses is won by a port
between the pointer and port 2, which moves the pointer past that port. After three losses the
pointer is at port 3, so round-robin grants the head at its fourth arbitration. The count is
then 3 or below, or 4 when a hazard squash left in it the cycle in which a younger request
waited during the failed check, and round-robin grants port 3 in that arbitration either way.
The same argument covers the head_write term, which is why no mutant of it is kept.
