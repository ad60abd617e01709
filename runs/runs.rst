.. ==========================================================================
.. runs.rst
.. Table of the layout runs
.. ==========================================================================

==========
Runs
==========

One row a run that decided something; the records are in the files named.
Slack at SS in the functional mode; hold is the worst of every corner and
both modes. Figures are the sign-off's where it ran, else the flow's.

=========== =============== ========== ======== ========= ========== ====== ============ ==============================
Run         Stage reached   WNS (ps)   TNS (ps) Hold (ps) Overflow   DRC    Area (um2)   Record
=========== =============== ========== ======== ========= ========== ====== ============ ==============================
w2          GDS             +27.6      0        -140.1    0          0      not kept     pnr_routed.rst
w5          GDS             +41.0      0        +9.9      0          0      not kept     pnr_routed.rst
w7          GDS             +14.9      0        +10.0     0          0      not kept     pnr_routed.rst
final-0     GDS, sign-off   +14.9      0        +10.0     0          0      13,379       signoff.rst
final-1     GDS, sign-off   +58.1      0        +9.9      0          0      13,394       signoff.rst
trial-2     GDS, sign-off   +31.6      0        +9.9      0          0      13,051       signoff.rst
final-2     GDS, sign-off   +31.6      0        +9.9      0          0      13,051       signoff.rst
chains-1    GDS, slack      +58.3      0        +10.8     0          0      13,009       pnr_scan_chains.rst
fix-1       GDS, slack      +34.7      0        +10.5     0          0      12,954       signoff.rst
final-3     GDS, sign-off   +34.7      0        +10.5     0          0      12,954       signoff.rst
final-4     GDS, sign-off   +34.7      0        +10.5     0          0      12,954       signoff.rst
rel-1.0     sign-off, rel.  +34.7      0        +10.5     0          0      12,954       signoff.rst
eco1-w2     ECO, timing     +34.7      0        +10.5     0          0      12,967       eco1.rst
final-5     ECO, sign-off   +34.7      0        +10.5     0          0      12,967       signoff.rst
s7200-pl1   placement       -15.0      -15.0    +1.1      not run    --     not kept     speed_7200.rst
s7200-r1    GDS             +9.9       0        +10.4     1          0      not kept     speed_7200.rst
s7200-r2    GDS, sign-off   +75.3      0        +9.5      2          0      13,177       speed_7200.rst
s7200-r3    GDS             +26.4      0        +7.4      --         --     not kept     speed_7200.rst
r20-1.1     ECO, sign-off   +34.7      0        +10.5     0          0      12,967       speed_7200.rst
r20-1.0     GDS, sign-off   +34.7      0        +10.5     0          0      12,954       speed_7200.rst
r20-2.0a    GDS             +26.4      0        +7.4      --         --     not judged   speed_7200.rst
r20-2.0-rec sign-off        +33.7      0        +3.1      --         0      13,175       speed_7200.rst
r20-2.0-rel sign-off, rel.  +33.7      0        +3.1      --         0      13,175       speed_7200.rst
r20b-1.1    ECO, sign-off   +34.7      0        +10.5     0          0      12,967       speed_7200.rst
r20b-1.0    GDS, sign-off   +34.7      0        +10.5     0          0      12,954       speed_7200.rst
final-5-1.0 1.0 sign-off    +34.7      0        +10.5     0          0      12,954       signoff.rst
spare-eco-1 ECO, slack      +33.7      0        +3.1      --         0      13,175       spare_eco.rst
spare-eco-2 ECO, GDS        +33.8      0        +3.1      --         0      13,175       spare_eco.rst
r21-rec     sign-off        +33.8      0        +3.1      --         0      13,175       spare_eco.rst
r21-rel     sign-off, rel.  +33.8      0        +3.1      --         0      13,175       spare_eco.rst
r21-2.0     2.0 sign-off    +33.7      0        +3.1      --         0      13,175       spare_eco.rst
r21-1.1     ECO, sign-off   +34.7      0        +10.5     0          0      12,967       spare_eco.rst
r21-1.0     GDS, sign-off   +34.7      0        +10.5     0          0      12,954       spare_eco.rst
r22-rel     sign-off, rel.  +33.8      0        +3.1      --         0      13,175       spare_eco.rst
r22-2.0     2.0 sign-off    +33.7      0        +3.1      --         0      13,175       spare_eco.rst
r23-rel     sign-off, rel.  +33.8      0        +3.1      --         0      13,175       spare_eco.rst
r23-2.0     2.0 sign-off    +33.7      0        +3.1      --         0      13,175       spare_eco.rst
=========== =============== ========== ======== ========= ========== ====== ============ ==============================

Area is the standard-cell area of the sign-off's report, or of the
project's   hold script where no whole sign-off ran (chains-1). Run fix-1 is
the layout of final-3, made in the workspace, and final-4 and rel-1.0
(release-1.0) judge the same layout again. Global-route and
clock-tree experiments are in pnr_global_route.rst and pnr_clock_tree.rst,
and the sizing runs in synth_sizing.rst.

Run final-5 is the whole sign-off of release 1.1 from a clean clone, on the
ECO layout of eco1-w2 rebuilt from the 1.0 layout of final-4. Run eco1-w2 is
the functional ECO of release 1.1 on the final database of
release 1.0, made in the workspace and judged by the frozen, slack, clocks,
electrical and parasitics checks of its own configuration. Run eco1-w1, the
same ECO with the new registers' names unescaped, was discarded
(eco1.rst).

The runs below read the release 1.0 layout of final-4 without changing it.

=============== ===================================================== ======================
Run             What it measured                                      Record
=============== ===================================================== ======================
balance-1       scan_clk arrival of each tree by stage, and which     scan_clk_balance.rst
                mode needs the FIFO read-side hold cells
hold-trace      the endpoints of the hold cells that the hold script  hold_trace.rst
                put under other
views-2         the views with the sign-off's parasitics, and every   views.rst
                Liberty arc against flat timing
compare/open,   the project metrics and landing points in the open    tools/README.rst
compare/new     tools and in the team's tools                         (section 6)
macro/rtl,      the macro clock check on the RTL and on a copy with   verification.rst
macro/mutant    a write clock gate's test enable held high            (section 3)
=============== ===================================================== ======================

The runs below read the 1.0 and 2.0 layouts without changing them.

=============== ===================================================== ======================
Run             What it measured                                      Record
=============== ===================================================== ======================
hold-trace-2    the hold cells of 2.0 against 1.0, by the stage that  speed_7200.rst
                inserted them and by cause                            (section 6)
ports-2         the worst slack through each port group of 2.0, port  speed_7200.rst
                by port (``make SPEED=7200 port-figures``)            (section 7)
ports-3         the same search on 1.0, against the sign-off timer's  speed_7200.rst
                search of run ports-1                                 (section 7)
hold-trace-3    the hold cells of 1.0 and 2.0 by cause and step       trace_2.0.rst
                (``make SPEED=7200 hold-trace``), and the slack that  (section 1)
                the repair after global route saw
skew-trace-1    the clock paths of the latest and earliest core_clk   trace_2.0.rst
                sinks of 2.0 at each stage                            (section 2)
surplus-hold-1  the macro-input hold cells of 2.0 that routing left   trace_2.0.rst
                surplus, with their area and power                    (section 3)
surplus-hold-2  the same cells and their list, by ``make SPEED=7200   trace_2.0.rst
                surplus-hold`` on the build of run r22-rel            (section 3)
spare-vt-1      the step that changed the spare flops of 2.0 to RVT   trace_2.0.rst
                                                                      (section 4)
r22-views       every Liberty table of the 2.1 views against 2.0's,   spare_eco.rst
                at each corner (``spare-eco-views-compare``)          (section 8)
=============== ===================================================== ======================

The run below reads the output of run r23-rel (release 2.1) without
changing it.

=============== ===================================================== ======================
Run             What it measured                                      Record
=============== ===================================================== ======================
power-2.1-a     the workload power of 2.1 by unit and group, the      power_2.1.rst
                enable duty of each register group and the saving of
                each clock gate (``make SPEED=7200 power-breakdown``)
=============== ===================================================== ======================

The runs of release 3.0 below were made in the workspace; each layout was
judged by the whole sign-off without --record.

=============== ===================================================== ======================
Run             What it decided                                       Record
=============== ===================================================== ======================
lp-r1           first 3.0 layout (7bd3881): 5,290 gated bits, setup   lp_3.0.rst
                +47.1 ps, hold +1.5 ps, 62.67 mW; reset-bearing
                groups were not gated
lp-r2           registered resets of gated groups (e6c0d57): 9,632    lp_3.0.rst
                gated bits, setup +32.2 ps, hold +4.6 ps, 56.78 mW;
                mutants 80%
=============== ===================================================== ======================

The runs below were made in clean clones with empty build folders, except
mproof-1 to mproof-3, mut-3, mut-retry and bench-95, which read the
workspace's 3.0 source copy.

=============== ===================================================== ======================
Run             What it decided                                       Record
=============== ===================================================== ======================
r30-rec         the deciding sign-off of 3.0 (ab8dc8c, --record):     releases.rst
                SIGNOFF OPEN, 28 passed, open: mutants 23 of 30;      (section 5.1),
                56.82 mW, setup +35.9 ps, hold +0.4 ps                lp_3.0.rst
power-3.0-a     the workload power of r30-rec by unit and group       lp_3.0.rst
                (``make RELEASE=3.0 power-breakdown``)                (section 7)
r30-man         the 1.0, 1.1, 2.0 and 2.1 files from ab8dc8c equal    releases.rst
                their manifests                                       (section 5.2)
r30-2.1         ``make signoff-2.1`` from ab8dc8c: SIGNOFF PASS       releases.rst
                typhoon_cst_7200-eco1, 30 passed                      (section 5.2)
mproof-1        the survivors of r30-rec's mutant check: 6, 10, 18,   lp_3.0.rst
                27 and 33 proved harmless, 2 and 3 not                (section 8)
mproof-2        the same with the invariant that covers survivor 3:   lp_3.0.rst
                6 of 7 proved harmless, 2 open                        (section 8)
r30-views       every Liberty table of the r30-rec views against      integration notes
                those of r30-2.1 (``views-compare-2.1``)              (section 16.3)
r30-re1         ``make signoff`` at b0e098e: SIGNOFF OPEN under the   releases.rst
                tool row, figures equal to r30-rec's                  (section 5.1)
mut-3           bench and mutants with lp_banks (workspace): control  verification plan
                draw 18 of 20                                         (section 9.3)
r30-re2         ``make signoff`` at a762405: as r30-re1, control      releases.rst
                mutants 90%                                           (section 5.1)
mut-retry       the sign-off's mutant check alone, tried again with   verification plan
                the same version: 23 of 30, the same 7 survivors      (section 9.3)
                undecided, so the tool row stands
bench-95        the 3.0 bench on the RTL with lp_banks extended       verification plan
                (18 of 18 passed), and its starts run on copies with  (section 9.3)
                mutants 95 and 111 written in: 95 caught, 111 not
mproof-3        ``mutant-proofs`` at d40b630: all 7 survivors proved  lp_3.0.rst
                harmless, 2 at the ports through 7 unit proofs, and   (section 8)
                control survivor 111
r30-re3         ``make signoff`` at d40b630: as r30-re2, control      releases.rst
                mutants 95%                                           (section 5.1)
r31-1.0 to      ``make signoff-1.0`` to ``signoff-2.1`` at 4bef6ae:   releases.rst
r31-2.1         SIGNOFF PASS for every released level, files equal    (section 5.2)
                to their manifests
r32-so1         3.0 with the repair, workspace: hold -4.6 ps at FF    lp_3.0.rst
                on shift port paths and one slew miss, mutants 80%    (section 10)
r32             ``make signoff`` at b6d5b8a: shift hold -0.02 ps at   lp_3.0.rst
                FF, mutants 24 of 30 of a new draw                    (section 10)
mut-4           bench and mutants with repair_reset (clone of the     verification plan
                workspace): 25 of 30, control 18 of 20                (section 10.3)
rel32-1.0 to    ``make signoff-1.0`` to ``signoff-2.0`` at 42ef1f4:   releases.rst
rel32-2.0       files equal to their manifests; bench and the checks  (section 5.3)
                that need the workload run fail on the new lock
r33-rec         ``make signoff`` at 5937bdf: SIGNOFF OPEN             releases.rst
                typhoon_cst_lp, 28 passed, open: mutants (25 of 30)   (section 5.3)
=============== ===================================================== ======================
