.. ==========================================================================
.. releases.rst
.. Sign-off records of the released layouts
.. ==========================================================================

==========================
Release sign-off records
==========================

Each release of the block was signed off by a whole sign-off target from a
clean clone with an empty build folder, and the figures of each release are
given here with the run that made them. What each release changed, and
why, is given in RTL change log, sections 2 to 6. The run-by-run records are
in Whole sign-off runs, Release 1.1 functional ECO, Runs of the DDR5-7200
speed grade (2.0) and Runs of the metal-only ECO (release 2.1), and the table
of runs in Runs.

1. Release 1.0 (runs ``final-4`` and ``release-1.0``)
=====================================================

1.1 Sign-off
------------

Release 1.0 is built from commit 6db3ae2. The commits that followed it up
to the release record changed only documents and run records. Run ``final-4``
was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
that commit with an empty build folder. It synthesized, laid out to GDS, ran
the whole sign-off in both modes at SS, TT and FF, the project's metrics,
the pin-order check and the hand-off views, in 68 minutes. Its verdict was
SIGNOFF PASS with 28 checks passed, and every project check passed. Run
``release-1.0`` was ``signoff run signoff/typhoon_cst.toml --release`` on
the same layout and gave SIGNOFF PASS with the release bars, 29 checks
passed with record among them, in 45 minutes. Both verdicts are in Whole
sign-off runs, section 7.

Run ``final-3``, the same command on commit 82ba38c, gave SIGNOFF PASS on
the same layout and failed only its pin-order check, because the committed
pin order was that of the layout before the RTL change (Whole sign-off runs,
section 6).

The checks that passed in run ``final-4`` were lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions and goals. Frozen
was not applicable because nothing is frozen, antenna because the kit has
no rules, rebuilt, levels and faults because nothing is listed, and record
because the run wrote ``runs/signoff.csv``. Run ``release-1.0`` passed the
same checks and record.

1.2 Targets and results
-----------------------

The targets of release 1.0 against the figures of run ``final-4`` (the
sign-off's report, and the project's metrics on the sign-off's extracted
parasitics) are given below.

=============================== ==================== ==========================
Target (specification)          Limit                final-4
=============================== ==================== ==========================
core_clk at every corner        850 MHz              setup +34.7 ps at SS (func)
Hold, func, SS/TT/FF            >= 0                 +26.5 / +17.7 / +10.5 ps
Hold, scan_shift, SS/TT/FF      >= 0                 +26.5 / +17.7 / +10.5 ps
Instances, estimate             about 50,000         81,499 at synthesis,
(specification)                                      89,396 placed
Planned size, corrected         about 82,000 cells   81,499 at synthesis
(design plan, section 8.12)     and 18 macros        and 18 macros
Cells ceiling (limits)          100,000              89,396: pass
Outline (limits, at freeze)     34,100 um2, aspect   33,943 um2, 1.500
                                1.49 to 1.51         (225.666 x 150.412 um)
Starting utilization            52%                  52.37%, 54.2% routed
Router violations / DRC         0                    0 / 0
LVS (metal to cell pins)        clean                pass
Static IR drop per rail         2%                   0.95% (6.6 mV)
Power, sustained workload       recorded             62.6 mW
Slew, capacitance (electrical)  limits               pass
Clock checks (sign-off)         limits               pass
Insertion core/half/CA, SS      350/420/350 ps       264 / 257 / 106, 106 ps
Macro clock lead, SS            20 ps                19.1 ps
slots_per_cycle (bench)         4                    4
Query latency (bench)           5 half_clk cycles    3 half_clk cycles
Line / branch coverage          90% / 90%            99.2% / 98.0%
Mutants caught                  85%                  86.7%, 26 of 30
Scan chains                     16, within 10%       1,022 to 1,023 flops
Scan shift, every chain         all bits through     pass
Hold buffers                    10% of cell area     1.17% (1,921 cells)
SLVT share                      at most 25%          5.7%
Reset, four-state (R11)         no unknown control   pass (RTL and netlist)
=============================== ==================== ==========================

The skew within each domain and between core_clk and half_clk sinks is
given below at each corner (ps, limit 80). It comes from the project's skew
script on the sign-off's extracted parasitics of run ``final-4``, with the
macro clock pins among the core_clk sinks.

=================== ====== ====== ======
Skew                SS     TT     FF
=================== ====== ====== ======
core_clk            29.5   25.6   24.8
half_clk            3.0    3.6    4.1
ca_clk_a            1.7    1.5    1.8
ca_clk_b            3.0    2.4    2.5
core_clk, half_clk  29.5   25.6   24.8
=================== ====== ====== ======

The sign-off's own clock_skew figure (177.2 ps) is the spread of scan_clk in
scan_shift over all four trees, which the chains join only through lockup
latches. The design plan, section 5.9, gives why the 80 ps target is held
per functional domain and the scan_clk spread at every corner.

The project's hold script counts 36 shift-path hold cells in run
``final-4``, by chain and by what each chain step joins: 28 behind scan
ports, 2 between two flops of one clock leaf and 6 on steps between two
leaves whose routed arrivals came out in the other order than estimated at
the tree step. Run ``final-2``, with the chains stitched by location alone,
had 764 (Layout: shift-path hold and chains). The hold cells by cause are in the
integration notes, section 9.

1.3 Closed and open
-------------------

``signoff/pending`` was emptied and removed for release 1.0. The mutant
check passes (26 of 30, in run ``fix/mut`` and in the whole runs), and the
planned size is corrected in the design plan, section 8.12. Closed since run
``final-2`` were the mutants (25 to 26 of 30, with new reset tests, after a
failing test led to the one RTL change), the planned size, the shift-path
hold (764 to 36 cells, the chains stitched again by clock leaf after the
tree), the outline goals in the limits (judged in CI on the placed DEF), the
hand-off views and the pin order.

Nothing of release 1.0 was left on the pending list. The scan_clk spread
between trees was traced to the repair after global routing, and its fix
was planned for the next full implementation (design plan, section 5.9).
Release 2.0 balances scan_clk after that repair (Runs of the DDR5-7200 speed
grade (2.0), section 3). The macro clock gating check runs in ``make
macro-check`` and in CI, outside the sign-off bench, whose design rule
refuses a bind (verification plan, sections 3 and 5).

1.4 Layout picture
------------------

The picture of release 1.0 is drawn by ``make picture``
(``scripts/layout_picture.py``) from the final DEF and netlist of run
``final-4``.

.. image:: ../doc/typhoon_cst.png
   :width: 700
   :alt: Routed layout of release 1.0, standard cells coloured by unit, macros outlined and named

Standard cells are coloured by top-level unit (the design plan, section
8.12, gives the rule for cells that synthesis numbered). Clock-tree and scan
cells are grey, fill, tap and decap cells light grey, the 18 macros are
outlined and named by group, and the M7 supply straps are faint. CA capture
and the decoders lie on the south edge, each tracker beside its bank-table
and histogram arrays, and the predictor and engine port to the north. The
119 cells of the release 1.1 ECO lie in the engine port's area and beside
the rank-state error counters (``doc/typhoon_cst_eco1.png``, ``make
eco-picture``, Release 1.1 functional ECO).

2. Release 1.1 (runs ``final-5`` and ``final-5-1.0``)
=====================================================

2.1 Sign-off
------------

Run ``final-5`` was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 421b64a with an empty build folder. It synthesized
and laid out release 1.0 to GDS (the same final DEF as run ``final-4``, byte
for byte), applied the ECO, and ran the whole sign-off of typhoon_cst-eco1
on the 1.1 layout, the paths of the change, the project's metrics on the
1.1 netlist, DEF and parasitics and on the patched RTL, the pin-order check
and the 1.1 views, in 73 minutes with make exit 0. The verdict was SIGNOFF
PASS with 29 checks passed. Frozen, equiv against the patched synthesis,
rtl against the patched RTL, bench, coverage and mutants on the patched
copy, timing in both modes at SS, TT and FF, DRC, LVS and IR were among
them. Antenna, rebuilt, levels, faults and record were not applicable, and
the run wrote the typhoon_cst-eco1 rows of ``runs/signoff.csv``.

Every project metric passed. Skew and insertion were taken with the eight
new sinks (core_clk 29.6 / 25.6 / 24.8 ps at SS / TT / FF). The hold cells
were 1,921 (1.17%, none added), SLVT 5.7%, and the chains 1,022 to 1,023
flops. The scan shift through every chain of the 1.1 netlist and the
four-state reset runs on the patched RTL and the 1.1 netlist passed. The
worst paths of the change keep 446 ps of setup at SS and 19.7 ps of hold at
FF (``make eco-paths``).

Run ``final-5-1.0`` was ``make signoff-1.0`` on the same clean build
afterwards, in 44 minutes with make exit 0. It gave SIGNOFF PASS
typhoon_cst with 29 checks passed, the record check among them against the
1.0 rows of ``runs/signoff.csv``, and every project metric, the
landing-point and pin-order checks and the 1.0 views passed, so release 1.0
still rebuilt and passed as released. The 1.0 sign-off took up to 33.7 GB of
memory, so the two configurations were run one after the other. The commits
from 421b64a to the start of release 2.0 changed documents, run records,
comments and the way one metric selftest names the simulator.

2.2 ECO figures
---------------

The ECO's figures from run ``final-5`` against its goals are given below
(Release 1.1 functional ECO).

=============================== ==================== ==========================
Figure                          Goal                 final-5
=============================== ==================== ==========================
Cells added                     at most 140          119 (8 flops)
Cells moved, removed            0, 0                 0, 0
Nets rerouted                   at most 300          298
Fill and decap taken out        logged               126 cells
Scan connections changed        none (ECO script)    0 of 32,788
=============================== ==================== ==========================

Setup and hold of 1.0 (run ``final-4``) and 1.1 are given below at each
corner (ps). The goals ask each to stay within 5 ps of 1.0.

=================== ======== ======== ======== ======== ======== ========
Slack               func SS  func TT  func FF  shift SS shift TT shift FF
=================== ======== ======== ======== ======== ======== ========
Setup, 1.0          34.7     385.6    439.7    4,745.4  4,797.9  4,827.3
Setup, 1.1          34.7     385.6    439.7    4,744.9  4,797.6  4,827.0
Hold, 1.0           26.5     17.7     10.5     26.5     17.7     10.5
Hold, 1.1           26.5     17.7     10.5     26.5     17.7     10.5
=================== ======== ======== ======== ======== ======== ========

Run ``final-5`` gives the figures of run ``final-4`` in section 1.2 within
0.1 ps of skew and 0.5 ps of setup, apart from 82,053 synthesized and 89,515
placed cells and 12,967 um2 of cell area (Whole sign-off runs, section 8).

2.3 Closed and open
-------------------

Nothing of release 1.1 was left open, and ``signoff/pending`` did not
exist. Three weaknesses were noticed and left alone:

* The changed registers are a list kept by hand (eco/registers.txt), since
  random words miss a difference under one register address, so an
  unlisted change is caught only by the sign-off's equivalence check.
* The eight ERR_RANKS flops and their set logic are not reached by scan test
  (Release 1.1 functional ECO). Release 2.0 puts them on the chains.
* The clear cycle of an ERR_RANKS write is found by the bench from its own
  outcome (verification plan, section 7.4).

3. Release 2.0 (runs ``r20-2.0a``, ``r20-2.0-rec`` and ``r20-2.0-rel``)
=======================================================================

The three runs were made one after the other in one clean clone (Runs of
the DDR5-7200 speed grade (2.0), section 8). The layouts of 1.0 and 2.0
were built from an empty build folder by run ``r20-2.0a`` at commit 9f599f1,
in 20 minutes. The later commits add the port search, the figures of
``runs/signoff.csv`` and an empty pending list, so make found every stage
up to date by content in the deciding run.

The sign-off refuses ``--release`` together with ``--record``, so the
typhoon_cst_7200 rows were written first by run ``r20-2.0-rec``
(``--record``). It passed 29 checks, and record failed only because
``signoff/pending`` still listed it. Run ``r20-2.0-rel``, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` at commit 565cbd5, gave SIGNOFF PASS
typhoon_cst_7200 with 30 checks passed (record included, antenna, rebuilt,
levels and faults not applicable) and make exit 0 in 55 minutes, with every
project script passed. Its final DEF equals that of run ``s7200-r3``.

Releases 1.1 and 1.0 were signed off again in the same clone at commit
565cbd5 after the 2.0 sign-off, one after the other (runs ``r20b-1.1`` and
``r20b-1.0``, 51 and 49 minutes). They gave SIGNOFF PASS of typhoon_cst-eco1
(30 passed) and of typhoon_cst (29 passed), with record passed, every
project script passed, and the netlist, DEF and undated GDS equal to the
release manifests (``runs/manifest_1.0.txt``, ``runs/manifest_1.1.txt``).
The same held in runs ``r20-1.1`` and ``r20-1.0`` from commit 99e0cbd, the
first commit with the 2.0 variant (Runs of the DDR5-7200 speed grade (2.0),
section 5).

The release sign-offs of 2.1 were each followed in the same clone by ``make
signoff-2.0`` (runs ``r21-2.0``, ``r22-2.0`` and ``r23-2.0``, the last two
in 22 and 24 minutes). Each gave SIGNOFF PASS typhoon_cst_7200 with 30
checks passed and record 18 of 18, the figures of run ``r20-2.0-rel`` and
the 2.0 files equal to their manifest. Run ``r23-2.0`` at commit ec831cf is
the deciding run of release 2.0 in the release table of the README.

4. Release 2.1 (runs ``r21-rel``, ``r22-rel`` and ``r23-rel``)
==============================================================

Release 2.1 was made in metal only on the routed layout of release 2.0 from
its spare cells, so every cell, fill included, stands as in 2.0 and a top
takes 2.1 in place of 2.0 unchanged (integration notes, section 15). With
CTRL.pred_err_stop at 0 it behaves as 2.0, which has the die, core, pins and
pin order of release 1.0 and the function of release 1.1.

4.1 Sign-off
------------

Run ``r21-rel`` was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
clean clone of commit 559f75d with an empty build folder, after run
``r21-rec`` had written the typhoon_cst_7200-eco1 rows. It gave SIGNOFF PASS
typhoon_cst_7200-eco1 with 30 checks passed (record included, antenna,
rebuilt, levels and faults not applicable) in about 35 minutes. The 1.0 and
2.0 layouts were rebuilt, the 2.0 files were equal to their manifest, every
project script passed and nothing was on the pending list.

Run ``r22-rel`` repeated it at commit 2961748 on a new machine, again from
an empty build folder, with the same verdict and figures and the 2.1 files
equal to their manifest. Run ``r23-rel`` did so once more at commit ec831cf.
The sign-off figures of 2.1 in the README therefore hold for commits
559f75d, 2961748 and ec831cf, which gave equal figures. The commits that
followed ec831cf up to the start of release 3.0 changed documents only, and
no release sign-off has been run on a later commit. The three runs were made
with ``make signoff``, which is now ``make signoff-2.1`` (section 5).

4.2 Releases 1.0 and 1.1 again
------------------------------

Releases 1.0 and 1.1 were first signed off at commits 6db3ae2 (runs
``final-4`` and ``release-1.0``) and 421b64a (run ``final-5``), and again at
commit 565cbd5 (runs ``r20b-1.0`` and ``r20b-1.1``). Files that their
sign-offs read changed after 565cbd5 (``doc/interface.rst``, the
specification that ``design.json`` names, ``runs/signoff.csv`` and the
``Makefile``), so both were run again in a clean clone of commit e3bd4de
with an empty build folder on a new machine. Run ``r21-1.1`` (``make
signoff-1.1 THREADS=8``, 26 minutes) gave SIGNOFF PASS typhoon_cst-eco1, 30
passed, and run ``r21-1.0`` (``make signoff-1.0 THREADS=8``, 24 minutes,
after it) SIGNOFF PASS typhoon_cst, 29 passed. Each had record 18 of 18 and
its files equal to the release manifest.

From e3bd4de to ec831cf the Makefile gained only the include of the
surplus-hold report, which no 1.0 or 1.1 target reads, so their sign-offs
were not run again. The 1.0 files that run ``r23-rel`` built equal the 1.0
manifest. The 1.1 files were not rebuilt at ec831cf, and neither release
has been signed off since the Makefile changes of release 3.0.

4.3 Layout picture
------------------

The picture of the 2.1 change, ``doc/typhoon_cst_7200_eco1.png``, is drawn
by ``make SPEED=7200 spare-eco-picture`` from the final layout of run
``r21-rel``. It shows the part of the 2.0 layout that the change touched:
the 39 spare cells used (red, the flop blue), the eight rewired lane gates
and the response register (green), the free spares (orange) and the wires
of the 100 rerouted nets (purple). The whole 2.0 layout is
``doc/typhoon_cst_7200.png``.

4.4 Closed and open
-------------------

Every target of release 2.1 is met, and the pending list is empty. The
record check passes against the rows that run ``r21-rec`` wrote. The review
findings of the 2.1 plan (T1 to T4) and of release 2.0 as landed (8a to 8f)
are closed with the run or test that covers each (Typhoon-CST plan review
record, section 6).

The following were left open or noticed and left alone in 2.1 (Runs of the
metal-only ECO (release 2.1), Hold cells, core_clk skew and spare flops of
2.0):

* About 1,020 macro-input hold cells of 2.0 are surplus once routed
  (84.36 um2, 0.049 mW at the sign-off's workload). They cannot be removed
  in metal only and are open for the next implementation, with the causes
  in the trace record. ``make SPEED=7200 surplus-hold`` lists them
  (``runs/surplus_hold_2.0.txt``).
* The core_clk skew of 41.3 ps comes from one macro clock net that the
  router detoured over its array. The fix for the next implementation is
  in the design plan, section 5.10.
* The repair of the tree step swapped the 202 spare flops to RVT. 2.1 uses
  them as they are, and the design plan, section 9.8, gives the fix.
* The change reaches the masks of M1 to M7 and V1 to V6. Keeping its nets
  on M2 to M5 to hold M6 and M7 was not tried.
* The lanes lost 143 ps of setup at SS (flow parasitics) through the spare
  copy of the shared enable gate, and keep +189 ps on the sign-off's.
* The new flop is on no scan chain, so pred_err_stop is not reached by scan
  test. Release 3.0 synthesizes it with the rest (finding 9c).
* The Liberty views of 2.1 differ from 2.0's on a few port arcs. The worst
  is the half reset release path to eng_pred_valid, 110 ps slower at SS,
  because the change loads a weak inverter's net (integration notes,
  section 15).
* Mutants 2, 3, 6, 10 and 104 of the 2.1 copy survive, listed with their
  reasons in the verification plan, sections 6.3 and 8.5. Mutant 104 (one
  age step of the tFAW history) cannot be told from the design at the ports
  after a reset, by the reasoning given there. The sign-off's proof of it
  stops undecided, and no tool proof was run.
* The worst hold is +3.1 ps, in scan_shift at FF, the same path as in 2.0.
* A stage stamp covers ``tools/tools.mk`` and every ``flow/*.tcl``, so an
  edit there redoes the whole flow of every release. The flow files of
  release 3.0 are kept apart for this reason (finding 9b).
* The port table of the integration notes, section 14, comes from the
  router's search, which on 1.0 reads the engine ports 5 to 22 ps lower than
  the sign-off's timer.
* The macro clock gating check runs in ``make macro-check`` and in CI,
  outside the sign-off bench, whose design rule refuses a bind
  (verification plan, sections 3 and 5).

5. Release 3.0 (in development)
===============================

Release 3.0 is the clock-gated implementation of the 2.1 function at
1.111 ns in the outline of release 1.0. It builds with ``make RELEASE=3.0``
in build/lp and is judged by signoff/typhoon_cst_lp.toml (typhoon_cst_lp).
It is not signed off: its mutant check stays below its bar (sections 5.1
and 5.3).

``make signoff`` now signs off release 3.0. It builds the final DEF of 1.0,
from which the [frozen] check of 3.0 starts, and then runs the 3.0
sign-off. Until release 3.0 the same target signed off 2.1, and that target
is now ``make signoff-2.1``. It builds the 1.0 and 2.0 layouts, checks the
2.0 files against their manifest, makes and signs off the 2.1 layout and
checks the 2.1 files against theirs. ``make signoff-2.0``, ``signoff-1.1``
and ``signoff-1.0`` are unchanged.

5.1 Sign-off
------------

Run ``r30-rec`` was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
clean clone of commit ab8dc8c with an empty build folder. It built the 1.0
layout (the [frozen] start) and the 3.0 layout, ran the sign-off and the
project's scripts, and wrote the typhoon_cst_lp rows of runs/signoff.csv
(committed in 04060fb). Verdict: SIGNOFF OPEN typhoon_cst_lp, 28 passed,
open: mutants, which caught 23 of 30 (76.7%, bar 26) and 17 of 20 of the
control draw. Every project script passed: metrics, skew through the gates,
scan shift through every chain, four-state reset runs, pin order, views,
LEF pins equal to 1.0's, spare list, gate check and gate report. Its
figures are in the README and in Layout runs of release 3.0. No --release
run was made, since a release run fails with an item open.

Runs ``r30-re1`` and ``r30-re2`` repeated ``make signoff THREADS=8``
without flags in clean clones with empty build folders, at commit b0e098e
(with the survivor proofs and the tool row in tb/pending) in 36 minutes,
and at commit a762405 (with the bench test lp_banks) in 42 minutes. Both
gave SIGNOFF OPEN typhoon_cst_lp, 29 passed (record 18 of 18 included),
open: mutants, under the tool row, and every project script passed, the
survivor proofs included (6 of 6 cases in r30-re1, 7 of 7 in r30-re2). Of
the 105 figures of the sign-off's report, r30-re1 equals r30-rec in all but
the RTL simulation time, and r30-re2 in all but that and the control
mutants, 90% against 85%, which lp_banks raised.

Run ``r30-re3`` repeated it at commit d40b630 (lp_banks extended, the
proofs of every survivor) in 48 minutes: SIGNOFF OPEN typhoon_cst_lp, 29
passed, open: mutants under the tool row, every project script passed, the
survivor proofs 16 of 16 cases as expected. Its figures equal r30-re2's
but the control mutants, 95% (19 of 20; survivor 111, which section 9.2 of
the verification plan proves harmless), and the RTL simulation time.
The last lines of its sign-off log, cut to the verdicts (paths shortened):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1574 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved
           equivalent) [open: tool: the mutant check leaves 7 survivors ...]
           note: survivor 111 (control): rank_state.sv:268: '!tick' stuck at 1
           in '(age == 2'd3) || !tick', in the logic of u_rank_state.history_age
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN typhoon_cst_lp (not signed off): 29 passed; open: mutants;
   not applicable: antenna, rebuilt, levels, faults

Run ``power-3.0-a`` was ``make RELEASE=3.0 power-breakdown`` in the same
clone, on the output of r30-rec: 56.82 mW reconciled with the 8 sign-off
power figures (Layout runs of release 3.0, section 7).

Runs ``mproof-1`` and ``mproof-2`` were ``make RELEASE=3.0 mutant-proofs``
in the workspace on the 3.0 source of ab8dc8c. mproof-1 proved survivors
6, 10, 18, 27 and 33 harmless at their units' outputs and found the control
to differ; mproof-2 also proved the invariant that covers survivor 3.
Survivor 2 was not proved there. Run ``mproof-3``, the same target at
commit d40b630, proved it at the block's ports through seven unit proofs
with resets held over clock edges, and control survivor 111 as well
(Typhoon-CST verification plan, section 9.2).

5.2 The released builds from the 3.0 commit
-------------------------------------------

From commit ab8dc8c, a second clean clone with an empty build folder rebuilt
the layouts of 1.0, 1.1, 2.0 and 2.1, and each set of files equals its
manifest (run ``r30-man``: runs/manifest_1.0.txt, manifest_1.1.txt,
manifest_2.0.txt and manifest_2.1.txt all PASS). No file that the sign-offs
of 1.0, 1.1, 2.0 and 2.1 read had changed since runs ``r21-1.0``,
``r21-1.1``, ``r23-2.0`` and ``r23-rel``, judged by comparing the input list
of each run's report with the files, so those sign-offs were not run again.
``make signoff-2.1`` was run once in that clone (run ``r30-2.1``): SIGNOFF
PASS typhoon_cst_7200-eco1, 30 passed, its files equal to
runs/manifest_2.1.txt.

After ab8dc8c, doc/interface.rst (the specification named in the 1.x
design files) gained a sentence on 3.0 and the Makefile gained 3.0 and CI
targets, so the comparison above no longer held for the 1.x sign-offs.
Runs ``r31-1.0``, ``r31-1.1``, ``r31-2.0`` and ``r31-2.1`` signed off every
released level again at commit 4bef6ae, one after another in one clean
clone with an empty build folder (``make signoff-1.0``, ``signoff-1.1``,
``signoff-2.0`` and ``signoff-2.1`` with THREADS=8):

========= ===================================== ========= ======== =========
Run       Verdict                               Record    Manifest Time
========= ===================================== ========= ======== =========
r31-1.0   SIGNOFF PASS typhoon_cst, 29 passed   18 of 18  PASS     26 min
r31-1.1   SIGNOFF PASS typhoon_cst-eco1, 30     18 of 18  PASS     24 min
          passed
r31-2.0   SIGNOFF PASS typhoon_cst_7200, 30     18 of 18  PASS     27 min
          passed
r31-2.1   SIGNOFF PASS typhoon_cst_7200-eco1,   18 of 18  PASS     29 min
          30 passed
========= ===================================== ========= ======== =========

5.3 Sign-off of the repaired source
-----------------------------------

Release 3.0 carries the repair of six faults that releases 1.0 to 2.1
share (RTL change log, section 7), and its layout was made again from the
repaired source (Layout runs of release 3.0, section 10). Run ``r33-rec``
was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 5937bdf with an empty build folder. Its first sign-off was stopped
by the machine's memory limit while another sign-off ran beside it, and
the target was run again alone in the same clone, which kept the layout
and ran the sign-off and the project's scripts, in 37 minutes. Verdict:
SIGNOFF OPEN typhoon_cst_lp, 28 passed, open: mutants, which caught 25 of
30 (83.3%, bar 26) and 18 of 20 of the control draw, under the tool row.
Every project script passed, the survivor proofs (13 of 13 cases) and the
CA FIFO reset check included. It wrote the typhoon_cst_lp rows of
runs/signoff.csv. The last lines of its sign-off log, cut to the verdicts
(paths shortened):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 309 s
   PASS  power        5 of 5 items passed, 906 s
   OPEN  mutants      1 of 2 items passed, 1205 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved
           equivalent) [open: tool: the mutant check leaves 5 survivors ...]
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN typhoon_cst_lp (not signed off): 28 passed; open: mutants;
   not applicable: antenna, rebuilt, levels, faults, record

Runs ``rel32-1.0``, ``rel32-1.1`` and ``rel32-2.0`` were ``make
signoff-1.0``, ``signoff-1.1`` and ``signoff-2.0`` in one clean clone of
commit 42ef1f4, after the lock was copied again. Each release's files
equal its manifest. Each sign-off failed its coverage, mutants, gatesim,
power, ir, goals and record checks, with bench open under its row, because
9 of the 18 bench runs, the workload among them, fail on the current
locked testbench: SIGNOFF FAIL typhoon_cst (21 passed), typhoon_cst-eco1
and typhoon_cst_7200 (22 passed each). Those checks now have rows of their
own in tb/pending. ``make signoff-2.1`` was stopped in that clone, to leave
the machine to r33-rec, and was not run again.

6. CI runs
==========

The CI runs of ``.ci/run`` that were recorded are given below. Each ran in
a fresh clone with an empty HOME. In the 1.x runs lock was not applicable,
because the clone lay outside the workspace.

========= ================================================ ===================
Commit    Result                                           Time
========= ================================================ ===================
421b64a   Passed, beside the sign-off of run ``final-5``   31 minutes
6489805   9 passed, 0 failed, on an otherwise idle         21 minutes
          machine. The mutant checks of release 1.0 and
          of the patched copy (26 of 30 each, 18 minutes
          side by side), the outline goals on the placed
          DEF and the macro clock check (12 of 12 runs)
          passed
69d8a49   1 of 10 steps failed, the placement check of     not kept
          2.0, which counted the spare flops as missed
          scan swaps (fixed in 9f599f1)
9f599f1   Passed, as the landing of that commit ran it     1,307 s (22
                                                           minutes, above the
                                                           20-minute aim)
bf7d4cc   9 passed, 0 failed, on an otherwise idle         24 minutes, the 2.0
          machine                                          mutant check 21 of
                                                           them
e3bd4de   11 passed, 0 failed (the ten steps of ``make     392 s, the 2.1
          ci`` and the package step), on the machine       mutant check 387 s
          before the present one                           of them
2fb5600   11 passed, 0 failed, on the present machine      455 s, the 2.1
                                                           mutant check 449 s
                                                           of them
ec831cf   11 passed, 0 failed, on the present machine      495 s, most of it
                                                           the 2.1 mutant
                                                           check
04060fb   14 passed, 0 failed, the first CI of the 3.0     990 s
          flow, in a fresh clone with an empty HOME
c1ff249   Passed, as the landing of that commit ran it     650 s
b0e098e   15 passed, 0 failed, with the survivor proofs,   712 s
          in a fresh clone with an empty HOME
cc0dbd3   15 passed, 0 failed, with lp_banks, in a fresh   743 s
          clone with an empty HOME
3561352   15 passed, 0 failed, with lp_banks extended and  914 s
          the proofs of every survivor (lp-proofs 16 of 16
          cases), in a fresh clone with an empty HOME
52f66bb   13 of 15 steps passed: bench-2.1 stopped on a    not kept
          malformed tb/pending row, and the macro clock
          check ran on the 1.0 source, which fails the
          current lock (both fixed in 6977090)
6977090   15 passed, 0 failed, the repaired 3.0 source,    1,120 s
          its survivor proofs and the released levels'
          bench checks open under their rows
========= ================================================ ===================

At commits e3bd4de to ec831cf, CI ran the lock, design, bench, coverage
and mutants checks of release 2.1 on its patched copy from its start.
Beside them it ran synthesis and the flow of release 2.0 (SPEED=7200)
through placement with its checks, then side by side the 2.0 sign-off's
lock, design, bench, coverage, placement and goals checks on the placed
DEF, equivalence of the placed netlist, the early sign-off on the placed
DEF and the layout checks with their planted faults, the lock, design,
bench and coverage checks of releases 1.0 and 1.1, and the macro clock
gating check. The mutants of the released levels, whose source and bench
can no longer change, ran in their whole sign-off (``make signoff-1.0``,
``signoff-1.1``, ``signoff-2.0``) and not in CI.

The 24 minutes of commit bf7d4cc were measured on an earlier machine, where
the 2.0 mutant check alone took 21 minutes, so that time and the later ones
are not comparable. On the present machine too, the mutants of one level
set the time of CI. From commit 04060fb on, CI runs the flow of release
3.0 through placement and the 3.0 mutant check, which set its time.

7. Make targets
===============

Each release has its own sign-off configuration, given below.

======= ====================================== ========================
Release Configuration                          Name
======= ====================================== ========================
3.0     signoff/typhoon_cst_lp.toml            typhoon_cst_lp
2.1     signoff/typhoon_cst_7200_eco1.toml     typhoon_cst_7200-eco1
2.0     signoff/typhoon_cst_7200.toml          typhoon_cst_7200
1.1     signoff/typhoon_cst_eco1.toml          typhoon_cst-eco1
1.0     signoff/typhoon_cst.toml               typhoon_cst
======= ====================================== ========================

The main targets are given below. ``make SPEED=7200 X`` runs target X for
release 2.0 in build/7200, and ``make RELEASE=3.0 X`` for release 3.0 in
build/lp.

================================ ===================================================
Command                          Does
================================ ===================================================
``make synth``                   synthesis into build/synth
``make place``                   floorplan, scan insertion, placement and its checks
``make cts``, ``make route``     clock trees, global and detailed routing
``make eco``                     timing repair on the routed database, then fill
``make gds``                     final database, DEF, netlist, SPEF and GDS in
                                 build/final
``make signoff``                 release 3.0: the 1.0 layout (the [frozen] start),
                                 then with RELEASE=3.0 the whole ``signoff run``
                                 of typhoon_cst_lp, landing points, pin order,
                                 metrics with the scan skew, views, LEF pins
                                 against 1.0, spare list, clock gate check and
                                 report, picture, and the survivor proofs
``make RELEASE=3.0 lp-source``   the 3.0 source copy in build/lp/src
``mutant-proofs``                with RELEASE=3.0: the proofs of the mutant
                                 check's survivors (``-selftest`` on bad cases)
``views-compare-2.1``            with RELEASE=3.0: every Liberty table of the 3.0
                                 views against 2.1's, and a summary by port
                                 group (``-selftest`` on a cut report)
``make signoff-2.1``             release 2.1: the 1.0 and 2.0 layouts, the 2.0
                                 manifest, the ECO in build/7200/eco1 (``make
                                 SPEED=7200 spare-eco-gds``), the whole ``signoff
                                 run`` of typhoon_cst_7200-eco1, layers changed,
                                 paths of the change, picture, landing points, pin
                                 order, metrics with the scan_clk spread, views,
                                 LEF against 2.0, the spare list and the 2.1
                                 manifest
``make signoff-2.0``             release 2.0: the 1.0 layout (the [frozen] start),
                                 the 2.0 layout and its manifest, the whole
                                 ``signoff run`` of typhoon_cst_7200, landing
                                 points, pin order, metrics, views, LEF pins
                                 against 1.0, spare list and picture
``make signoff-1.1``             release 1.1: the ECO on the 1.0 layout, the whole
                                 ``signoff run`` of typhoon_cst-eco1 on
                                 build/eco1/final, the paths of the change,
                                 metrics, pin order and views, building what is
                                 missing, and the release manifest
``make signoff-1.0``             release 1.0: the release manifest, the whole
                                 ``signoff run`` of typhoon_cst on build/final,
                                 metrics, landing points, pin order and views
``make SPEED=7200 families``     worst setup paths by family of a stage
                                 (FAMILY_STAGE, default 3_place)
``make eco-gds``                 the 1.1 layout in build/eco1/final, from the
                                 patched copy (``eco-source``, ``eco-synth``), the
                                 patch (``eco-patch``) and the ECO (``eco-layout``)
``make bench-eco``               lock, design, bench, coverage and mutants of
                                 release 1.1 on the patched copy
``spare-eco-bench``              with SPEED=7200: lock, design, bench, coverage
                                 and mutants of release 2.1 on its patched copy
``spare-eco-views-compare``      with SPEED=7200: every Liberty table of the 2.1
                                 views against 2.0's at each corner, after both
                                 sign-offs (``-selftest`` on a cut view)
``spare-eco-selftest``           with SPEED=7200: each check of the 2.1 ECO on a
                                 bad input, which must fail
``eco-paths``                    with SPEED=7200: the path report of the 2.1
                                 change (``spare-eco-paths``); without SPEED, that
                                 of 1.1
``eco-picture``                  with SPEED=7200: the picture of the 2.1 change
                                 (``spare-eco-picture``); without SPEED, that of 1.1
``hold-trace``                   with SPEED=7200: the hold-repair cells of 1.0 and
                                 2.0 by cause and by the step that inserted them
``surplus-hold``                 with SPEED=7200: the macro-input hold cells of 2.0
                                 that routing left surplus, with area and workload
                                 power (``surplus-hold-selftest`` on bad inputs)
``make macro-check``             the macro clock gating check on every bench run
``make views``                   the hand-off views of 1.0 in build/views
                                 (integration notes, section 1), ``make
                                 views-arcs`` compares every Liberty arc with flat
                                 timing
``make pin-order``               the pin order from the final DEF against
                                 ``doc/typhoon_cst_pins.txt``
``make metrics``                 skew and insertion delay, utilization, hold
                                 buffers by cause, Vt mix, chain balance, scan
                                 shift through every chain, four-state reset runs
``make metrics-selftest``        each metric on a bad input, which must fail
                                 (``eco-patch-selftest`` and
                                 ``eco-layout-selftest`` for the ECO)
``make port-figures``            worst func slack through each port group at SS,
                                 TT and FF on the views (integration notes,
                                 sections 6.2 and 14), which
                                 ``port-figures-selftest`` fails on constraints
                                 without port budgets
``make picture``                 the layout picture
``make model``                   the protocol models (outside CI)
================================ ===================================================

A deciding run is made with ``SIGNOFF_FLAGS=--record``, which writes its
figures to ``runs/signoff.csv``. The sign-off command refuses ``--record``
together with ``--release``, so a release run follows a record run.

``build/`` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes, and everything rebuilds from the committed
files. The RTL in rtl/ is frozen at commit e030d79, and its one later
change is entered in the RTL change log. Releases 1.1, 2.1 and 3.0 are
built from patched copies of it.
