Partition: whole sign-off run on the routed partition after the finish stage's fix
==================================================================================

``signoff run signoff/spm_partition.toml -j 3`` on the partition of run p11
(four router passes, 3,561 faults left), whose finish stage had been run again
with the renaming of the nets that share a port's name (the fix that run p11
called for). The hand-off views were written again from it (one corner a
session), now with the flops' clock arrivals (run t25). The run took 58
minutes beside the top's global route.

::

   SIGNOFF OPEN spm_partition (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check that failed in run p11 for the looped netlist (structure, equiv,
crossings, rtl) passes; the six open checks are the rows of
``signoff/pending`` with the figures of run p11, which this run measured
again unchanged:

================== ===========================================================
Check              Figure
================== ===========================================================
routing            22 of 26 rule groups fail: the router's faults (903
                   M2 end-of-line keep-out, 116 V3 cut spacing and others)
drc                141 markers in seven M4, M5, V3 and V4 rules in the 69
                   windows drawn
lvs                91 shorts, one between VDD and VSS
slack              setup -40.8 ps (225 endpoints), outputs -8.4 ps (7), hold
                   -22.0 ps on scan_in[0] (func), -88.2 ps at 31 ring-node
                   synchronizer inputs (shift)
electrical         slew over 250 ps at 1,999 pins at SS, one pin 1.7 fF over
                   its capacitance limit (shift, FF)
clocks             two clock pins of sub-bank 3 at 118 ps of slew at TT
================== ===========================================================

The main figures were within 2% of ``runs/signoff.csv`` (record passes):
power 63.6 mW, cell area 4,154.7 um2, 427,320 um of wire.

Reading the electrical misses
-----------------------------

Of the 2,000 pins in the SS slew report, 1,799 are scan-enable pins of scan
flops (890 in the port queues, 642 in the return buffers, 175 in the ring
node), just over the limit (median 255 ps). The placement stage repairs with
``scan_en`` and ``test_mode`` released from their case analysis, so that the
scan-enable tree gets buffers, but the tree and global route stages' repairs
do not release them. The others are the ring outputs (``ring_out_*``), whose
port buffers stand at the partition's centre, 130 um from the east-edge pins:
``ring_out_data[2]`` carries 38.2 fF of extracted wire against 22.6 fF that
the placement estimate gives.

Wire estimate against extraction
--------------------------------

Over 1,943 sampled signal nets with more than 0.5 fF, the extracted wire
capacitance of this database was 1.19 times the placement estimate (median
1.08; 1.23 to 1.25 for nets of 5 fF and more, 1.04 to 1.05 below). This
matches the fall of setup from -16.2 ps at global route (run p10) to
-40.8 ps after extraction.

These findings went into the next partition run (p13): the scan nets released
in every repair, the wire capacitance scaled by 1.2, and hold repaired in
shift mode after the tree.
