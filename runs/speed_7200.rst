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

5. Releases 1.0 and 1.1 from the 2.0 commit (runs ``r20-1.1``, ``r20-1.0``, ``r20b-1.1``, ``r20b-1.0``)
========================================================================================================

``make signoff-1.1 THREADS=8`` and then ``make signoff-1.0 THREADS=8`` ran
in a clean clone of commit 99e0cbd (the variant, the period setting of the
constraints and the new Makefile targets), one after the other, in 53 and
43 minutes::

    SIGNOFF PASS typhoon_cst-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    manifest: 3 files checked, 0 failures
    SIGNOFF PASS typhoon_cst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    manifest: 3 files checked, 0 failures

Both record checks passed (18 of 18), so the figures equal those of
Release sign-off records, sections 1 and 2, within the record's bounds, and
the 1.0 and 1.1 netlists, DEFs and undated GDS equal the release manifests.
Every project metric passed on both. The 1.0 manifest check failed on the
1.1 netlist as it must (make manifest-selftest). The later commits change flow/eco.tcl (a
repair option that is empty for 1.0), tools/tools.mk (the same, set for
SPEED=7200 only), the speed grade's block of flow/config.mk and files of
the grade alone; the 1.0 and 1.1 sign-offs were not run again on them.

Runs ``r20b-1.1`` and ``r20b-1.0`` repeated both in the clean clone of
section 8 at commit 565cbd5, after the 2.0 sign-off and one after the other,
in 51 and 49 minutes, with make exit 0. ``make signoff-1.1`` built the 1.1
ECO on the 1.0 layout of that clone::

    SIGNOFF PASS typhoon_cst-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    manifest: 3 files checked, 0 failures
    SIGNOFF PASS typhoon_cst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    manifest: 3 files checked, 0 failures

Both record checks passed (18 of 18), so the figures equal those of
Release sign-off records, sections 1 and 2, within the record's bounds. The
1.0 and 1.1 netlists, DEFs and undated GDS equal the release manifests,
every project metric passed on both, and the 1.0 manifest check failed on
the 1.1 netlist as it must.

6. Hold cells of 2.0 by cause (run ``hold-trace-2``)
====================================================

Run ``hold-trace-2`` compared the hold cells of the 1.0 layout (the clean
build of section 8, equal to the manifest) with those of run ``s7200-r3``
(the same final DEF as the deciding 2.0 build). Router sessions, one corner
and one mode each, read each final database with its flow parasitics and
the stage databases after the tree, global route and the shift repair. The
cells were sorted as the project's hold script sorts them, which gave its
counts in both layouts. ``make SPEED=7200 hold-trace`` (scripts/hold_trace.mk)
gives the same table from the stage databases of both builds (run
``hold-trace-3``).

The stage that inserted each cell is given below.

===================== ========================= =========================
Cells                 1.0, tree / route / shift 2.0, tree / route / shift
===================== ========================= =========================
Macro inputs          565 / 205 / 6             912 / 112 / 0
CA inputs             0 / 256 / 0               64 / 192 / 97
core_clk to core_clk  8 / 8 / 9                 33 / 104 / 0
===================== ========================= =========================

The macro-input growth is on the write-data pins of the register files.
One macro, u_bank_tracker_a.g_macro[1].u_bank_table, went from 8 cells to
188, and g_macro[3] of the same tracker added 37. Two causes add up there.
The tree step put no single balancing buffer ahead of the macro clock gates
in 2.0, where 1.0 had four, so that macro's clock came 50.0 ps after its
registers at FF on the tree database (21.1 ps in 1.0). Synthesis at the
shorter period also drives 96 write-data pins of the two macros from the
register through a single NOR2, where 1.0 has two gates, which shortens
those paths by about 13 ps. The macros are placed exactly as in 1.0, the
Vt of these paths is RVT in both, and both repairs use the same 10 ps
margin. After routing, the macro clock arrives 22 to 37 ps earlier than
the tree step estimated, so most of these cells are now surplus: without
them, 8 of 694 macro-input endpoints would miss hold at FF.

The CA-input growth serves scan shift. The scan_clk balance of the grade
pads the CA trees to the core trees, so the CA capture flops are clocked
about 72 ps later in shift (212.4 against 140.2 ps at FF) and every one of
the 128 CA input endpoints needs its cells there (slack +8.3 ps with them,
-34.5 ps without). This is where the 592 shift-only cells of 1.0 on the CA
to core paths went, as 97 cells of the shift repair. The core_clk to
core_clk growth is padding of the repair after global route on paths near
its margin, mostly in u_ca_capture_b. None of those 104 endpoints would
miss hold without the cells.

The run did not rebuild the global-route parasitics, so it does not explain
the counts of the repair after global route. It did not find which
synthesis step made the NOR2 cones, nor why the tree step's repair leaves
about 30 ps of slack against a 10 ps margin. No cell was removed to test
a count.

7. Port figures (runs ``ports-1``, ``ports-2``, ``ports-3``)
============================================================

Run ``ports-1`` searched the worst path through each port group, port by
port, in the sign-off's timer on the layout and parasitics of run final-4.
The engine input setup of the integration notes (1,039.4 / 1,149.6 /
1,207.9 ps) came from the sign-off's endpoint table, which keeps each
register's own worst path only; the worst input paths give 956.2 / 1,092.8
/ 1,162.2 ps::

    ports: SS inputs max by port 956.2 eng_pred_ready -> u_engine_port.eng_pred_data[53]$_DFFE_PP_/D; endpoint's own worst 660.4 from u_idle_predictor.pred_valid$_DFFE_PP_/QN

Every other row of the table came out the same. The integration notes
(section 6.2) carry the corrected figures.

The search of run ``ports-1`` was not committed. ``make port-figures``
(scripts/port_figures.tcl, scripts/ports.mk) now does the same search in
router sessions, one corner each, on the views and the sign-off's
parasitics, and fails when a port group has no constrained path
(``make port-figures-selftest``, on constraints with clocks and no port
budgets). Run ``ports-2`` is ``make SPEED=7200 port-figures`` on the views
of run ``r20-2.0-rel``, 12 s a corner. Its table is in the integration
notes, section 14. The worst lines at SS were::

    port_figures: SS ca_inputs      setup       377.2 ps over 130 ports, worst ca_a_word[14] -> u_ca_capture_a.capture_word[14]$_DFF_P_/D
    port_figures: SS eng_inputs     setup       713.1 ps over  35 ports, worst eng_req_valid -> u_engine_port.request_ready$_DFF_P_/D
    port_figures: SS eng_outputs    hold         90.4 ps over 131 ports, worst u_engine_port.eng_rsp_data[32]$_DFF_P_/QN -> eng_rsp_data[32]

Run ``ports-3`` is ``make port-figures`` on the 1.0 views of run
``r20b-1.0`` (the layout of run final-4), to compare the router's search
with the sign-off timer's search of run ``ports-1``. The two agree within
1.6 ps on the CA inputs and the resets. On the ports timed from the mean
arrival of their clock's registers, the router reads 5 to 22 ps less slack
(engine inputs 18.7 ps at SS, 937.5 against 956.2, as run views-2 found),
because it counts the budget from the reference register's late arrival
for setup and its early arrival for hold. The 2.0 table is therefore the
more pessimistic of the two conventions. The router's figure less the
sign-off timer's is given below.

======================== ============== ============== ==============
Ports, check             SS (ps)        TT (ps)        FF (ps)
======================== ============== ============== ==============
CA inputs, setup         +1.1           +0.7           +0.5
CA inputs, hold          +1.6           +0.4           +0.4
eng inputs, setup        -18.7          -14.0          -11.4
eng inputs, hold         -18.3          -13.7          -11.2
eng outputs, setup       -8.6           -3.0           -5.4
eng outputs, hold        -8.7           -6.0           -5.3
half_clk_phase, setup    -8.5           -17.1          -14.1
half_clk_phase, hold     -21.8          -16.9          -14.0
Reset recovery           +0.2           0.0            0.0
======================== ============== ============== ==============

8. Sign-off of release 2.0 from a clean checkout (runs ``r20-2.0a``, ``-rec``, ``-rel``)
=========================================================================================

The three runs were made one after the other in one clean clone, with
build/ a link to an empty cache folder, at 8 threads.

Run ``r20-2.0a`` was ``make signoff THREADS=8 SIGNOFF_FLAGS="--release
--record"`` at commit 9f599f1. It synthesized and laid out release 1.0 (the
[frozen] start, equal to the release manifest) and release 2.0 to GDS in
20 minutes. The 2.0 final DEF and netlist equal those of run ``s7200-r3``
byte for byte. The sign-off command refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project scripts that read the sign-off's parasitics then failed for
want of them, as they must.

Run ``r20-2.0-rec`` was ``make SPEED=7200 signoff-run SIGNOFF_FLAGS=--record``
on the same build (42 minutes). It wrote the 16 figures of typhoon_cst_7200
to runs/signoff.csv and passed 29 checks. Record failed, because the pending
row for it no longer covered a failure::

    fail pending/*: nothing fails under the pending row typhoon_cst_7200:record: remove the row
    SIGNOFF FAIL typhoon_cst_7200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The rows were committed (dda672c) and the pending list emptied (565cbd5).
Run ``r20-2.0-rel`` was then ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
at commit 565cbd5 (55 minutes, make exit 0). Make found every stage of both
layouts up to date by content and ran the power sources, the pin order, the
whole sign-off, the metrics, the views, the LEF pins of 1.0, the scan_clk
spread and the spare list::

    PASS  frozen       4 of 4 items passed, 639 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS hold: 1783 cells, 145.4 um2, 1.10% of standard-cell area
    PASS vt: SLVT 4.7% of 90623 cells, limit 25%
    PASS lef-pins: 340 pins with 422 shapes equal in name, direction, use, layer and shape
    PASS scan-skew: SS, scan_clk, 16456 sinks, parasitics extracted, build/7200/signoff/parasitics/SS.spef

The sign-off's figures are given below (ps unless named).

=============================== ======================= =======================
Figure                          SS / TT / FF            Run ``s7200-r2``, SS
=============================== ======================= =======================
Setup, func                     +33.7 / +354.5 / +406.8 +75.3
Setup, scan_shift               +4,680.1 / +4,775.2 /   +4,675.5
                                +4,825.5
Hold, func                      +27.7 / +16.0 / +9.6    +27.8
Hold, scan_shift                +17.7 / +10.7 / +3.1    --
Clock skew (sign-off)           54.4                    58.1
Cells                           82,224 synthesized,     the same, 90,787
                                90,623 placed           placed
Cell area                       13,174.7 um2            13,176.9 um2
Power                           67.0 mW: macros 36.7,   67.0 mW
                                internal 28.9,
                                switching 8.1, leakage
                                2.4 (clock 8.1)
IR drop                         0.999% (6.99 mV)        0.999%
Bench                           4 slots, latency 3      the same
Mutants                         26 of 30, control 18    the same
                                of 20
=============================== ======================= =======================

The project's scripts on the sign-off's parasitics gave skew within each
domain of 41.3 / 39.8 / 40.2 ps at SS / TT / FF on core_clk (macro clock
pins in), 3.1 to 3.3 ps on half_clk and at most 2.4 ps on the CA clocks,
core to half 41.3 / 39.8 / 40.2 ps, insertion 276.9 / 257.3 / 106.6 /
114.4 ps at SS (core, half, CA a, CA b), macro lead 13.9 ps, and a scan_clk
spread over all sinks in scan_shift of 41.3 / 39.8 / 40.2 ps. The latest
core_clk sink is the read clock of u_bank_tracker_a.g_macro[1].u_histogram.
The core_clk skew is 14 ps above run ``s7200-r2``'s, within the 80 ps
target, and was not traced further. The worst hold of the sign-off, +3.1 ps
in scan_shift at FF, runs from u_ca_capture_a.write_gray[1] to the first
stage of its pointer synchronizer. Chains,
the scan shift run, the reset runs, utilization (52.63% without spares),
the landing points and pin order of 1.0, the views and their read-back and
the spare list (1,111 cells, 1.02%) all passed.

9. Not run
==========

* The trace scripts of run ``hold-trace-2`` were not in the repository, and
  that run did not explain the counts of the repair after global route.
  Both were done later by run ``hold-trace-3`` (Traces of the 2.0 build).
* The surplus hold cells on the macro inputs after routing (section 6) were
  left in place. No repair step removes hold cells once the routed clock
  arrivals are known.
* The 2.0 port table was not taken in the sign-off's timer (section 7).
* No flat run of a top with the 2.0 views was made.
