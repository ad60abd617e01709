.. ==========================================================================
.. pnr_scan_chains.rst
.. Shift-path hold and the chain order
.. ==========================================================================

==================================
Layout: shift-path hold and chains
==================================

1. Finding
==========

In run ``final-2`` hold repair placed 764 buffers and delay cells on shift
paths, up to 199 in one chain. The project's hold script, extended to walk
each chain from its scan_in port, sorted them by what each step of the chain
joins. Almost all sat on steps from one clock leaf net to another leaf of
the same tree:

======== ========= ======== ========== ========== ========== =====
Run      Scan port Lockup   One leaf   Two leaves Two trees  Total
======== ========= ======== ========== ========== ========== =====
final-2  16        0        3          746        0          765
======== ========= ======== ========== ========== ========== =====

The chains were stitched after global placement, before the tree existed,
in 10.8 um bands across the whole core, so 7,891 of the 16,387 steps went
from one leaf to another. Steps within one leaf (8,461) needed 3 cells. A
step between two leaves is judged with the OCV derate on both branches back
to their common buffer, and the leaves' arrivals at FF lay within a few
picoseconds of each other either way, so about one step in ten needed a
cell, whichever leaf was earlier.

2. Fix
======

flow/scan_restitch.tcl runs in the post-tree step, before timing repair.
Each chain keeps its flops, its ends, its lockup positions and its length.
Within a chain the flops of one leaf follow one another, and the leaves are
taken latest first (by the estimated arrival), so a step leaves a leaf only
for one that is clocked no later. Repeaters that placement had put on chain
nets and that drive nothing afterwards are removed (2 cells).

3. Results
==========

Run ``chains-cts`` took the placement of ``final-2`` through the clock-tree
step with the new order. Run ``chains-1`` is the whole flow to GDS on the
same commit, followed by the sign-off's slack, electrical and clocks checks
(the clocks check had not finished when this was written) and the project's
hold, chain and scan-shift scripts.

================================== ============ ============ ============
Figure                             final-2      chains-cts   chains-1
================================== ============ ============ ============
Steps between two leaves           7,891        642          642
Shift-path cells after the tree    261          12           (as left)
Hold endpoints at the tree step    410          192          192
Shift-path cells, routed           765          not routed   37
All hold cells, routed             2,464        not routed   1,746
Hold cells, share of cell area     1.43%        not routed   0.98%
Setup, func, SS                    +31.6 ps     not routed   +58.3 ps
Hold, worst (FF, both modes)       +9.9 ps      not routed   +10.8 ps
================================== ============ ============ ============

The 37 shift-path cells of ``chains-1`` are 25 behind scan ports, 3 between
flops of one leaf and 9 on steps between leaves whose order the estimated
arrivals at the tree step got wrong once routed. The chains still hold 1,023
to 1,024 flops, and the scan-shift run passes all 16 chains.

The CA input cells rose from 256 to 468 and the other cells fell from 677 to
434. The inputs' hold is set by the CA trees, which the new order does not
touch, so the change comes with the different repair sequence after the tree
and was not traced further.

4. On the changed RTL
=====================

In run ``final-3`` (RTL of commit ca23c4b, whose FIFO write pointers have
no scan twin and left the chains) the order gave 478 steps between two
leaves among 16,359 flops, and hold repair left 36 cells on shift paths: 28
behind scan ports, 2 between two flops of one leaf and 6 on steps between
leaves, against a total of 1,921 hold cells (1.17% of standard-cell area).
The cells behind scan ports pad the ports' own hold budget, and the cells
between flops of one leaf pad steps with no wire to speak of; neither can
be removed by the order. The steps between leaves that still needed a cell
are those whose routed arrivals came out in the other order than the
estimate of the tree step gave.
