.. ==========================================================================
.. power_2.1.rst
.. Power breakdown and register enable duty of release 2.1
.. ==========================================================================

==========================================================
Power breakdown and register enable duty of release 2.1
==========================================================

Release 2.1 draws 66.98 mW at the workload (run ``r23-rel``), and release
3.0 must draw at most 60.0 mW with the same function. This record breaks the
2.1 figure down by unit and by group of cells, measures how often each
register group of the 2.1 RTL changes and how often the enable that would
gate it is high, and derives from both the clock gates that release 3.0
needs and the saving that each is expected to give. All figures are those
of run ``power-2.1-a``, which read the output of run ``r23-rel``
(/var/cache/typhoon_cst/r23_build/7200/eco1) and wrote nothing there.

1. Method
=========

``make SPEED=7200 power-breakdown`` (scripts/power_breakdown.mk) runs two
steps. The first runs the bench in the simulator on the 2.1 RTL with the
workload of the sign-off (``+test=workload +phase_a=0.1 +phase_b=0.5
+wander_ns=0.15 +period_ns=1.111``, bench seed 1, simulator seed 1), with
the monitor scripts/power_duty_monitor.sv bound into every unit. For each
register group and each edge of its clock the monitor counts whether any
register of the group changed value, and whether the group's enable was
high. A group is the set of registers that one enable would load, so a
per-bank group is one bank's 16 bits and the tracker has 128 of them. A
change under a low enable is also counted, and scripts/power_breakdown.py
fails when an enable of a state group (one whose registers must hold)
misses a change. The monitor is written with ``default_nettype none``, so a
register name that the RTL lacks stops the simulator instead of counting a
new net.

The second step, scripts/power_breakdown.py, reads the sign-off's
per-instance power (signoff/power/instances.tsv, TT, workload activity), the
final netlist and DEF, report.json, the configured macro power of the limits
(``[power] macro_mw``) and the duty log. Each cell is put in one class. Clock
cells are those reached from core_clk, ca_clk_a and ca_clk_b through logic
or a clock gate's CLK pin, up to register and macro pins. Registers are the
kit's flops and latches, hold cells are buffers named after hold repair
(``hold`` followed by a digit or underscore), and macros are the register
files and the SRAM. Every other cell is combinational. The script fails on
an unparsed line, a missing input, an instance that the DEF and the power
file do not share, a register group that matches no register, a group
missing from the duty log and a total that differs from the sign-off's by
more than 1 uW. Run ``power-2.1-a`` took 13 s.

The clock-pin power of a register master is the median internal power of
its registers in groups that change in fewer than 1 % of core cycles. Each
register also carries a share of its leaf clock buffer, the buffer's
internal and switching power divided by its sinks. The saving of a gated
group is the clock power of its registers and their leaf share times
(1 - enable duty), less the cost of one closed clock gate a gate in every
cycle.

2. Reconciliation
=================

The classes add up to every power figure of the sign-off, as the table
below shows. The clock cells found from the netlist are the 474 cells that
the sign-off's timer counts as clock cells.

=========================== ============ ============
Figure (mW)                 Breakdown    Sign-off
=========================== ============ ============
power_mw                    66.985       66.985
internal_power_mw           28.931       28.931
switching_power_mw          8.090        8.090
leakage_power_mw            2.404        2.404
clock_power_mw              8.128        8.128
sequential_power_mw         18.915       18.915
combinational_power_mw      3.262        3.262
macro_power_mw              36.679       36.679
=========================== ============ ============

3. Breakdown by group
=====================

The table below gives the power of each group of cells, with leakage in a
row of its own.

======================================= ======== ======== ======
Group                                   Cells    mW       %
======================================= ======== ======== ======
Register clock pins (estimate)          16,624   17.809   26.6
Registers, rest of internal power                0.440    0.7
Registers, output switching                      0.654    1.0
Clock buffers and inverters             435      8.025    12.0
Clock gates (macro clock gates)         35       0.071    0.1
Other clock cells (clock muxes)         4        0.013    0.0
Combinational                           71,742   3.026    4.5
Hold cells                              1,783    0.183    0.3
Macros, Liberty energy                  18       6.799    10.2
Macros, configured power                18       27.560   41.1
Leakage, every cell and macro                    2.404    3.6
Total                                   90,641   66.985   100.0
======================================= ======== ======== ======

The register clock pins and the clock tree together draw 25.9 mW, 39 % of
the block, and 41 % is the configured macro power, which clock gating of
registers cannot change. The 16,624 registers include the 202 spare flops,
whose clocks are tied off and which draw nothing, and three lockup latches.

4. Breakdown by unit
====================

The table below gives the dynamic power of each group by unit, with the
macros' configured power in the macro column. Top-level cells, clock
buffers included, are given the unit of the nearest register or macro that
they drive (scripts/unit_attribution.py).

================ ========= ======= ======== ====== ======= ======== =======
Unit             Registers Clock   Combin.  Hold   Macros  Leakage  Total
================ ========= ======= ======== ====== ======= ======== =======
u_ca_capture_a   0.926     0.692   0.210    0.050  0.000   0.002    1.880
u_ca_capture_b   0.919     0.603   0.212    0.072  0.000   0.002    1.809
u_ca_decoder_a   0.640     0.457   0.146    0.004  0.000   0.003    1.251
u_ca_decoder_b   0.637     0.407   0.164    0.002  0.000   0.003    1.211
u_rank_state     1.169     0.863   0.195    0.000  0.000   0.009    2.236
u_bank_tracker_a 5.552     2.341   0.879    0.031  15.977  1.055    25.835
u_bank_tracker_b 5.554     2.140   0.843    0.020  15.986  1.054    25.597
u_mr_image_a     0.669     0.163   0.065    0.001  1.200   0.134    2.232
u_mr_image_b     0.670     0.143   0.055    0.000  1.195   0.134    2.199
u_idle_predictor 2.000     0.154   0.225    0.000  0.000   0.005    2.383
u_engine_port    0.154     0.089   0.030    0.001  0.000   0.001    0.276
u_clock_reset    0.013     0.058   0.002    0.000  0.000   0.001    0.074
top              0.001     0.000   0.000    0.000  0.000   0.001    0.002
Total            18.904    8.109   3.026    0.183  34.359  2.404    66.985
================ ========= ======= ======== ====== ======= ======== =======

The clock column of this table holds the clock cells' internal and
switching power, 8.109 mW, and the sign-off's clock_power_mw of 8.128 mW
also holds their leakage.

5. Clock-pin energy and gate cost
=================================

The registers' clock-pin power comes from the breakdown itself, as the
table below shows for the two masters that make up 96 % of the registers.
At the leaf, each register's share of its clock buffer adds about 0.43 uW.

======================== ========== ========= ============ ===================
Master                   Registers  uW        fJ a cycle   From
======================== ========== ========= ============ ===================
SDFHx1_ASAP7_75t_R       15,303     1.087     1.21         6,232 quiet registers
SDFHx1_ASAP7_75t_L       711        1.128     1.25         130 quiet registers
======================== ========== ========= ============ ===================

The cost of a closed clock gate is taken from the kit's Liberty at TT
(asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib, cell ICGx1_ASAP7_75t_L) at a clock
slew of 20 ps. With ENA and SE low, the internal energy of the CLK pin and
of the CLK to GCLK arcs, plus the charge of the CLK pin (2.274 fF at 0.7 V),
gives 2.11 fJ a cycle on VDD and 2.63 fJ with the VSS tables added. The
savings below charge 2.63 fJ, or 2.37 uW at 1.111 ns, to every gate in every
cycle, open or closed.

6. Enable duty by group
=======================

The bench ran 29,108 core cycles and 14,547 half_clk edges and ended with
``BENCH PASS``. The table below gives each gated group, summed over both
copies of a unit, with the change duty (cycles in which any register of an
element changes) and the enable duty, each the mean over the group's
elements. The engine port's duties are per half_clk edge. A payload loads
only with its valid bit, so its enable duty can lie under its change duty
(the tracker's ``events`` take the time stamp in every cycle). Every state
group's enable allowed every change that the monitor saw.

================ =================== ========== ====== ======= ======= ========= ======== ===========
Unit             Group               Registers  Gates  Change  Enable  Clock mW  Saving   Enable from
================ =================== ========== ====== ======= ======= ========= ======== ===========
bank trackers    bank_state          4,096      256    0.0040  0.0049  6.201     5.563    patch
bank trackers    write_stage_row     1,080      8      0.1947  0.0565  1.623     1.513    patch
bank trackers    modify_operand      1,104      8      0.2127  0.1033  1.670     1.479    patch
bank trackers    last_stage_row      944        8      0.1947  0.0565  1.431     1.331    patch
idle predictor   event_queue         736        16     0.0430  0.0435  1.111     1.025    patch
bank trackers    held_access         656        8      0.0000  0.0000  0.987     0.967    patch
bank trackers    data_stage          640        8      0.1925  0.1033  0.962     0.844    patch
rank state       rank_counters       448        8      0.0011  0.0016  0.680     0.660    patch
MR images        mrw_queue           432        16     0.0054  0.0086  0.671     0.628    patch
bank trackers    modify_stage        424        8      0.1925  0.1033  0.635     0.551    patch
rank state       act_history         384        8      0.0596  0.0606  0.575     0.521    patch
bank trackers    event_stage         328        8      0.9995  0.0448  0.492     0.451    patch
idle predictor   arrival_row         328        8      0.9995  0.0448  0.492     0.451    patch
idle predictor   sum_row             192        2      0.3753  0.1653  0.290     0.238    patch
idle predictor   histogram_row       144        2      0.3753  0.1653  0.218     0.177    patch
MR images        mrw_lanes           108        4      0.0217  0.0221  0.167     0.154    patch
bank trackers    column_stage        96         2      0.9995  0.2058  0.144     0.110    patch
rank state       error_counts        64         8      0.0010  0.0015  0.097     0.078    patch
MR images        active_entry        54         2      0.0433  0.0438  0.084     0.076    patch
engine port      response_word       64         1      0.1298  0.1625  0.054     0.044    patch
idle predictor   result_row          24         2      0.2594  0.1653  0.037     0.026    patch
bank trackers    column_queue        192        8      0.0541  0.0541  0.291     0.257    RTL
MR images        last_word_row       144        2      0.0217  0.0217  0.220     0.210    RTL
bank trackers    answer_held         128        2      0.0010  0.0014  0.192     0.188    RTL
MR images        result_word         128        2      0.0039  0.0042  0.194     0.188    RTL
MR images        base_word           128        2      0.0213  0.0217  0.195     0.187    RTL
bank trackers    answer              128        2      0.0120  0.0223  0.193     0.184    RTL
bank trackers    hist_response       128        2      0.1643  0.1653  0.192     0.156    RTL
idle predictor   pending_row         128        2      0.1653  0.1653  0.192     0.156    RTL
rank state       snapshot_row        69         1      0.0113  0.0117  0.105     0.101    RTL
rank state       answer              64         1      0.0111  0.0122  0.099     0.095    RTL
idle predictor   prediction          64         1      0.0039  0.0039  0.096     0.093    RTL
MR images        answer              128        2      0.0078  0.5002  0.193     0.092    RTL
MR images        overlay_row         36         2      0.0000  0.0042  0.056     0.050    RTL
engine port      prediction_word     64         1      0.0078  0.0080  0.051     0.050    RTL
engine port      config_row          49         1      0.0002  0.0003  0.039     0.037    RTL
engine port      high_word_row       48         1      0.0001  0.0217  0.039     0.037    RTL
MR images        sweep_row           20         2      0.0088  0.0092  0.030     0.026    RTL
engine port      request_row         36         1      0.1624  0.1625  0.029     0.023    RTL
MR images        query_row           16         2      0.0040  0.0042  0.024     0.020    RTL
rank state       snapshot_late_row   14         1      0.0111  0.0117  0.021     0.019    RTL
bank trackers    query_bank          16         2      0.0216  0.0218  0.024     0.018    RTL
bank trackers    sweep               14         2      0.0022  0.0026  0.022     0.016    RTL
================ =================== ========== ====== ======= ======= ========= ======== ===========

The table for each copy of a unit is printed by the target and written to
breakdown.txt in ``POWER_BREAKDOWN_DIR`` (build/7200/power_breakdown by
default). The held activates of the trackers (``held_access``) never
loaded in the workload, because no macro pair took two activates in one
cycle.

7. Groups to gate
=================

The power patch must give each group below the RTL enable named, so that
synthesis infers a clock gate for it. The saving is at the workload, after
the gates' own cost, in mW.

=============== ================================== ============================================ =======
Group           Registers                          Enable that loads it                         Saving
=============== ================================== ============================================ =======
bank_state      bank_open, close_valid,            bank_act or bank_close of any entry of the   5.563
                close_time, close_age, act_age,    cycle for the bank, tick_act, tick_close, or
                epoch_age of each bank in both     epoch_tick of the bank's rank and BA
                trackers
write_stage_row write_word, write_bank,            modify_access kind is ACCESS_ACT, per macro  1.513
                write_hist, write_hist_enable      pair
modify_operand  modify_bank, modify_hist,          data_access kind is not ACCESS_NONE, per     1.479
                modify_distance,                   pair
                modify_distance_forward,
                modify_forward, modify_bin
last_stage_row  last_word, last_bank, last_hist    write_valid, per pair                        1.331
event_queue     queue of idle_predictor            a push lands on the entry, or a histogram    1.025
                                                   result names it
held_access     held                               hold_next kind is ACCESS_ACT, per pair       0.967
data_stage      data_access but its kind           read_access kind is not ACCESS_NONE, per     0.844
                                                   pair
rank_counters   refreshes, rfms, epoch             a refresh, RFM or epoch step of the rank     0.660
mrw_queue       queue of mr_image                  pop at the head, or a valid lane while the   0.628
                                                   entry is valid or next at the tail
modify_stage    modify_access but its kind         data_access kind is not ACCESS_NONE, per     0.551
                                                   pair
act_history     history_time, history_age          act_accepted of the rank, or window_tick     0.521
event_stage     events of the trackers             entry_bank_event or entry_rank_event, per    0.451
                                                   entry
arrival_row     arrival                            event_valid of the tracker, per event        0.451
sum_row         prefix, sum_sequence               histogram_valid, per subchannel              0.238
histogram_row   histogram, histogram_sequence      response_valid, per subchannel               0.177
mrw_lanes       lanes                              lane_next valid or lane valid, per lane      0.154
column_stage    push_bank, push_time               any column_push                              0.110
error_counts    errors of rank_state               own_errors or bank_errors of the rank not    0.078
                                                   zero
active_entry    active                             pop, write_now, or a valid lane while the    0.076
                                                   engine is busy
response_word   eng_rsp_data                       reset, STATE_LOCAL, STATE_WAIT with an       0.044
                                                   answer, an ERR_RANKS access or the CTRL stop
                                                   response
result_row      result_bin, result_send,           sum_valid, per subchannel                    0.026
                result_sequence
Total, patch                                                                                    16.885
RTL enables     35 groups of section 6             as written, gated by synthesis without a     2.203
                                                   patch line
=============== ================================== ============================================ =======

The payload enables of the tracker pipeline, the events and the predictor
rows change what the registers hold between loads, so the patched RTL must
be shown to keep the 2.1 function at the ports cycle for cycle. That proof
belongs to the power patch, not to this run. The MR images' answer word is
loaded by half_first alone (an enable duty of 50 %), and an enable of
half_first with result_ready or answer_valid would save about 0.09 mW more.

8. Groups never gated
=====================

The groups below keep their clocks in release 3.0, for the reasons given.
The change duty is the mean over the group's registers, and a dash marks a
group that the monitor does not follow.

============= ============================ ======== ========== ======================================
Group         Registers                    Clock mW Change     Reason
============= ============================ ======== ========== ======================================
CA capture    capture_word, capture_valid, 1.658    0.99       ca_clk_a and ca_clk_b capture path and
              entries, taken_entry,                            FIFO, loaded in nearly every cycle
              taken_index, word,
              word_valid
CA decoder    c2_first, c2_last, c2_valid, 1.099    0.99       decoder pipeline, loaded in nearly
              commands, carry, slots                           every cycle
timebase      timebase of rank_state       0.050    1.00       counts in every cycle
synchronizers synchronizers and reset      0.163    -          crossings, resets and the half_clk
              synchronizers of ca_capture,                     divider keep free-running clocks
              divider and phase of
              clock_reset
spare, lockup spare flops, scan lockup     0.004    -          spare flops have their clocks tied
              latches                                          off, lockup latches lie on the scan
                                                               path
valid bits    valid, state and pointer     0.430    0.05 to    a gate for a few bits that reload in
              bits of the units                     0.83       most cycles
counters      col_drops, rank_errors,      0.219    under 0.01 under 40 bits a gate, saving under
              own_errors, drops,                               0.05 mW each
              mrw_drops, sweep_done
============= ============================ ======== ========== ======================================

9. Expected result
==================

The expected power of release 3.0 at the workload follows from the
savings above, as the table below shows.

======================================== ==========
Item                                     mW
======================================== ==========
Release 2.1 at the workload (r23-rel)    66.985
Saving of the power patch                -16.885
Saving of the RTL enables                -2.203
Expected release 3.0                     47.897
Goal of the specification                60.0
======================================== ==========

The expected figure lies 12.1 mW under the goal, and the per-bank fields
alone (5.56 mW) would not reach it. The figure is an estimate of the
registers' clock pins and leaf buffers alone. The following were not
modelled or not checked:

- The 3.0 clock tree will differ. The saving assumes that the leaf buffers
  under each gate stop with it, and takes no account of the trunk that
  feeds the gates or of buffers that the tree adds behind them.
- The enable logic of each gate and the open gate's energy above the closed
  figure are not counted. Removing the recirculation muxes of the
  registers that already had an RTL enable, which saves power, is not
  counted either.
- The duty run is an RTL run of the bench in the simulator, and the
  sign-off's activity comes from a gate-level run of the same workload in
  another simulator. Their draws differ slightly (29,108 against 29,098
  core cycles, 5,190 against 5,302 events on subchannel 0), so the duties
  stand for the workload and not for the exact cycles of the power figure.
- ``make RELEASE=3.0 power-breakdown`` was not run, because 3.0 has no
  layout yet. Its make variables were checked with ``make -n`` only.

10. Self-test
=============

``make SPEED=7200 power-breakdown-selftest`` gives the target four bad
inputs from tests/cases/ and requires each run to stop on its own line. It
passed in run ``power-2.1-a``::

    power-duty refused the missing register: tests/cases/power_breakdown_missing.sv:8: error: no_such_register is not declared
    power-breakdown refused truncated: FAIL power-breakdown: tests/cases/power_breakdown_truncated.tsv line 4 cannot be parsed: 'FILLER_0_1055	FILLER_ASAP7_75t'
    power-breakdown refused report_off: FAIL power-breakdown: the breakdown does not reconcile: clock_power_mw 8.1282 against 8.6282; combinational_power_mw 3.2625 against 2.7625
    power-breakdown refused duty_short: FAIL power-breakdown: tests/cases/power_breakdown_duty_short.txt has no line for u_bank_tracker_b.bank_state
    PASS power-breakdown-selftest: 4 bad inputs refused

A first monitor without ``default_nettype none`` passed the missing
register: the bind took the unknown name as a new net of one bit and
counted it. The directive was added for that reason.

The inputs of run ``r23-rel`` lie outside the build folder, so the run was
made with ``POWER_BREAKDOWN_BUILD=/var/cache/typhoon_cst/r23_build/7200/eco1``,
which also points the duty run at that run's source copy.
