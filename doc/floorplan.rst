.. ==========================================================================
.. floorplan.rst
.. Floorplan, pins and power grid of typhoon_cst
.. ==========================================================================

===================================
Typhoon-CST floorplan and power grid
===================================

Typhoon-CST is laid out flat in ASAP7 as one rectangle with 18 macros. Data
enters at the south edge, is decoded and tracked in the middle, and leaves
through the engine ports at the north edge. Subchannel A takes the west half
and subchannel B the east half. The layout settings are in the flow's
configuration, and each step below is a hook of the flow that finds its
objects by master name and instance path.

1. Outline
==========

The outline is derived from the synthesized netlist. The area of all cells
and macros is read from the database, divided by the starting utilization,
and shaped into a die whose width is 1.5 times its height. The core lies
0.54 um (two rows, ten sites) inside the die, so that the rails and the M7
pins stay inside it. The core top is then moved to the nearest height at
which the macro arrays, flush with it, start on an M4 track, and the width
is set to keep the utilization. The settings are listed below.

======================= ========= ============================================
Setting                 Value     Use
======================= ========= ============================================
FLOORPLAN_UTILIZATION   52        Cells and macros over the core, in percent
FLOORPLAN_ASPECT        1.5       Die width over die height
FLOORPLAN_MARGIN        0.54 um   Die edge to core edge
MACRO_CHANNEL           7.2 um    Pin channel between facing macros
MACRO_ROWS_HALO_X       3.6 um    Rows cut beside each macro
MACRO_ROWS_HALO_Y       1.08 um   Rows cut above and below each macro
CHANNEL_MOUTH_DEPTH     6.48 um   Soft blockage below each pin channel
M7_RESERVED_PHASE       0         M7 tracks k with k mod 3 = 0 are reserved
======================= ========= ============================================

The first full netlist (136,620 cells, 22,264 registers, run
``build/layout/real_run``) gave the outline below. It is 2.7 times the
planned 50,000 instances, and the outline follows it.

=========================== ================== ==============================
Figure                      Value              Note
=========================== ================== ==============================
Cells and macros            22,777 um2         As synthesized, before scan
Die                         257.688 x 171.772  Width to height 1.500
Core                        0.54 to 257.148,   52.00% utilization
                            0.54 to 171.232
Placed utilization          57.6%              Scan flops, taps, repairs
=========================== ================== ==============================

2. Macros
=========

2.1 Arrays
----------

Each subchannel's eight fakeregfile_64x64 (8.36 x 28 um) form an array of
four columns and two rows in the north corner of its outer edge. The columns
alternate MY and R0, so the left-edge pins of each pair face each other
across one 7.2 um channel, and the pairs stand back to back. Rows are
stacked at 28.032 um, the macro height rounded up to the 0.048 um M4 pitch,
which keeps every pin on an M4 track. The array is 47.84 x 56.032 um.

The macros are sorted by their instance names with the indices taken out,
which separates the bank tables from the histograms, and then by index
(rank[1:0]). The bank tables take the south row, next to the tracker logic,
and the histograms the north row. Index 0 stands at the outer edge.

The column offsets from the array's west edge are given below. Array B has
the same columns against the east edge of the core, and its index 0 stands
in column 3.

======== ============== ============ ============================
Column   Offset         Orientation  Pins
======== ============== ============ ============================
0        0              MY           East edge, into channel 1
1        15.56 um       R0           West edge, into channel 1
2        23.92 um       MY           East edge, into channel 2
3        39.48 um       R0           West edge, into channel 2
======== ============== ============ ============================

2.2 MR macros
-------------

Each fakeram_256x64 (16.72 x 42 um) sits in the south corner of its outer
edge, A as MY and B as R0, so that its pins face the core. It is raised
0.036 um above the core edge onto the first M4 track. The band between it
and the array (about 73 um on the first full netlist) opens the array's
channels to the core and holds the west pins.

2.3 Positions of the first full netlist
---------------------------------------

The lower-left corners of run ``build/layout/real_run`` are listed below.

============================== =========== ========== ============
Macros                          x (um)      y (um)     Orientation
============================== =========== ========== ============
A bank tables, index 0 to 3    0.540,      115.200    MY, R0, MY,
                               16.100,                R0
                               24.460,
                               40.020
A histograms, index 0 to 3     as above    143.232    as above
B bank tables, index 0 to 3    248.788,    115.200    R0, MY, R0,
                               233.228,               MY
                               224.868,
                               209.308
B histograms, index 0 to 3     as above    143.232    as above
MR A                           0.540       0.576      MY
MR B                           240.428     0.576      R0
============================== =========== ========== ============

3. Keep-outs
============

Rows are cut 3.6 um beside and 1.08 um above and below every macro, so the
7.2 um channels hold no rows and no row shorter than 14 um is left without a
tap. A soft placement blockage of the channel's width and 6.48 um deep lies
below each channel. It keeps global placement from packing logic where the
channel's wires fan out, while repair buffers can still be placed there.

4. Pins
=======

Pins are placed on the routing tracks of their edge, evenly spread between
the given limits, skipping tracks under supply straps. They are fixed, so
that later pin placement leaves them. The order along each edge is given
below, from west to east on the north and south edges and from south to
north on the west edge.

======= ======= ======================================= ====================================
Edge    Layer   Span                                    Order
======= ======= ======================================= ====================================
South   M5      MR A + 2 um to the centre line - 2 um   ca_a_rst_n, ca_a_valid,
                                                        ca_a_word[0:31], ca_clk_a,
                                                        ca_a_word[32:63]
South   M5      Centre line + 2 um to MR B - 2 um       The same for B
North   M5      Array A + 2 um to array B - 2 um        half_clk_phase, eng_req_valid,
                                                        eng_req_ready, eng_req_data[0:31],
                                                        eng_rsp_valid, eng_rsp_ready,
                                                        eng_rsp_data[0:63], eng_pred_valid,
                                                        eng_pred_ready, eng_pred_data[0:63]
West    M4      MR A + 1 um to array A - 1 um           scan_in[0:15], scan_mode, scan_en,
                                                        scan_clk, core_clk, rst_n,
                                                        scan_out[0:15]
======= ======= ======================================= ====================================

5. Power grid
=============

5.1 Layers
----------

The grid runs from the cell rails to supply pins on M7. The macros' M4
supply pins are joined by the M5 straps that cross them. The layers are
listed below.

======= ============ ============== =========== =================================
Layer   Width        Pitch          Direction   Role
======= ============ ============== =========== =================================
M1, M2  0.018 um     0.27 um        Horizontal  Rails along the rows
M5      0.12 um      5.4 um pair    Vertical    Straps, also over the macros
M6      0.288 um     5.4 um pair    Horizontal  Straps
M7      0.032 um     5.376 um pair  Vertical    Supply pins, one track each
======= ============ ============== =========== =================================

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7 and, over the macros, M4
to M5. The M6 to M7 vias use a cut pitch of 0.08 um in both directions.

5.2 M7 pins and the reserved tracks
-----------------------------------

The top level routes on every third M7 track over the block. Track k
(x = 0.016 + 0.064 k um from the die origin) is reserved where k mod 3 is 0,
and each reserved track carries a routing obstruction one wire wide over the
die height, so the router keeps the block's own M7 wires one spacing away.
A VSS strap and a VDD strap take the two tracks between a pair of reserved
tracks, each one track wide, and the pair repeats every 28 track triples
(5.376 um). The obstructions are made after the grid, because the grid
builder drops any strap within its own keep-out of an obstruction.

5.3 Landing points
------------------

The supply is fed only where the top's M8 lands on the M7 pins. A landing
point lies on each M7 pin over every second M6 strap of the same net, which
gives points 10.8 um apart along each pin. The list is written from the
placed DEF by the project's power-source script, in the form that the
sign-off's ``[power] sources`` takes.

6. Scan
=======

After the floorplan, every DFFHQNx and DFFLQNx flop is rebuilt as the SDFHx
or SDFLx flop of the same drive and flavour, with its D, CLK and QN nets,
and its SE pin on scan_en. The flops with an asynchronous reset, which are
the synchronizers' own, have no scan twin and stay off the chains.

After global placement the scan flops are sorted by clock tree (traced back
through buffers, inverters and clock gates to the clock mux at its root),
then in 10.8 um bands that run west to east and back, and cut into 16
chains of equal length. Where a chain passes from one tree to another, a
DLLx1 lockup latch on the launching flop's clock is inserted. The scan_en
net is then rebuilt as a two-level tree: sinks are grouped in 10.8 um bins
of at most 32 pins behind a BUFx4, and these in 43.2 um bins of at most 16
behind a BUFx12f. The chain order is written to ``scan_chains.txt`` in the
flow's results.
