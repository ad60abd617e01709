.. ==========================================================================
.. spare_eco.rst
.. Runs of the release 2.1 metal-only ECO
.. ==========================================================================

==============================================
Runs of the metal-only ECO (release 2.1)
==============================================

Release 2.1 adds CTRL.pred_err_stop to the routed layout of release 2.0 from
its spare cells (design plan, section 10). This record gives the patch, the
rerouted-net goal and its derivation, the spares used, the layers changed,
the slacks before and after, and the paths of the change. Every run was
made at 8 threads, from the 2.0 layout that equals runs/manifest_2.0.txt.

1. The 2.0 layout and its manifest
==================================

The 1.0, 1.1 and 2.0 layouts were built from an empty build folder at
commit aafc1c1 on this machine. The 1.0 and 1.1 netlists, DEFs and undated
GDS equal their release manifests. The release 2.0 manifest
(runs/manifest_2.0.txt) was written from this 2.0 build by ``manifest.py
write``; ``make SPEED=7200 manifest-2.0`` checks it. The 2.0 sources and
flow files did not change between commit 565cbd5, on which run
``r20-2.0-rel`` signed off 2.0, and this build. The digests of that run's
files were not recorded, so the manifest is shown equal to the signed-off
build only through the sign-off of ``make signoff-2.0`` from the 2.1 commit
(section 7), whose record check compares every figure with the 2.0 rows.

2. The patch
============

``scripts/spare_patch.py cones`` compares the synthesized patched copy with
the final 2.0 netlist on 512 random words a net and finds one new register
and nine changed register inputs: the data input of
u_engine_port.eng_rsp_data[2] and the eight lanes
u_idle_predictor.arrival_valid[0..7]. The narrow CTRL condition of the
response bit is caught by the SMT solver, since random words rarely reach
it. For each lane the script looks for a net of the patched netlist that,
put on one input of the 2.0 lane gate (an AND4x1), gives the patched lane.
Synthesis of the patched copy moved the reset term of the lanes, so the fit
is the 2.0 input ANDed with the patched subchannel enable::

    spare-patch: lane u_idle_predictor.arrival_valid[0]$_DFF_P_: _112852_/A leaves _035492_ for enable out_0
    spare-patch: _101838_ (AND2x2_ASAP7_75t_R) on _035492_ feeds the lanes of 2 enables; each takes its own spare copy
    spare-patch: input u_engine_port.eng_rsp_data[2]$_DFF_P_/D takes a new cone
    spare-patch: 19 cells of the patched netlist in the cones, 30 nets of the layout proved equal
    spare-patch: 37 proofs by the SMT solver, 0 undecided

The one gate on pred_enable ahead of the lanes, _101838_ (pred_enable and
the core reset), serves both subchannels. Each subchannel takes its own
copy of it from spares with its enable, and the lane inputs move to those
copies; _101838_ keeps its place and drives nothing but the new gates.

The cones are mapped by synthesis with every cell but the spare gates set
dont_use (``make SPEED=7200 spare-eco-patch``)::

    spare-patch: 38 gates and 1 flops on spares
    spare-patch:   AO22x1_ASAP7_75t_L       4
    spare-patch:   AOI22x1_ASAP7_75t_L      1
    spare-patch:   DFFHQNx1_ASAP7_75t_R     1
    spare-patch:   INVx1_ASAP7_75t_L        8
    spare-patch:   NAND2x1_ASAP7_75t_L      15
    spare-patch:   NOR2x1_ASAP7_75t_L       10
    spare-patch: nets of the patch: 38 new, 30 of the layout that gain a load, 1 more that lose one

The first trial (run ``spare-eco-1``) mapped the cones onto generic NAND,
NOR and AOI gates with Yosys and ABC: 48 gates and the flop in 20 groups,
101 nets rerouted, setup of the change +549.5 ps and hold +29.2 ps in the
ECO session. The team's synthesis serves for that step (tools/README.rst,
section 2), so run ``spare-eco-2`` and every later run map with it.

3. Rerouted-net goal
====================

The goal was derived from the patch count before the first layout of each
mapping, and is the figure of the sign-off configuration.

============================================== ============ ============
Part                                           spare-eco-1  spare-eco-2
============================================== ============ ============
New nets of the patch                          48           38
Nets of 2.0 that gain or lose a pin            31           31
Tie nets, one for each spare used (a bound)    49           39
half_clk net that gains the flop               1            1
Sum                                            129          109
With 15% for router neighbours and pin access  150          126
Measured (sign-off's nets_rerouted)            --           100
============================================== ============ ============

The tie count is an upper bound, since several spares of one group share
its tie net; run ``spare-eco-2`` used 16 groups. The 15% allowance follows
the 1.1 ECO, whose goal of 300 stood 14.5% above its count. The goal of
``spare-eco-1`` (150) was replaced by 126 before the first layout of the
new mapping, because the patch changed. The sign-off counts 100 nets with
new wiring: the 87 nets that the ECO script touched and 13 neighbours that
the router moved.

4. Spares used
==============

Run ``spare-eco-2`` gave each gate the nearest free spare of its master,
39 spares in 16 groups, 3 to 38 um from their estimates::

    eco: clock of u_engine_port.pred_err_stop$_DFFE_PP_ (spare_75_flop_b) from u_engine_port.pred_enable$_DFFE_PP_, net clknet_leaf_4__017572_, 4.78 um away
    eco: 39 spares used in 16 groups, 39 new nets, 9 released inputs rewired
    eco: 87 nets rerouted
    eco: 0 released cells moved, resized or removed, 0 added
    eco: 32804 scan connections of 2.0, 0 changed

The spares used and left are given below by master (``make SPEED=7200
spare-eco-spares``, the hand-off spare list gives each by name and place).

==================== ===== ==== ====
Master               Total Used Free
==================== ===== ==== ====
NAND2x1_ASAP7_75t_L  101   15   86
NOR2x1_ASAP7_75t_L   101   10   91
AOI22x1_ASAP7_75t_L  101   1    100
AO22x1_ASAP7_75t_L   101   4    97
INVx1_ASAP7_75t_L    101   8    93
INVx2_ASAP7_75t_L    202   0    202
BUFx2_ASAP7_75t_L    101   0    101
DFFHQNx1_ASAP7_75t_R 202   1    201
TIELOx1_ASAP7_75t_L  101   --   --
==================== ===== ==== ====

The used groups lie between x = 60 and 134 um and y = 73 and 134 um, over
the engine port and the predictor. The spare flop spare_75_flop_b holds
pred_err_stop and joins the half_clk leaf of pred_enable, 4.8 um away. It
is on no scan chain, because the spare flops have no scan input. The
picture doc/typhoon_cst_7200_eco1.png (``make SPEED=7200
spare-eco-picture``) marks the used spares, the rewired lane gates and the
wires of the 100 rerouted nets on the 2.0 layout.

5. Layers changed
=================

``make SPEED=7200 spare-eco-layers`` compares the wires and vias of the 2.0
and 2.1 DEFs by layer::

    def_wiring: 100 nets with new wiring (0 supply), 0 instances added, removed, moved or retyped
    def_wiring: changed layers: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    def_wiring: metals reached by changed wires or via landings: M1 M2 M3 M4 M5 M6 M7

========= ======= =====
Layer     Removed Added
========= ======= =====
M1        0       0
V1        178     216
M2        352     428
V2        222     363
M3        223     392
V3        77      251
M4        77      300
V4        38      245
M5        30      310
V5        4       114
M6        7       72
V6        2       20
M7        1       10
========= ======= =====

No M1 wire changed, but 87 new VIA12 land on the cells' M1 pins, which the
frozen check counts as M1 changes (run ``r21-rec``). The change therefore
reaches the masks of M1 to M7 and V1 to V6, and the frozen table holds M8
and M9, which it leaves alone, with base_layers for everything below M1.
Holding M6 and M7 too would need the ECO's nets kept on M2 to M5; that was
not tried.

6. Slack and paths of the change
================================

The worst slacks of the sign-off are given below against those of 2.0 (run
``r20-2.0-rel``) and the goals (2.0 less 5 ps).

==================== ==================== ==================== ============
Figure (ps)          2.0                  2.1 (``r21-rec``)    Goal
==================== ==================== ==================== ============
Setup func SS/TT/FF  +33.7/+354.5/+406.8  +33.8/+354.5/+406.8  2.0 less 5
Setup shift SS       +4,680.1             +4,680.1             +4,675.1
Hold func SS/TT/FF   +27.7/+16.0/+9.6     +27.7/+16.0/+9.6     2.0 less 5
Hold shift SS/TT/FF  +17.7/+10.7/+3.1     +17.7/+10.7/+3.1     2.0 less 5,
                                                               FF at 0
==================== ==================== ==================== ============

``make SPEED=7200 spare-eco-paths`` reports each path group of the change in
both modes at each corner on the sign-off's parasitics. The func figures at
SS (setup) and FF (hold) are given below.

================================== ============ ============
Group                              Setup SS     Hold FF
================================== ============ ============
Into the lanes                     +189.3       +33.7
From pred_enable                   +485.8       +94.0
Into pred_err_stop                 +1,296.4     +56.4
From pred_err_stop                 +613.4       +103.2
From the ERR_RANKS flags to lanes  +558.4       +145.1
Into the CTRL response bit         +357.4       +49.0
================================== ============ ============

The lanes before and after, each with its flow's parasitics, are given
below. The worst lane setup path starts at the core reset synchronizer and
now passes the spare copy of _101838_ and the enable gates, which cost
143 ps at SS. The lanes keep the least margin of the change but stand far
above the block's worst setup path (+33.8 ps). Hold on the lanes is set by
the event registers, whose paths the change does not touch.

============ ================ ================ ================ ================
Layout       Setup SS         Hold SS          Setup FF         Hold FF
============ ================ ================ ================ ================
2.0          +313.4           +100.8           +693.6           +35.5
2.1          +170.8           +100.7           +621.7           +35.5
============ ================ ================ ================ ================

In scan_shift every group keeps more than 8.5 ns of setup, and its worst
hold is +33.7 ps at FF into the lanes, as in func.

7. Sign-off runs
================

Run ``r21-rec`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the
workspace, on the layout of run ``spare-eco-2`` and the files of commit
fd8ba34 but for the held layers, the path pattern and the last test of the
testbench patch. The sign-off passed 28 checks and wrote
the 16 typhoon_cst_7200-eco1 rows of runs/signoff.csv. It failed frozen on
M1 alone (section 5), and the project's path report did not run because
its pattern for the response bit matched 11 pins. Both were fixed before
the release run, and frozen passes on the same layout with M8 and M9 held
(``--only frozen``). The project's scripts on that layout gave: skew
41.3 / 39.8 / 40.2 ps at SS / TT / FF (core_clk, and core to half), half_clk
3.1 to 3.3 ps over 272 sinks with the spare flop, insertion 277.0 / 257.4 /
106.6 / 114.4 ps at SS, hold cells 1,783 (1.10%), SLVT 4.7%, utilization
52.63%, 16 chains of 1,022 to 1,023 flops with every bit through in the
shift run, the reset runs on the patched RTL and the 2.1 netlist, pin
order, landing points, and the views, whose LEF equals the 2.0 abstract
byte for byte. Power was 66.98 mW (2.0: 67.0 mW) and IR drop 0.999%.

Run ``r21-rel`` is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
clean clone of commit 559f75d with an empty build folder, in about 35
minutes. It built the 1.0 and 2.0 layouts, found the 2.0 netlist, DEF and
undated GDS equal to runs/manifest_2.0.txt, and made the ECO, whose final
DEF and netlist equal those of run ``spare-eco-2`` byte for byte. Its
verdict::

    PASS  frozen       9 of 9 items passed, 376 s
    PASS  mutants      2 of 2 items passed, 1386 s
    PASS  goals        22 of 22 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst_7200-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures, the project's scripts and the path report equal those of run
``r21-rec`` given above. The mutants check caught 26 of 30 (86.7%), 19 of
20 in control logic, with survivors 2, 3, 6, 10 and 104 (verification plan,
section 8). The LEF of the 2.1 views equals the 2.0 abstract byte for byte,
the picture equals doc/typhoon_cst_7200_eco1.png, and the spare list gives
39 used and 1,072 free. The run also passed every check of the first
trial's misses (section 5 and the path report). The first attempt of this
run stopped on an empty prerequisite of the 2.0 manifest check (the 2.1
make rules were read before the names of the 2.0 files); commit 559f75d
fixed the order and the run was started again from an empty build folder.

Run ``r21-2.0`` is ``make signoff-2.0 THREADS=8`` in the same clone after
run ``r21-rel``, so from the 2.1 commit. The 2.0 files were equal to their
manifest, and the sign-off gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of run ``r20-2.0-rel`` (setup +33.7 ps, hold
+27.7 / +16.0 / +9.6 ps in func and +17.7 / +10.7 / +3.1 ps in scan_shift,
power 66.98 mW), and every project script passed: skew 41.3 / 39.8 /
40.2 ps, half_clk 271 sinks, hold cells 1,783, SLVT 4.7%, 16 chains, the
shift and reset runs, views, LEF pins against 1.0, spare list and picture.

Runs ``r21-1.1`` and ``r21-1.0`` sign off releases 1.1 and 1.0 again from
the 2.1 line, because files that their sign-offs read changed after commit
565cbd5: ``doc/interface.rst`` (the specification that ``design.json``
names, which gained the 2.1 register bit), ``runs/signoff.csv`` (the 2.1
rows) and the ``Makefile``. ``make signoff-1.1 THREADS=8`` and then ``make
signoff-1.0 THREADS=8`` ran in a clean clone of commit e3bd4de with an empty
build folder, on a machine that had replaced the one of the runs above, in
26 and 24 minutes, with make exit 0. The first built the 1.0 layout and the
1.1 ECO on it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    manifest: 3 files checked, 0 failures
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    manifest: 3 files checked, 0 failures

Both gave setup +34.7 ps and hold +10.5 ps, as runs ``r20b-1.1`` and
``r20b-1.0``, and power 62.65 and 62.56 mW. The manifest self-test (the 1.0
manifest against the 1.1 netlist) failed on the netlist as it must, and the
project's scripts passed (core_clk skew 29.6 / 25.5 / 24.8 ps at SS / TT /
FF on 1.0). The 1.0 and 1.1 netlists, DEFs and undated GDS that the new
machine built equal the release manifests, so the layouts rebuild byte for
byte on it. The mutant draw of run ``r21-1.0`` holds mutant 104 at the same
expression as the 2.1 draw (rank state unit, the age step of the tFAW
history), a survivor there too, with 109.

Run ``r22-rel`` repeats the release sign-off of 2.1 at commit 2961748, which
adds to 559f75d only documents, the report names ``eco-paths`` and
``eco-picture`` for 2.1 and no stage input. ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran in a clean clone with an empty build folder on
the new machine, in 34 minutes, and ``make SPEED=7200 eco-paths
eco-picture`` and ``make signoff-2.0 THREADS=8`` (run ``r22-2.0``, 22
minutes) followed in the same clone::

    manifest: 3 files checked, 0 failures
    PASS  goals        22 of 22 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst_7200-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    doc/typhoon_cst_7200_eco1.png matches the ECO's layout
    manifest: 3 files checked, 0 failures
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst_7200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off figures of both equal those of runs ``r21-rel`` and
``r21-2.0`` (2.1: setup +33.8 ps, hold +3.1 ps, power 66.985 mW; 2.0:
setup +33.7 ps, hold +3.1 ps), the project's scripts gave the same skew,
hold cells, chains and views, and ``make SPEED=7200 manifest-2.1`` found
the 2.1 netlist, DEF and undated GDS equal to runs/manifest_2.1.txt. The
2.0 and 2.1 layouts therefore rebuild byte for byte on the new machine.

Run ``r23-rel`` is the same sequence at commit ec831cf, which adds the
report targets ``surplus-hold`` and ``spare-eco-views-compare`` (and their
self-tests) to 2961748 and changes no stage input. In a clean clone with an
empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (35
minutes) gave SIGNOFF PASS typhoon_cst_7200-eco1, 30 passed, record 18 of
18, and ``make signoff-2.0 THREADS=8`` after it (run ``r23-2.0``, 24
minutes) SIGNOFF PASS typhoon_cst_7200, 30 passed, record 18 of 18, both
with the figures of runs ``r22-rel`` and ``r22-2.0`` and the 2.0 and 2.1
files equal to their manifests. ``make SPEED=7200 surplus-hold
spare-eco-views-compare`` and both self-tests then passed in the same
clone. The surplus list that the target wrote left runs/surplus_hold_2.0.txt
unchanged, and the Liberty counts equal those of run ``r22-views``.

8. Views against 2.0
====================

The LEF of the 2.1 views equals the abstract of the 2.0 database byte for
byte. The Liberty views of runs ``r21-rel`` and ``r21-2.0`` were first
compared table by table at SS by a scratch script, which is not in the
repository and which counted 1,820 of 1,939 tables within 1 ps, 114
differing by more (all but one under 11 ps) and five on another index grid.
Run ``r22-views`` replaced it with ``make SPEED=7200
spare-eco-views-compare`` (scripts/liberty_compare.py) on the views of runs
``r22-rel`` and ``r22-2.0``. The script matches tables by pin, arc and
condition, compares tables on one grid point by point and others on the 2.0
grid by interpolation, and fails on a view that it cannot parse (a cut view
in ``spare-eco-views-compare-selftest``). It gave the counts below.

====== =========== =========== ============ ==================================
Corner Within 1 ps Differ more Another grid Largest changes
====== =========== =========== ============ ==================================
SS     1,866       73          478          eng_pred_valid +110.6 / +93.5 ps,
                                            then eng_req_ready +10.2 ps
TT     1,890       49          477          eng_pred_valid +67.4 / +63.2 ps
FF     1,899       40          477          eng_pred_valid +44.1 / +43.8 ps
====== =========== =========== ============ ==================================

Its counts differ from the scratch script's. At SS, 478 tables have an
index that differs from 2.0's by more than 0.1% (by up to 15%, mostly in
its first point) and four of them have another number of points. The
script reads all of these by interpolation. How the scratch script compared
them is not recorded, so the two sets of counts were not reconciled. The
largest change is the same arc in both. The router timed that
path on both layouts with the sign-off's parasitics at SS::

    2.0:  _101769_/Y (INVx1_ASAP7_75t_R)  load 3.2 fF, slew 52.3 ps   eng_pred_valid arrival 620.6 ps, slack 766.8 ps
    2.1:  _101769_/Y (INVx1_ASAP7_75t_R)  load 15.5 fF, slew 240.2 ps eng_pred_valid arrival 731.0 ps, slack 656.5 ps

The inverter's net (_035423_, an inverted form of the half reset) is one of
the 2.0 nets that the patch's cones reuse, and the spare gates it now
drives add 12 fF. A spare buffer ahead of the new loads would take most of that back;
it was not tried, since the path keeps 656 ps of slack. The integration
notes, section 15, give the table for the top.

