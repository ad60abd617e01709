.. ==========================================================================
.. hold_trace.rst
.. Hold-repair cells of release 1.0 by endpoint
.. ==========================================================================

============================================
Hold-repair cells of release 1.0 by endpoint
============================================

The routed layout of run ``final-4`` (release 1.0) holds 1,921 hold-repair
cells. The project's hold script counted 826 of them under other and
described 180 of those as cells on half_clk paths whose loads are no
registers, taken to pad the engine outputs against their 40 ps receiver
hold. Run ``hold-trace`` followed these cells, and the 29 that the script
did not break down, to their endpoints on the final layout of ``final-4``.
Every figure below comes from that run.

1. Groups of other
==================

The script sorted the groups of other into a flat list of names and counts
and printed its first eight items, which are four groups. It now prints
every group, largest first, with its area, and names an empty clock list
``none``. The line of the ``final-4`` metric log was::

    other, by launching and capturing clock: ca_clk_a+core_clk to core_clk 345,
    ca_clk_b+core_clk to core_clk 247, half_clk to  180, core_clk to core_clk 25

``make metrics-hold`` with ``METRICS_TREE_DEF`` set to the final DEF of
``final-4`` now prints::

    other, by launching and capturing clock
      ca_clk_a+core_clk to core_clk            345      27.42
      ca_clk_b+core_clk to core_clk            247      17.50
      half_clk to none                         180      14.58
      core_clk to core_clk                      25       1.68
      ca_clk_a to core_clk                      15       1.31
      ca_clk_b to core_clk                      12       1.05
      ca_clk_a to ca_clk_a                       1       0.07
      ca_clk_b to ca_clk_b                       1       0.07

The groups add up to the 826 cells of other. The causes are unchanged (256,
27, 776, 36 and 826 cells, 1,921 in all, 151.12 um2 or 1.17% of the
standard-cell area), and the script passes as before.

2. Method
=========

Each of the 209 cells was followed forward through logic to the register
pins, macro pins and ports that it reaches. The step that inserted it was
found from the stage databases of the flow: after the clock tree
(``4_cts``), after global route (``5_1_grt``) and after the shift-mode
repair (``5_5_eco_shift``). A timing session of the router then read the
final database, the sign-off's extracted parasitics of ``final-4`` and the
constraints of one mode, at one corner a session. It gave the worst hold
path through each cell and the hold slack at each endpoint three times: with
the cells in place, with the cells of global route and the shift repair
bypassed, and with all 209 bypassed. A bypass moves the loads of the cell
onto its input net in the session's memory, and the timer estimates the wire
of the joined net. The release build was only read.

3. Endpoints
============

The 209 cells are given below by the endpoint that they reach, with the
number of cells that the clock tree, global route and the shift repair
placed. The synchronizer rows are the D pins of
u_write_pointer_sync.first_stage[0:2] in each CA capture unit. Each cell
reaches one endpoint. None reaches a macro pin, a clock-gate enable, a latch
or a scan input, and none sits on eng_req_ready or eng_pred_valid.

============================== ========= ===== ========== ================ ====================
Endpoint                       Endpoints Cells Area (um2) Tree/route/shift Group of the script
============================== ========= ===== ========== ================ ====================
Output eng_pred_data           62        123   10.48      60 / 63 / 0      half_clk to none
Output eng_rsp_data            56        56    4.02       0 / 52 / 4       half_clk to none
Output eng_rsp_valid           1         1     0.07       0 / 1 / 0        half_clk to none
Synchronizer, u_ca_capture_a   3         15    1.31       0 / 0 / 15       ca_clk_a to core_clk
Synchronizer, u_ca_capture_b   3         12    1.05       0 / 0 / 12       ca_clk_b to core_clk
capture_valid, u_ca_capture_a  1         1     0.07       0 / 1 / 0        ca_clk_a to ca_clk_a
capture_valid, u_ca_capture_b  1         1     0.07       0 / 1 / 0        ca_clk_b to ca_clk_b
Total                          127       209   17.09      60 / 118 / 31
============================== ========= ===== ========== ================ ====================

The worst hold slack of each group of endpoints is given below for the
corners that bind it. The last column counts the endpoints of the group that
fall below the repair margin of 10 ps (``HOLD_SLACK_MARGIN``) and below
0 ps with no cell.

==================== ========== ====== ======== ========= ======== ===========
Endpoints            Mode       Corner In place Tree only No cell  Below 10, 0
==================== ========== ====== ======== ========= ======== ===========
eng_pred_data        func       FF     +26.6    +11.3     +2.4     57, 0
eng_pred_data        scan_shift TT     +40.3    +18.1     +7.1     32, 0
eng_pred_data        scan_shift FF     +20.4    +5.1      -3.8     62, 45
eng_rsp_data         func       FF     +24.0    +12.8     +12.8    0, 0
eng_rsp_data         scan_shift FF     +19.9    +8.7      +8.7     6, 0
eng_rsp_valid        scan_shift FF     +26.0    +15.3     +15.3    0, 0
Synchronizer a       scan_shift SS     +193.9   -138.2    -138.2   3, 3
Synchronizer a       scan_shift FF     +69.5    -86.1     -86.1    3, 3
Synchronizer b       scan_shift SS     +196.9   -76.0     -76.0    3, 3
capture_valid a      func       FF     +59.0    +47.7     +47.7    0, 0
capture_valid b      scan_shift FF     +58.4    +47.1     +47.1    0, 0
==================== ========== ====== ======== ========= ======== ===========

Slacks are in ps. At SS every engine output keeps more than 30 ps with no
cell. The write pointer paths are not timed for hold in func.

4. Cause
========

Engine outputs (180 cells). In mode func the outputs are held at -40 ps
against the mean half_clk arrival, so data must reach the port 40 ps after
a half_clk register's clock. From the launching register's clock to the
port there are a clock-to-output delay, one inverter and the port buffer,
about 52 ps at FF, and the hold slack without padding is a few picoseconds.
The 40 ps receiver hold therefore explains why the cells sit on these ports
in func. With no cell the worst port keeps +2.4 ps at FF, above 0 ps but
below the 10 ps repair margin at 57 of the 62 eng_pred_data ports.
eng_rsp_data and eng_rsp_valid keep 12.8 ps or more in func without any
cell.

In mode scan_shift the outputs are held at 0 ps against scan_clk, and the
mean scan_clk arrival lies on a register of the core_clk tree. The engine
port registers hang on the half_clk tree, which arrives 56 ps earlier at FF
on the path to eng_pred_data[30] (166.2 ps against 222.5 ps). This offset,
not the 40 ps, makes scan_shift the tighter mode. With no cell the worst
port misses by 3.8 ps at FF, and 45 of the 62 eng_pred_data ports miss.

The repair placed these cells in three steps: 60 at the clock tree on
placement estimates, 116 after global route on its estimates, and 4 in the
shift repair on extracted wires. The 60 cells of the tree step alone keep
func above 11.3 ps. In scan_shift at FF they leave 17 eng_pred_data and 6
eng_rsp_data ports under 10 ps and none under 0 ps. Of the 120 later cells,
24 sit on those 23 ports, and the other 96 only add margin beyond 10 ps at
the extracted wires of ``final-4``. The 4 cells of the shift repair are
among the 96.

Write pointer synchronizers (27 cells). The CA write pointer crossing has
no hold check in func. In scan_shift one clock drives both ends, the Gray
register write_gray[i] on the short CA tree and the first synchronizer
stage on the long core_clk tree, and the hold check misses by up to 138.2
ps at SS without padding. The shift repair put 4 or 5 cells on each of the
6 bits. Both flops are DFFASRHQNx1 cells, which have no scan input and lie
on no chain.

capture_valid (2 cells). Both were placed after global route in mode func,
one on the path from the write-side reset synchronizer of u_ca_capture_a
and one on the path from the ca_b_valid input. Without them both endpoints keep 47 ps or
more in each mode and corner, so the extracted wires of ``final-4`` do not
need them. Why the global-route step placed them was not traced.

5. Lines from the reports
=========================

The hold repair of the three steps, from the flow logs of ``final-4``
(648 + 603 + 670 = 1,921)::

    clock tree     RSZ-0032  Inserted 648 hold buffers.
    global route   RSZ-0032  Inserted 603 hold buffers.
    shift repair   RSZ-0032  Inserted 670 hold buffers.

The worst endpoint of the shift repair before it ran (``5_5_eco_shift``)::

    eco: before setup 4743.68 ps, hold -137.44 ps, setup tns 0.0 ps
    u_ca_capture_a.u_write_pointer_sync.first_stage[1]$_DFF_PP0_/D
      (DFFASRHQNx1_ASAP7_75t_L)  414.32  276.87 -137.44 (VIOLATED)

The hold path to eng_pred_data[30] in func at FF, with its tree-step cell
(hold10426) and its global-route cell (hold10641)::

                       148.82  148.82   clock network delay (propagated)
       1.21   13.78   28.45  177.27 v u_engine_port.eng_pred_data[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.90    9.37    7.59  184.94 ^ _094401_/Y (INVx1_ASAP7_75t_R)
       0.49    4.88   12.02  197.03 ^ hold10426/Y (BUFx2_ASAP7_75t_R)
       0.49    6.32   14.90  211.96 ^ hold10641/Y (BUFx4_ASAP7_75t_R)
       4.22   16.21   16.34  228.33 ^ output1204/Y (BUFx2_ASAP7_75t_R)
                              228.83   data arrival time
                       170.79  170.79   clock network delay (propagated)
                        40.00  196.84   output external delay
                               196.84   data required time
                                32.00   slack (MET)

6. Not checked
==============

* The bypassed figures rest on the timer's estimate of each joined net. On
  the engine outputs they agree within 1.0 ps with the slack less the delay
  of the cells on the worst path. On the write pointer paths that
  subtraction gives -100.2 ps instead of -138.2 ps at SS.
* The reference register of the port delays is chosen from the corners
  that a session holds, so the port figures move with the session. Sessions
  with all three corners gave +1.9 ps (func) and +1.6 ps (scan_shift) at FF
  with no cell, against +2.4 ps and -3.8 ps above. With the cells in place
  the worst engine output here is +24.0 ps at FF in func, against 27.4 ps
  in the sign-off's port figures (Typhoon-CST integration notes, section
  6.2).
* Cells were bypassed by step, not one at a time, so which of two cells on
  one port would suffice was not settled.
* The 592 cells of the groups ca_clk_a+core_clk and ca_clk_b+core_clk to
  core_clk and the 25 of core_clk to core_clk were not traced. All 592 were
  placed by the shift repair.
* The project's bad-input case of the hold script (``selftest-hold-limit``)
  fails. The script stops on that layout with ``FAIL hold: scan_in[0] is
  missing or on no net`` (exit 2), before the limit line that the case
  expects, so ``selftest-hold-causes`` does not run either. The script of
  the last commit stops at the same line. ``selftest-hold-no-cells``
  passes.
