.. ==========================================================================
.. floorplan.rst
.. Floorplan, pins and power grid of typhoon_cst
.. ==========================================================================

====================================
Typhoon-CST floorplan and power grid
====================================

Typhoon-CST is laid out flat in ASAP7 as one rectangle with 18 macros. Data
enters at the south edge, is decoded and tracked in the middle, and leaves
through the engine ports at the north edge. Subchannel A takes the west half
and subchannel B the east half. The layout settings are in the flow's
configuration, and each step below is a hook of the flow that finds its
objects by master name and instance path.

1. Outline
==========

The outline is derived from the synthesized netlist. The area of all cells
and macros is read from the database, with every flop counted at the size
of the scan flop that replaces it after the floorplan, divided by the
starting utilization,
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
MACRO_STACK_SPACING     0.072 um  Least gap between stacked macros
MACRO_ROWS_HALO_X       3.6 um    Rows cut beside each macro
MACRO_ROWS_HALO_Y       1.08 um   Rows cut above and below each macro
CHANNEL_MOUTH_DEPTH     6.48 um   Soft blockage below each pin channel
M7_RESERVED_PHASE       0         M7 tracks k with k mod 3 = 0 are reserved
======================= ========= ============================================

The netlist of 81,949 cells and 16,411 registers gave the outline below in
run ``final-2``. It is 1.6 times the planned 50,000 instances, and the
outline follows it.

=========================== ================== ==============================
Figure                      Value              Note
=========================== ================== ==============================
Cells and macros            17,476 um2         16,371 flops at scan size
Die                         225.828 x 150.604  Width to height 1.500
Core                        0.54 to 225.288,   52.00% by the outline step,
                            0.54 to 150.064    52.45% with the tap cells
Routed utilization          54.5%              Scan, taps, tree, repairs
Standard-cell area          13,051 um2         90,191 cells, routed
Hold buffers                186 um2            2,464 cells, 1.43% of area
SLVT cells                  5.3%               Specification allows 25%
=========================== ================== ==============================

2. Macros
=========

2.1 Arrays
----------

Each subchannel's eight fakeregfile_64x64 (8.36 x 28 um) form an array of
four columns and two rows in the north corner of its outer edge. The columns
alternate MY and R0, so the left-edge pins of each pair face each other
across one 7.2 um channel, and the pairs stand back to back. Rows are
stacked at 28.08 um, which is the macro height plus the 0.072 um that M4
needs between wide shapes, rounded up to the 0.048 um M4 pitch. The pitch
keeps every pin on an M4 track, and the gap keeps the two macros' M4
obstructions apart (a 0.032 um gap left eight spacing violations at
detailed routing). The array is 47.84 x 56.08 um.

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
and the array (about 46 um in run ``build/pnr/w9``) opens the array's
channels to the core and holds the west pins.

2.3 Positions of the first full netlist
---------------------------------------

The lower-left corners of run ``build/pnr/w9`` are listed below.

============================== =========== ========== ============
Macros                          x (um)      y (um)     Orientation
============================== =========== ========== ============
A bank tables, index 0 to 3    0.540,      88.752     MY, R0, MY,
                               16.100,                R0
                               24.460,
                               40.020
A histograms, index 0 to 3     as above    116.832    as above
B bank tables, index 0 to 3    209.206,    88.752     R0, MY, R0,
                               193.646,               MY
                               185.286,
                               169.726
B histograms, index 0 to 3     as above    116.832    as above
MR A                           0.540       0.576      MY
MR B                           200.846     0.576      R0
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
net is then rebuilt as a four-level tree: sinks are grouped in 10.8 um bins
of at most 32 pins behind a BUFx4, these in 43.2 um bins of at most 16
behind a BUFx12f, these in 86.4 um bins of at most 8 behind a BUFx16f, and
these behind one BUFx16f that the port drives. The tree is kept as built
through later repair. The chain order is written to ``scan_chains.txt`` in the
flow's results.

Once the clock trees are built, each chain is stitched again with the same
flops, ends and lockup latches. The flops of one clock leaf net follow one
another, in 4.32 um bands, and the leaves are taken in order of estimated
clock arrival, latest first, so that a shift step passes from one leaf only
to one that is clocked no later. Repeaters that placement had put on chain
nets and that then drive nothing are removed. Ordered by location alone,
half the shift steps joined two leaves, and hold repair padded 746 of them
(run record "Layout: shift-path hold and chains"). The new order is written to
``scan_chains_cts.txt``.

7. Clock trees
==============

7.1 Structure
-------------

Each clock has its own tree below its clock mux in u_clock_reset, built in
one pass of the tree builder with SLVT buffers (BUFx4 to BUFx12f at the
leaves and BUFx16f at the root) and a skew bound of 50 ps. The muxes stay
single, so that the scan plan's clock roots keep their names. Clock wires
are sized for M5, and clock nets are routed on M4 to M7. In scan shift every
mux selects scan_clk, so the same trees carry the shift clock.

Two kinds of sink are held off the tree while it is built and joined to it
afterwards:

* The cell that makes half_clk (the clock gate u_half_gate in the present
  netlist, a divider register in earlier ones) is clocked from the core_clk
  mux output, ahead of the first tree buffer. half_clk then reaches its
  registers after that cell, the half_clk buffer, its mux and its own tree,
  which together match the core_clk tree. The cell, the half_clk buffer and
  the four clock muxes are SLVT, and the cell is raised to x4. Data loads
  on its output, if any, are moved behind a buffer, so that hold can be
  padded there without touching the clock path.
* Each macro clock pin is taken off its clock gate. The gate is raised from
  ICGx1 to an SLVT ICGx4 (an ICGx1 gave 590 ps of slew into the macro pin)
  and balanced as a register sink. After the tree, the gates of each macro
  array (the bank tables, the histograms and the MR image of each unit) are
  moved to a branch of their own: one SLVT BUFx12f at the array, fed from
  the net of the tree's root buffer. BUFx2 delay cells are then added ahead
  of the branch while every macro of the array is early, and ahead of single
  gates after that, until each macro stands about 12 ps ahead of the mean
  register at the estimate. Moving the gates up the tree instead hung long
  wires on its upper nets and left the macros later (see the clock-tree run
  record).

The CA trees are small (339 sinks each) and short, so the CA capture
registers at the south pins are clocked about 95 to 115 ps after the pin at
SS, and the whole CA domain with them.

7.2 Figures
-----------

The figures of run ``final-2`` are given below, from the routed layout with
the sign-off's extracted parasitics at SS and the derates removed. Skew is
taken over the registers and the macros together, and the macros are also
given as lead (positive when a macro is clocked ahead of the mean register
of its domain). Insertion is the latest sink, macros included.

=================== ============ ============ ============ ==========
Domain              Sinks        Insertion    Skew         Target
=================== ============ ============ ============ ==========
core_clk            15,499       261 ps       24.9 ps      350, 80
half_clk            271          254 ps       13.2 ps      420, 80
ca_clk_a            339          119 ps       14.8 ps      350, 80
ca_clk_b            339          114 ps       10.8 ps      350, 80
core and half       15,770       261 ps       24.9 ps      80
Macro lead          34 pins      at most 13.8 ps           at most 20
=================== ============ ============ ============ ==========

At TT and FF core_clk skew is 21.9 and 21.2 ps. The scan_clk inputs of the
half_clk and CA muxes carry 3, 8 and 2 buffers (section 9).

8. Routing
==========

Signals are routed on M2 to M7 and clocks on M4 to M7. The M7 tracks kept
for the top level stay blocked through routing (section 5.2). Pins in the
array channels leave the arrays sideways over the macros, which block M1 to
M4, so their wires run on M6 alone over the inner columns and come down to
M4 and M2 in the halo at the arrays' inner edge. With the platform's 25%
reduction on every layer, global routing of the 116,184-cell netlist left
1,065 tracks of overflow there, 970 of them on M6. Global routing therefore keeps M6 whole, M2 and
M4 at 95% and the other layers at 75%, and runs 150 rounds against
congestion. In run ``build/pnr/w9`` global routing ends without overflow,
with M2, M4 and M6 15%, 30% and 26% used over the whole block, and detailed
routing ends without a violation.

Antenna repair runs after global routing and after detailed routing. ASAP7
has no antenna rules, so both find nothing. Fill cells (fillers and decaps)
are placed after detailed routing. The GDS merges the standard cells'
layouts and leaves the macros empty (GDS_ALLOW_EMPTY), since their kit
views have no layout.

9. Timing repair and ECO
========================

Setup and hold are repaired after the clock tree, once the constraints have
been read again with the tree built, and again at global routing, with a
hold margin of 10 ps and no setup margin. The flow itself times only the
functional mode, at the slow and fast corners.

In scan shift every clock mux passes scan_clk, so half_clk loses the
divider path and the CA trees keep their short depth, and both would clock
their registers 100 to 140 ps ahead of core_clk. After the tree, the
scan_clk input of each of those three muxes gets a chain of BUFx2 that
brings its registers to the core_clk mean in shift mode. scan_clk is
constant in the functional mode, so the chains cost nothing there.

What is left is repaired in a scripted ECO on the routed database, which
reads one mode's constraints, times the extracted layout, repairs, routes
the changed nets again, fills and writes the database. It runs three times:

#. Functional mode, which also lists the endpoints within 300 ps of a setup
   miss.
#. Scan shift mode, hold only. An endpoint on that list whose setup slack
   would not pay for the padding is left out of this repair.
#. Functional mode again, whose database feeds the final report and the
   GDS.

Every port that switches has a buffer of its own. Placement repair removed
some, and the scan stitch joins a chain end to a net that also feeds logic,
so the ports without one get a BUFx4 after the tree, and all port buffers
are kept from then on.

Both modes hold scan_mode constant, so repair does not see the nets behind
its port buffer, although they switch when the block enters test. In run
final-1 one INVx1 there drove 11 gates across the die at 0.461 ns of slew.
After the tree these nets are repaired for slew, capacitance and fanout with
scan_mode set free for that one step.

10. Results
===========

Every check of the sign-off passed on the layout of run ``final-2`` except
mutants, which is open (section 6.3 of the verification plan). Its timing
figures are given below, with the mean clock arrivals that the sign-off
reports.

=========================== ============= ============= =============
Figure                      SS            TT            FF
=========================== ============= ============= =============
Setup slack, func           +31.6 ps      +366.5 ps     +441.9 ps
Hold slack, func            +29.2 ps      +16.7 ps      +9.9 ps
Hold slack, scan_shift      +29.2 ps      +16.7 ps      +9.9 ps
core_clk mean arrival       243 ps        189 ps        162 ps
half_clk mean arrival       244 ps        187 ps        156 ps
CA clocks mean arrival      111, 107 ps   85, 82 ps     72, 68 ps
=========================== ============= ============= =============
