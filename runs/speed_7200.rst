.. ==========================================================================
.. speed_7200.rst
.. Runs of the DDR5-7200 speed grade
.. ==========================================================================

=======================================
Runs of the DDR5-7200 speed grade (2.0)
=======================================

Release 2.0 is built by ``make SPEED=7200`` in build/7200 from the source of
release 1.1 (no patch in speed/) at a core period of 1,111 ps. The runs
below were made on 15 cores at 6 to 8 threads. Figures named "flow" come
from the flow's own two-corner sessions, figures named "sign-off" from the
sign-off command's report.

1. Path families at the first placement (run ``s7200-place-1``)
===============================================================

The first placement at 1.111 ns (commit 99e0cbd, the 1.0 flow with the 1.0
die and core) was read before any fix with ``make SPEED=7200 families``
(scripts/path_families.tcl, placement estimates, ideal clocks, SS). It held
one failing family and 22 endpoints within 60 ps::

    path_families: 352 endpoints within 150 ps, 15 families, placement parasitics
    u_engine_port    u_bank_tracker_a   40   -15.0  u_engine_port.cfg_raa_dec[1]$_DFFE_PP_/QN -> u_bank_tracker_a.answer_data[11]$_DFFE_PP_/D
    u_mr_image_b     u_mr_image_b      106    59.6  u_mr_image_b.head[0]$_DFFE_PP_/QN -> u_mr_image_b.queue[29]$_DFF_P_/D
    u_mr_image_a     u_mr_image_a      116    73.2
    u_engine_port    u_bank_tracker_b   32    78.8

The configuration registers of the engine port reach the answer path of
tracker A across the die, where tracker B's copy of the same family has
78.8 ps. The flow's repair after the tree closed it without a change of
placement, Vt target or RTL: after the tree step the worst slack was
+38.5 ps (flow), and on the routed database of run ``s7200-r1`` the worst
families are below (global-route estimates, propagated clocks, SS). No
family asked for SLVT beyond what repair chose (6.4% of cells in run
``s7200-r2``), useful skew or an RTL patch, so speed/ holds none.

================== ================== ========= ========= ==========
Start              End                Endpoints Placement Routed, r1
================== ================== ========= ========= ==========
u_engine_port      u_bank_tracker_a   40        -15.0     +77.3
u_ca_decoder_b     u_bank_tracker_b   48        > +150    +42.4
u_bank_tracker_b   u_bank_tracker_b   41        +90.7     +46.1
u_idle_predictor   u_idle_predictor   9         +106.1    +47.8
u_mr_image_b       u_mr_image_b       106       +59.6     +52.5
u_mr_image_a       u_mr_image_a       116       +73.2     +61.5
================== ================== ========= ========= ==========

2. Layout without the grade's hooks (run ``s7200-r1``)
======================================================

Run ``s7200-r1`` took the 2.0 netlist through the 1.0 flow unchanged to
GDS. Global routing ended with an overflow of 1 track and detailed routing
with no violation. The shift-mode repair again paid for the scan_clk
imbalance and took func setup down from 54.0 to 9.9 ps (flow)::

    eco: 5_route with func.sdc, into 5_4_eco_func
    eco: before setup 54.01 ps, hold 9.84 ps, setup tns 0.0 ps
    eco: 5_4_eco_func with scan_shift.sdc, into 5_5_eco_shift
    eco: before setup 4736.21 ps, hold -142.94 ps, setup tns 0.0 ps
    eco: 829 nets lose their wires
    eco: 5_5_eco_shift with func.sdc, into 6_1_fill
    eco: before setup 9.87 ps, hold 10.42 ps, setup tns 0.0 ps

The run was not signed off.

3. Scan clock, spares (run ``s7200-r2``) and its sign-off
=========================================================

Run ``s7200-r2`` (commit 95cb19b) added the spare cells after the scan stitch
and the scan_clk balance after the repair that follows global routing::

    spares: 101 groups, 1111 cells, 132.53 um^2, 1.03% of 12811.8 um^2 in 89906 standard cells (target 98 groups)
    scan_clk_balance: spread over all sinks 101.8 ps before, 42.2 ps after, limit 80, slow corner with the derates of the constraints
    scan_clk_balance: SS   ok    scan_clk spread 40.2 ps over all sinks, limit 80
    eco: 5_4_eco_func with scan_shift.sdc, into 5_5_eco_shift
    eco: before setup 4671.67 ps, hold -28.35 ps, setup tns 0.0 ps
    eco: 713 nets lose their wires
    eco: 5_5_eco_shift with func.sdc, into 6_1_fill
    eco: before setup 48.99 ps, hold 9.90 ps, setup tns 0.0 ps

``make SPEED=7200 signoff-7200 THREADS=8 SIGNOFF_FLAGS=--release`` in the
workspace (not a clean checkout) judged it in 43 minutes::

    PASS  frozen       4 of 4 items passed, 511 s
    PASS  slack        42 of 42 items passed, 490 s
    PASS  mutants      2 of 2 items passed, 2069 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for typhoon_cst_7200: run once with --record, and commit it
    SIGNOFF FAIL typhoon_cst_7200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but record passed, the logic and timing groups with the spares
and no entry for them. The record check fails because the configuration
has no row in runs/signoff.csv yet, and a run with ``--record`` writes one.
The figures of the run are given below.

=============================== ============================================
Figure                          Run s7200-r2
=============================== ============================================
Setup, func SS/TT/FF            +75.3 / +329.5 / +396.3 ps
Setup, scan_shift SS/TT/FF      +4,675.5 / +4,771.8 / +4,822.8 ps
Hold, both modes, SS/TT/FF      +27.8 / +16.1 / +9.5 ps
Clock skew (sign-off)           58.1 ps
Cells                           82,224 synthesized, 90,787 placed
Cell area                       13,176.9 um2
Power                           67.0 mW: macros 36.7, internal 28.9,
                                switching 8.1, leakage 2.4 (clock 8.1)
IR drop                         0.999% (6.99 mV)
Bench                           4 slots a cycle, query latency 3
=============================== ============================================

The project's scripts on the same layout, with the sign-off's parasitics,
all passed: skew within each domain at most 27.0 ps at SS (core_clk 27.0,
half_clk 3.1, CA 1.7 and 2.1, core to half 27.0), insertion 266.1 / 258.7
/ 107.0 / 114.7 ps (core, half, CA a, CA b), macro lead 12.1 ps, starting
utilization 52.63% of the core without spares, SLVT 6.4% of 90,787 cells, 16 chains of
1,022 to 1,023 flops (16,367 flops, the eight ERR_RANKS flops among them),
the scan shift of 96 bits through every chain, the four-state reset runs on
the RTL and netlist, the landing points and the pin order of 1.0, the views
with their read-back and the LEF pins of 1.0 (340 pins, 422 shapes). The
scan_clk spread over all sinks in scan_shift was 30.7 / 26.7 / 28.1 ps at
SS/TT/FF (``make SPEED=7200 metrics-scan-skew``), against 183.1 / 130.1 /
105.3 ps on the 1.0 final layout.

The hold cells were 1,944 (1.18% of standard-cell area), against 1,921 in
release 1.0, so the target of fewer cells than 1.0 was missed. The 592 cells
of 1.0 on the CA-to-core FIFO read paths are gone (12 cells from a CA clock
into core_clk remain), but the shift repair still padded past its margin.

=============================== ======= ========= =========
Hold cells by cause             1.0     s7200-r2  s7200-r3
=============================== ======= ========= =========
Macro inputs                    776     1,034     1,024
CA inputs                       256     404       353
Other                           826     418       360
  of which CA trees to core     619     12        0
  half_clk to none              180     181       181
  core_clk to core_clk          25      136       137
core_clk to half_clk            27      51        12
Scan shift                      36      37        34
Total                           1,921   1,944     1,783
=============================== ======= ========= =========

The spare list of the hand-off (``make SPEED=7200 spares-list``) gives 1,111
cells in 101 groups, 1.02% of the 13,044.4 um2 of the other standard cells
(fill, taps and decaps left out). The repair changed the 202 spare flops
from LVT to RVT. The starting utilization without the spares is 52.63% by
the project's script on the floorplan (52.28% by the floorplan's own
count of cells and macros). The spares add 132.5 um2, 0.40 points of the
33,532.9 um2 core, so with them it is 53.03% by the script's measure, within
the 52% target's one point.

4. Empty clock buffers and the shift repair margin (run ``s7200-r3``)
=====================================================================

Run ``s7200-r3`` (commit 8a9585b, a clean clone, make SPEED=7200 gds) added
the removal of empty clock buffers after the tree step and the shift repair
that pads only the ends under its margin::

    clock_buffers: 3 of 446 clock buffers removed
    clock_buffers: 0 of 443 clock buffers drive nothing
    scan_clk_balance: SS   ok    scan_clk spread 53.0 ps over all sinks, limit 80
    eco: 5_route with func.sdc, into 5_4_eco_func
    eco: before setup 26.42 ps, hold 9.88 ps, setup tns 0.0 ps
    eco: 5_4_eco_func with scan_shift.sdc, into 5_5_eco_shift
    eco: before setup 4670.88 ps, hold -25.53 ps, setup tns 0.0 ps
    eco: 363 nets lose their wires
    eco: after setup 4670.90 ps, hold 7.40 ps, setup tns 0.0 ps

The hold script on its final DEF counts 1,783 cells (table above), fewer
than 1.0's 1,921. Run ``s7200-r3`` was not signed off, and its func setup in
the flow (+26.4 ps) is below run ``s7200-r2``'s (+49.0 ps) because the tree
and routing came out differently once the three buffers were gone. The
cause of the three empty buffers was traced by replaying the tree step of
1.0: the tree gave each of the three lockup latches of placement a leaf of
its own, and the chain restitch replaced those latches by new ones on the
previous flop's leaf. The margin of the shift repair was traced by
replaying its pass of 1.0 in one- and two-corner sessions: the two-corner
session does not mix clock latencies in shift mode (one clock), and the
repair kept padding ends that already met the margin. Padding only the ends
under the margin gave 283 cells for 670 and +5.85 ps of hold after
extraction in that replay.

5. Releases 1.0 and 1.1 from the 2.0 commit (runs ``r20-1.1``, ``r20-1.0``)
===========================================================================

``make signoff-1.1 THREADS=8`` and then ``make signoff-1.0 THREADS=8`` ran
in a clean clone of commit 99e0cbd (the variant, the period setting of the
constraints and the new Makefile targets), one after the other, in 53 and
43 minutes::

    SIGNOFF PASS typhoon_cst-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    manifest: 3 files checked, 0 failures
    SIGNOFF PASS typhoon_cst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    manifest: 3 files checked, 0 failures

Both record checks passed (18 of 18), so the figures equal those of the
README tables within the record's bounds, and the 1.0 and 1.1 netlists,
DEFs and undated GDS equal the release manifests. Every project metric
passed on both. The 1.0 manifest check failed on the 1.1 netlist as it
must (make manifest-selftest). The later commits change flow/eco.tcl (a
repair option that is empty for 1.0), tools/tools.mk (the same, set for
SPEED=7200 only), the speed grade's block of flow/config.mk and files of
the grade alone; the 1.0 and 1.1 sign-offs were not run again on them.

6. Port figures of 1.x (run ``ports-1``)
========================================

Run ``ports-1`` searched the worst path through each port group, port by
port, in the sign-off's timer on the layout and parasitics of run final-4.
The engine input setup of the integration notes (1,039.4 / 1,149.6 /
1,207.9 ps) came from the sign-off's endpoint table, which keeps each
register's own worst path only; the worst input paths give 956.2 / 1,092.8
/ 1,162.2 ps::

    ports: SS inputs max by port 956.2 eng_pred_ready -> u_engine_port.eng_pred_data[53]$_DFFE_PP_/D; endpoint's own worst 660.4 from u_idle_predictor.pred_valid$_DFFE_PP_/QN

Every other row of the table came out the same. The integration notes
(section 6.2) carry the corrected figures.

7. Not run
==========

* No whole sign-off of typhoon_cst_7200 from a clean checkout with
  ``--release`` and ``--record``, so release 2.0 is not signed off. The
  next one builds the layout of run ``s7200-r3``'s flow.
* Run ``s7200-r3`` has no sign-off, and its hold-cell figure rests on the
  project's hold script alone.
* No 2.0 table of port figures was made (integration notes, section 14).
