.. ==========================================================================
.. pnr_clock_tree.rst
.. Clock tree runs of the first routed layout
.. ==========================================================================

=====================================
Clock tree: macro gates and half_clk
=====================================

The runs below took the netlist of 116,184 cells (21,460 registers) from
placement to the clock tree in ``build/pnr/w1``, and then from the floorplan
to the GDS in ``build/pnr/w2``. Each run changed only the clock-tree hooks.

1. Cause
========

The first tree held the macro clock pins and the divider register off the
tree, as planned, but kept the clock gates at ICGx1. An ICGx1 drives the
macro clock pin (25 fF) over 40 to 60 um of wire, and gave 590 ps of slew
and a macro clock 300 ps after the registers. Hold into the macro inputs
then missed by up to 207 ps, and hold repair inserted 11,885 buffers. The
one end that stayed was the scan input of divider_run, fed straight from the
divider's output, which is a clock net for half_clk and is left alone by
repair. A line from the first tree's log::

    CTS-0901  Latency 264.4 - 272.4 ps, skew 8.0 ps (core_clk, from its mux)
    RSZ-0032  Inserted 11885 hold buffers.
    RSZ-0064  Unable to repair all hold checks within margin.

2. Fix
======

The gates were raised to ICGx4 before the tree and, after it, each gate's
clock pin was moved up the tree to the level that best puts its macro 5 ps
ahead of the registers. The divider's data loads were put behind a buffer.
The third run also built the tree from SLVT buffers and made the divider
(x4), the half_clk buffer and the clock muxes SLVT, since the estimate put
half_clk 89 ps after core_clk.

The table gives the tree stage of each run. Latency and lead are the
OpenROAD estimate from placement at SS, derates removed; setup and hold are
the flow's own estimate after repair.

=========================== ============= ============= =============
Figure                      Try 1         Try 2         Try 3
=========================== ============= ============= =============
Gates, tree cells           ICGx1, LVT    ICGx4, LVT    ICGx4, SLVT
Hold buffers at the tree    11,885        3,431         1,875
Worst hold                  -49.6 ps      +10.0 ps      +10.0 ps
Worst setup                 +9.8 ps       +35.9 ps      +19.6 ps
core_clk mean, max          not measured  372, 479 ps   351, 453 ps
half_clk mean               not measured  462 ps        356 ps
Largest macro lead          not measured  -6.8 ps       18.5 ps
=========================== ============= ============= =============

3. Routed result
================

On the routed and extracted layout of ``build/pnr/w2`` at SS, the core_clk
registers arrive between 234.4 and 293.9 ps (59.5 ps of skew), the
half_clk registers between 259.6 and 265.2 ps, and the divider at 84.5 ps.
The macros arrive between 18.1 ps ahead of and 70 ps after the register
mean. Counted with the macros, core_clk spreads over 90 ps.

4. Open
=======

The level move is coarse, one tree level being about 45 ps, and it is
chosen on the placement estimate, so most macros come out late after
routing. Late macros meet the lead limit but cost hold buffers at their
inputs (3,436 at the tree and 1,259 more at global routing in ``w2``) and
widen the domain's spread past 80 ps. Placing each gate at its macro's
clock pin, or a finer delay ahead of the gate, was not tried. The project's
skew metric counted the divider register as a core_clk sink and so reported
about 240 ps of core_clk skew on these layouts. The netlist that followed
makes half_clk with a clock gate, which the metric does not count, and its
routed layout (``build/pnr/w9``) has 34 ps of register skew on core_clk
and 81 ps with the macros, which still come up to 63 ps late.

5. Macro clock branches
=======================

On the routed layout of commit 13b1294 (flow parasitics, SS), core_clk
spread over 85.9 ps with the macros, 5.9 ps over the target. The registers
arrived between 241.8 and 274.7 ps (1st to 99th percentile 245 to 275 ps),
and the macros between 270 and 328 ps. A trace of the latest one showed the
cause::

    u_bank_tracker_a.g_macro[1].u_histogram.u_read_gate.u_icg/CLK   arrival 183.3  slew 235.7
    u_bank_tracker_a.g_macro[1].u_histogram.u_read_gate.u_icg/GCLK  arrival 289.3  slew 170.7
    u_bank_tracker_a.g_macro[1].u_histogram.u_macro/rclk            arrival 327.9

The gate had been moved up to a shared upper net of the tree, whose long
wire gave its clock pin 235 ps of slew, and the gate then took 106 ps. Four
versions of the post-tree step were tried on the same placement. Leads are
the flow's estimate after the step (positive when the macro is ahead of the
register mean).

============================================ ===================== =========
Post-tree step                               Expected macro lead   Setup
============================================ ===================== =========
Levels as before (commit 13b1294)            -58.8 to +14.1 ps     +35.9 ps
Best level found at once, buffer at the gate -169.8 to -67.5 ps    not run
One level up a round while late              -307.8 to -262.9 ps   +27.9 ps
Branch buffer a macro unit (4)               -36.6 to +8.9 ps      +26.9 ps
Branch buffer a macro array (6)              -29.1 to +18.0 ps     +38.8 ps
============================================ ===================== =========

Moving gates further up made them later, because each move hung another
long wire on the root buffer's net and slowed the whole tree. The step that
was kept gives the gates of each macro array (bank tables, histograms and
the MR image of each unit) one SLVT BUFx12f at the array, fed from the root
buffer's net, and adds BUFx2 delay cells ahead of the branch while the whole
array is early and then ahead of single gates, to a lead of about 12 ps.
The gates are SLVT ICGx4.

The routed layout of that step (trial sign-off run of commit 1b9b8ed, with
the sign-off's extracted parasitics) gives the figures below.

=============================== ============ ============ ============
Figure                          13b1294      1b9b8ed      Target
=============================== ============ ============ ============
core_clk skew with macros, SS   85.9 ps      24.9 ps      80 ps
core_clk insertion, SS          328.3 ps     261.3 ps     350 ps
Largest macro lead, SS          -10.6 ps     +13.8 ps     at most 20
Hold buffers, area              not run      1.43%        10%
=============================== ============ ============ ============

The figures of 13b1294 in this table use the flow's parasitics, and its hold
buffers were not counted. Run final-1 (sign-off parasitics, files of 692bba2)
had 87.3 ps of skew, 336 ps of insertion and 4.37% of hold buffers.
