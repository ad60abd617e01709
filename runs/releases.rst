.. ==========================================================================
.. releases.rst
.. Sign-off records of the released layouts
.. ==========================================================================

==========================
Release sign-off records
==========================

Each release of the block was signed off by a whole ``make signoff`` from a
clean clone with an empty build folder, and the figures of each release are
given here with the run that made them. What each release changed, and
why, is given in RTL change log, sections 2 to 6. The run-by-run records are
in Whole sign-off runs, Release 1.1 functional ECO and Runs of the DDR5-7200
speed grade (2.0), and the table of runs in Runs.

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

4. CI runs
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
========= ================================================ ===================
