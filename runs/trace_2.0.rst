.. ==========================================================================
.. trace_2.0.rst
.. Hold cells, core_clk skew and spare flops of 2.0
.. ==========================================================================

=====================================================
Hold cells, core_clk skew and spare flops of 2.0
=====================================================

The runs below read the stage databases of the release 1.0 build
(``make``, build/flow) and the release 2.0 build (``make SPEED=7200``,
build/7200/flow) of this workspace and changed neither, unless a section
names another build. Router sessions
took four threads and wrote only outside the build folders. Unless named
otherwise a session held one corner's Liberty, one mode's constraints at the
layout's own period and the derates of the constraints, and read the flow's
own parasitics. The project's hold script
counts 1,921 hold-repair cells on the final database of 1.0 and 1,783 on
that of 2.0, the counts of runs ``final-4`` and ``r20-2.0-rel``. Times are
in ps unless named.

1. Hold cells by cause and step (run ``hold-trace-3``)
======================================================

``make SPEED=7200 hold-trace`` (scripts/hold_trace.mk) now gives the table
of run ``hold-trace-2``. For each layout a session runs the project's hold
script on the final database with the func constraints and prints the cause
that the script gives each cell, so the sorting is the script's own. Four
more sessions list the hold cell names of the databases after the tree
step, global route, the func repair and the shift repair. A cell belongs to
the first of these databases that holds its name. scripts/hold_trace.py
checks the per-cell causes against the script's own totals and groups,
fails on a trace line that it cannot read, on a session without its closing
line and on a cell that no stage database holds, and prints the table. The
run on the builds took 12 s. Its table is given below (tree / route / func
/ shift).

======================== ======================= =======================
Cause                    1.0                     2.0
======================== ======================= =======================
Macro inputs             565 / 205 / 0 / 6       912 / 112 / 0 / 0
CA inputs                0 / 256 / 0 / 0         64 / 192 / 0 / 97
core_clk to half_clk     0 / 6 / 0 / 21          2 / 9 / 0 / 1
Scan shift               15 / 10 / 0 / 11        17 / 17 / 0 / 0
Other                    68 / 126 / 0 / 632      84 / 236 / 0 / 40
  core_clk to core_clk   8 / 8 / 0 / 9           33 / 104 / 0 / 0
Total                    648 / 603 / 0 / 670     1,079 / 566 / 0 / 138
======================== ======================= =======================

Every count of the table of run ``hold-trace-2`` (Runs of the DDR5-7200
speed grade, section 6) comes out the same. The func repair inserted no
cell in either layout. The totals of each step equal the hold buffers that
the flow logs give for it, and no cell of an earlier step was removed later::

    5_1_grt  repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
    5_1_grt  [INFO RSZ-0051] Resized 6658 instances: 858 up, 0 up match, 173 down, 5627 VT
    5_1_grt  [INFO RSZ-0046] Found 38 endpoints with hold violations.
    5_1_grt  [INFO RSZ-0032] Inserted 566 hold buffers.

``make SPEED=7200 hold-trace-selftest`` passes. It runs the target with the
2.0 results folder pointing at an empty path and with
tests/cases/hold_trace_unparsed.log (a trace with one line cut short) in
place of every log of a layout, and both must fail::

    hold_trace: failed, METRICS_DEF build/7200/hold_trace_selftest/no_results/6_final.odb cannot be read
    FAIL hold-trace: tests/cases/hold_trace_unparsed.log line 8 cannot be parsed: 'hold_trace: cause	hold7904	macro'
    PASS hold-trace-selftest: 2 bad inputs refused

What the repair after global route saw. The repair runs in the flow's
two-corner session (slow and fast) on global-route estimates with
propagated clocks and a hold margin of 10 ps (``HOLD_SLACK_MARGIN``). It
first resizes for setup and then repairs hold in the same call. Its view
before padding was rebuilt on the written 5_1_grt database, in the flow's
own two-corner setting. Global route was run again with the step's
settings, the 566 cells of the step were taken out (each cell's loads moved
onto its input net, the joined nets routed again) and the parasitics were
estimated again. That gave 33 endpoints under 10 ps at the fast corner and
one at the slow one, the worst at -3.4 ps, against the 38 endpoints and
-2.7 ps that the repair itself reported. The rebuilt view is therefore
close to the repair's, but it keeps the 233 resizes of the hold repair. The
binding endpoint of each cell (the worst of the endpoints that it reaches)
is at FF for both causes. Its slack at each stage is given below (least /
median, and the endpoints under 10 ps).

========================================= ======================= =======================
Stage, parasitics                         Macro inputs, 112 cells core_clk to core_clk,
                                          86 endpoints            104 cells, 104 endpoints
========================================= ======================= =======================
Tree database, placement estimates        19.2 / 24.0, 0          11.7 / 20.5, 0
Tree database, global-route estimates     17.9 / 23.6, 0          3.5 / 17.8, 30
Global route, the step's cells taken out  6.4 / 23.5, 2           5.7 / 17.9, 18
Global route, as written                  30.2 / 38.8, 0          22.8 / 28.9, 0
========================================= ======================= =======================

No endpoint of either cause was under 0 ps before the padding. Of the 112
macro-input cells, 5 sit before an endpoint under the margin, 15 before one
of 10 to 20 ps and 92 before one of 20 ps or more. Of the 104 core_clk
cells, 18 sit before an endpoint under the margin and 86 before one that met
it. Over the whole step, 35 of the 566 cells (these 23 and 12 on scan
inputs) serve an endpoint under the margin. The rest pad endpoints that met
it, because the repair after global route runs with the router's default
for hold, which also pads ends that meet the margin narrowly and keeps
slack in hand there. The shift repair of 2.0 is the only step given the
option that pads only the ends under the margin (Typhoon-CST tool settings,
section 2). The padded ends finished at 22.8 ps or more at FF, where the
tree step's repair, on the same margin, had left them at 11.7 ps or more.
The amount that the router keeps in hand was not traced.

The macro-input cells of the step sit on the write pins of tracker B's
bank tables and histograms (71 cells) and of MR image B (36). The median of
their endpoints stayed at about 24 ps from the tree step to the repair. The
core_clk cells sit on short paths between leaves of the core_clk tree in
u_ca_capture_b (36), u_bank_tracker_a (32), u_ca_decoder_a (15) and four
other units. The global-route estimates moved those endpoints, and 30 fell
under the margin there. On u_ca_capture_b.taken_entry[13] to
taken_entry[78] (one inverter) the capture leaf is fed through
clkbuf_2_4_0__017573_, whose input wire is long, and its clock arrival moved
from 32.4 to 41.7 ps after the launch clock at FF::

    tree database, placement estimates (cap, slew, delay, time)
      29.5   22.9   56.8  134.4 ^ clkbuf_2_4_0__017573_/Y (BUFx12f_ASAP7_75t_SL)
             21.7    2.4  186.3 ^ u_ca_capture_b.taken_entry[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           17.4   slack (MET)
    global route, the step's cells taken out
      31.1   24.5   66.6  143.9 ^ clkbuf_2_4_0__017573_/Y (BUFx12f_ASAP7_75t_SL)
             25.5    5.0  199.6 ^ u_ca_capture_b.taken_entry[78]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            5.7   slack (MET)

The same repair put 192 cells on the 128 CA input endpoints, whose binding
slack (at SS) was 11.2 ps or more without them, and 130 cells on 124 engine
outputs of 13.2 ps or more at FF.

2. core_clk skew (run ``skew-trace-1``)
=======================================

The clock paths of the latest and earliest core_clk sinks of 2.0 were
traced back to the core_clk port in one-corner sessions at SS with the
derates removed, as the project's skew script times them. The stages read
were the tree database with placement estimates and M5 clock wires (as the
tree step times them), the global-route database with a global route of the
session's own, the routed database with the extraction of the repair after
routing, and the final database with the flow's final extraction. The
sign-off's parasitics of 2.0 are not in this workspace. On the final
database with the flow's extraction the skew script gives 40.7 ps at SS
(41.3 ps with the sign-off's parasitics in run ``r20-2.0-rel``)::

    ok    core_clk insertion 270.4 ps, limit 350 (latest u_bank_tracker_a.g_macro[1].u_histogram.u_macro/rclk)
    ok    core_clk skew 40.7 ps, limit 80

The earliest sink is the write clock of
u_bank_tracker_b.g_macro[3].u_histogram (B3 below, and A1 for the latest).
Both paths share the port, the core_clk mux and the root buffer
clkbuf_0__017573_, and then pass their array's branch buffer (BUFx12f,
macro_clock_branch_<array>) and their macro's clock gate (ICGx4). The
arrival at the output of each cell of the two paths on the final database
is given below.

================================== ================= =================
Cell, SS, final database           Latest, A1 rclk   Earliest, B3 wclk
================================== ================= =================
core_clk port                      4.1               4.1
clkbuf_0_core_clk                  23.2              23.2
u_core_mux                         75.8              75.8
clkbuf_0__017573_                  112.5             112.5
Branch buffer (input wire)         178.8 (34.9)      171.7 (28.5)
Clock gate                         221.7             219.7
Macro clock pin (gate-to-pin wire) 270.4 (48.7)      229.6 (9.9)
================================== ================= =================

The latest sink by stage is given below, with the mean arrival of the
core_clk registers and the spread over all core_clk sinks.

============================== ======== ================ ========= ================================
Stage, parasitics              Register A1 rclk, after   Gate to   Spread, latest sink
                               mean     the mean         pin wire
============================== ======== ================ ========= ================================
Tree, placement estimates      265.3    268.9, +3.7      30.9      64.7, A0 histogram rclk (+48.7)
Global route, estimates        272.8    290.5, +17.7     38.7      50.6, A0 histogram rclk (+30.9)
Routed, extracted              244.7    270.4, +25.7     48.7      40.8, A1 histogram rclk
Final, extracted               244.7    270.4, +25.7     48.7      40.8, A1 histogram rclk
============================== ======== ================ ========= ================================

The cause is the wire from the read clock gate of
u_bank_tracker_a.g_macro[1].u_histogram to its macro. The gate stands at
(52.4, 147.7) um and the rclk pin at (16.1, 147.6) um, where release 1.0
has them too, but the router took the net over the array on M7 (72.0 um)
and M6 (35.8 um) in a staircase down to y = 108.8 um and back, 114.4 um in
all, where the 1.0 layout runs it straight on M6 for 38.8 um (16.2 ps, and
the macro 6.4 ps ahead of the register mean). A global route of the
session's own already put 38.7 ps on that wire, and the tree step saw only
the 36 um between gate and pin. The registers came about 20 ps earlier from
the tree estimate to the routed extraction, while this macro came 1.5 ps
later, so it went from 3.7 to 25.7 ps after the register mean.

The group of tracker A's histograms and bank tables was late at the tree
step too, but through other macros: A0 histogram rclk 48.7 ps, A0 bank
table wclk 33.2 ps and A1 bank table wclk 26.3 ps after the register mean
at SS (52.9, 37.2 and 30.6 ps at FF). The read gate of the A0 histogram
stands at (67.4, 120.2) um, 86 um from its pin, where release 1.0 has it
beside the other gates of the array. The tree step's balance adds buffers
ahead of a branch or gate whose macro is early, and has no move for one
that is late. In 2.0 it added 2 shared buffers and no single one (1.0: 2
and 4). After routing those three macros stand 16.3, 10.7 and 10.6 ps after
the mean. The fix for the next implementation is in the Typhoon-CST design
plan, section 5.10.

3. Surplus macro-input hold cells (run ``surplus-hold-2``)
==========================================================

``make SPEED=7200 surplus-hold`` (scripts/surplus_hold.mk) makes again the
figures of run ``surplus-hold-1``. A session runs the project's hold script
on the 2.0 final database with the func constraints, as ``hold-trace``
does, and the cells that the script puts under macro inputs are taken. One session for each corner (SS, TT, FF) in
each mode (func and scan_shift, core period 1,111 ps) then reads the final
database with the flow's final extraction. It walks forward from each cell
through combinational logic to the pins of macros and sequential cells,
reads the hold slack of these endpoints with every cell in place, takes
every cell out and reads the slack again. A cell is taken out by moving its
loads onto its input net. The joined net keeps the extracted wire of the
input net and the loads lose the wire that they had, so the paths come out
faster, if anything, than after a new route. The cells on the own branch of
an endpoint that then misses hold (cells whose endpoints all miss) are
kept, and six more sessions take out the rest, after which every endpoint
must meet hold. scripts/surplus_hold.py checks each session against its
closing line and fails on a line that it cannot read and on a surplus cell
that the power file lacks. It sums the area and the per-instance power of
the surplus cells and writes their list to runs/surplus_hold_2.0.txt
(cell, master, area, power at the workload, macro reached).

Run ``surplus-hold-2`` read the final database, the flow's final extraction
and the 2.1 sign-off's power/instances.tsv of the build of run ``r22-rel``
(commit 2961748, a clean clone), whose 2.0 netlist, DEF and GDS equal the
2.0 manifest. Its folders were passed in
``SURPLUS_HOLD_RESULTS`` and ``SURPLUS_HOLD_POWER``. The 13 sessions ran one
at a time and the target took about 50 s. Its figures are given below
against those of run ``surplus-hold-1``.

========================================== ================ ================ =========
Figure                                     surplus-hold-1   surplus-hold-2   Equal
========================================== ================ ================ =========
Macro-input cells                          1,024            1,024            yes
Endpoints reached (macro pins)             1,449 (911)      1,449 (911)      yes
Least slack at FF, every cell in place     +21.8            +21.8            yes
Endpoints missing, all 1,024 taken out     1                1                yes
Its slack at FF, func and scan_shift       -13.5, -13.5     -13.5, -13.5     yes
Cells kept                                 4                4                yes
Surplus cells                              1,020            1,020            yes
Area of the surplus cells, um2             84.36            84.36            yes
Share of 13,174.7 um2 of standard cells    0.64%            0.64%            yes
Power at the workload, mW                  0.049            0.049            yes
Internal, switching, mW                    0.022, 0.027     0.022, 0.027     yes
Leakage, uW                                0.2              0.18             rounded
========================================== ================ ================ =========

The missing pin is u_bank_tracker_b.g_macro[0].u_histogram wdata_in[40],
and the cells kept are hold8314, hold8315, hold9283 and hold9416, the same
as in run ``surplus-hold-1``. With only these four in place, every one of
the 1,449 endpoints meets hold in both modes at every corner. The least
slack on the macro pins is given below and equals that of run
``surplus-hold-1`` at every corner.

=========== =========================== ===========================
Corner      func, least slack on macro  scan_shift
            pins without the 1,020
=========== =========================== ===========================
SS          +70.7                       +70.7
TT          +27.7                       +27.7
FF          +0.8 (40 pins under 10 ps)  +0.8 (40 pins under 10 ps)
=========== =========================== ===========================

Two readings were not spelled out by run ``surplus-hold-1``. The +21.8 ps
with every cell in place holds in func and on the macro pins in both modes.
In scan_shift the least slack over the 1,449 endpoints is +12.7 ps at FF
and +12.4 ps at TT, on u_engine_port.query_data[21]$_DFFE_PP_/D, a register
that some of the cells reach. Its shift slack moves by less than 0.1 ps
when the cells are taken out, so its binding path does not pass them.
Five cells reach the missing pin. The fifth, hold8137, stands on a shared
branch before 109 endpoints on three histograms of tracker B, and it is
counted surplus as in run ``surplus-hold-1``. The sessions with the four
cells kept show that the pin meets hold without it.

Run ``hold-trace-2`` found 8 of 694 endpoints missing at FF without the
cells. The record does not give its endpoint set nor which of the flow's
parasitics it read. The runs of this section read the flow's final
extraction and take every endpoint reached through logic, so the two
figures were not reconciled. In either reading about a thousand cells are
surplus.

The 1,020 cells cover 84.36 um2 (0.64% of the 13,174.7 um2 of standard
cells). At the workload the per-instance power that the 2.1 sign-off wrote,
in which these cells are the same instances as in 2.0, sums to 0.049 mW
for them (0.022 mW internal, 0.027 mW switching and 0.18 uW leakage). That
is 0.07% of the sign-off's 66.98 mW for the block (run ``r21-rec``) and
0.12% of the 39.42 mW that the file sums to over all its instances. The
difference of 27.56 mW equals the macro power that the 2.0 power limits
assume for the 16 register files and 2 RAMs (1.59 and 1.06 mW each).

Run ``surplus-hold-1`` also timed the power with the router's
``report_power`` on the final database with the func constraints at TT,
the flow's final extraction and the router's default switching activity,
with no workload activity read. It gave 0.39 mW for the 1,020 cells
(0.19 mW internal, 0.20 mW switching, 0.1 uW leakage) against 79.0 mW for
the whole block in the same session. The target does not make this figure.
The workload figure is far below the router's, because the workload
toggles the write data of the macros much less than the router's default
activity does.

The cells are given below by the macro that they reach, with the area and
workload power of run ``surplus-hold-2``, and with the step that inserted
them and the router's power from run ``surplus-hold-1``. Every row has the
cells and area of run ``surplus-hold-1``, except that the last group sums
to 1.006 um2 (1.00 in run ``surplus-hold-1``). Its 13 cells reach six
different macro groups in the list of the target, where run
``surplus-hold-1`` counted five. The 33 cells of the row of several
tracker B bank tables reach all four of them (32 cells) or three (1 cell).

=========================================== ===== =========== ========= ========= ==========
Macro reached                               Cells Tree, route Area um2  Workload  Router
                                                                        uW        uW
=========================================== ===== =========== ========= ========= ==========
u_bank_tracker_a.g_macro[1].u_bank_table    201   201, 0      17.07     11.0      63.6
u_bank_tracker_a.g_macro[0].u_bank_table    155   155, 0      13.63     9.3       38.7
u_mr_image_b.u_memory                       78    42, 36      6.18      0.3       26.6
u_bank_tracker_b.g_macro[0].u_histogram     69    54, 15      5.35      2.2       24.4
u_bank_tracker_a.g_macro[0].u_histogram     56    56, 0       4.26      2.4       22.7
u_bank_tracker_b.g_macro[1].u_bank_table    54    41, 13      4.46      5.0       21.8
u_bank_tracker_a.g_macro[1].u_histogram     52    52, 0       4.52      1.1       26.0
u_bank_tracker_b.g_macro[1].u_histogram     52    52, 0       4.61      1.8       22.4
u_bank_tracker_b.g_macro[3].u_bank_table    45    29, 16      3.69      3.8       10.8
u_bank_tracker_a.g_macro[3].u_bank_table    40    40, 0       3.70      1.8       12.3
u_mr_image_a.u_memory                       38    38, 0       2.77      0.7       32.7
u_bank_tracker_b.g_macro[0].u_bank_table    33    25, 8       2.61      2.7       9.3
u_bank_tracker_b bank tables, several       33    27, 6       2.61      0.0       9.5
u_bank_tracker_a.g_macro[2].u_histogram     32    32, 0       2.36      1.5       28.5
u_bank_tracker_b.g_macro[2].u_histogram     30    24, 6       2.25      1.6       18.3
u_bank_tracker_b.g_macro[2].u_bank_table    23    18, 5       1.97      1.6       8.1
u_bank_tracker_a.g_macro[2].u_bank_table    16    16, 0       1.31      1.0       4.9
Others (six groups)                         13    8, 5        1.01      0.8       7.0
Total                                       1,020 910, 110    84.36     48.7      387.5
=========================================== ===== =========== ========= ========= ==========

The cells stay in 2.0, since taking them out moves cells and wires below
the metal layers. They are open for the next implementation with two
causes. The 910 of the tree step were sized on placement estimates. Of
them, 356 reach the A0 and A1 bank tables of tracker A, whose write clocks
came 33.2 and 26.3 ps after the register mean at the tree step and 10.7 and
10.6 ps after it when routed (section 2). The other 554 were not traced
macro by macro. The 110 of the repair after global route pad ends that met the
margin (section 1).

4. Spare flops to RVT (run ``spare-vt-1``)
==========================================

The masters of the 202 spare flops (``spare_<group>_flop_a`` and ``_b``)
were read from every stage database of 2.0. They are given below, and the
other 909 spare cells keep their LVT masters at every stage.

================================================ ==================== ==========
Stage databases                                  Spare flop master    dont_touch
================================================ ==================== ==========
3_3_place_gp, 3_4_place_resized, 3_5_place_dp,   DFFHQNx1_ASAP7_75t_L no
3_place
4_1_cts, 4_cts, 5_1_grt, 5_route, 5_4_eco_func,  DFFHQNx1_ASAP7_75t_R no
5_5_eco_shift, 6_1_fill, 6_final
================================================ ==================== ==========

The tree step changed them. It was replayed from a copy of 3_place with a
hook that reads the spare flop masters around each repair call of the
grade's tree-step hook and then runs that hook unchanged. The replay gave
the build's figures (1,079 hold buffers, setup +21.73 ps, hold +10.02 ps),
and the flops changed inside ``repair_timing_helper``::

    before repair_design, spare flops {DFFHQNx1_ASAP7_75t_L dont_touch=0} 202
    after repair_design, spare flops {DFFHQNx1_ASAP7_75t_L dont_touch=0} 202
    [INFO RSZ-0051] Resized 35493 instances: 3315 up, 0 up match, 1624 down, 30554 VT
    after repair_timing_helper, spare flops {DFFHQNx1_ASAP7_75t_R dont_touch=0} 202

flow/speed/spares.tcl marks every spare cell dont_touch but the flops, which
it leaves free so that the tree builder can pass them. The router's repair
before detailed routing sizes every free cell for slack and area, cells on
paths that meet included, and a flop whose pins are all tied is on no timed
path, so it went to RVT with the 30,554 other threshold swaps of the call.
A second replay marked the spare flops dont_touch at the start of the hook.
They kept LVT through the repair, which then came out differently (1,119
hold buffers, setup +24.32 ps, hold +10.05 ps). The later steps were not
replayed. The fix for a later implementation is in the Typhoon-CST design
plan, section 9.8.

5. Commands
===========

The make targets were run in the workspace, the third with the folders of
the release build named in section 3::

    make SPEED=7200 hold-trace
    make SPEED=7200 hold-trace-selftest
    make SPEED=7200 surplus-hold SURPLUS_HOLD_RESULTS=<build>/7200/flow/results/asap7/typhoon_cst/base \
      SURPLUS_HOLD_POWER=<build>/7200/eco1/signoff/power/instances.tsv
    make SPEED=7200 surplus-hold-selftest

The other sessions were scripts outside the repository, run with the
router at four threads on copies of the stage databases or on the build's
databases read-only:

* the hold script's sessions of section 1, and the rebuilt view of the
  repair after global route (the flow's step script up to the repair in a
  folder of its own, global route again on 5_1_grt, the 566 cells taken
  out)
* the clock path walk from each macro clock pin and the earliest and latest
  register to the port, on 4_cts, 5_1_grt, 5_route and 6_final (and 6_final
  of 1.0), and the gate and pin places and routed lengths read from the
  databases and the final DEFs
* ``scripts/metrics/skew.tcl`` on the 2.0 final database with the flow's
  extraction at SS
* for run ``surplus-hold-1``, the hold slack of the endpoints of the
  macro-input cells with the cells in place and taken out, at SS, TT and FF
  in both modes, and ``report_power`` at TT (the slack, the list and the
  workload sums are now made by ``make SPEED=7200 surplus-hold``)
* the tree step of 2.0 replayed twice from 3_place with the grade's
  configuration and a watching hook, the second with the spare flops marked
  dont_touch

6. Not checked
==============

* The rebuilt view of the repair after global route keeps the hold
  repair's 233 resizes and a global route of its own, so its slacks are
  near those that the repair saw, not equal to them. A replay of the whole
  step at four threads came out differently from the build (4,388 resized
  and 534 hold cells against 6,658 and 566), so the build's own database
  was used.
* How much slack the router keeps in hand at ends that meet the hold
  margin, and why the step after global route kept more than the tree
  step, was not traced.
* The skew trace used the flow's extraction, not the sign-off's
  parasitics (40.7 against 41.3 ps). Why the router took the gate-to-pin
  net of the A1 histogram over M7 in 2.0 and not in 1.0 was not traced.
* The workload power of the surplus cells is that of the 2.1 sign-off,
  whose instances they are. The per-instance power of the 2.0 sign-off was
  not read.
* Taking a cell out keeps the extracted wire of its input net and drops the
  wire of its loads, with no new route, so the slacks without the cells are
  an estimate on the fast side, not those of a rerouted layout.
* Only the tree step was replayed with the spare flops held, so the effect
  of the fix on the later steps and on the hold cell count is not known.
* A one-corner session in scan_shift at TT on the flow's final extraction
  reads -1.5 ps from scan_in[0] to u_ca_capture_a.capture_word[46]/SI,
  with the port's input delay taken from the clock of u_mr_image_a's
  macro. The sign-off reads +10.7 ps for that mode and corner. The port
  reference of a one-corner session was not traced further.
