.. ==========================================================================
.. signoff.rst
.. Whole sign-off runs of the routed layout
.. ==========================================================================

=====================
Whole sign-off runs
=====================

1. Run ``final-0``
==================

Layout built by ``make gds`` from the working files that commits 85b3084
and 692bba2 then committed, before the port-buffer change below, judged by
``signoff run signoff/typhoon_cst.toml`` in full (both modes, SS, TT and
FF). Every check ran. Apart from the rows of the pending list that no
longer failed, two checks failed::

    OPEN  structure    5 of 7 items passed
          fail undriven: 11 undriven nets and pins ...: port_buffer_scan_clk.A,
               port_buffer_scan_in_0_.A, ...
          fail drivers: 11 nets with drivers that can fight ...: scan_clk,
               scan_in[0], ...
    OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught

Cause: the port buffers added after the clock tree moved each input port
to a new net, and the written netlist joined port and buffer through an
``assign`` statement, which the check read as an undriven buffer input.
Fix: an input port keeps its own net, which then feeds only its buffer,
and the loads move to the buffer's output (``flow/post_cts.tcl``).

2. Run ``final-1``
==================

Layout built by ``make gds`` from the files of commit 692bba2, judged by
``signoff run signoff/typhoon_cst.toml --record`` in full. The figures of
the README come from this run. Verdict::

    SIGNOFF FAIL typhoon_cst (not signed off): 25 passed; failed: structure,
    electrical, record; open: mutants

``structure`` and ``record`` failed only because their pending rows no
longer had anything under them (the rows are removed). The one new miss::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 11 pins over; worst _103436_/A 0.4614 ns (at most 0.32)
          fail slew/scan_shift/SS: 11 pins over; worst _103436_/A 0.4614 ns

The 11 pins are the loads of one INVx1 behind the scan_mode port buffer.
The constraints hold scan_mode constant in both modes, so the flow's
repair skips the net. It is listed in ``signoff/pending``; the fix (a
sized driver or a buffer tree behind the port buffer, as for scan_en) is
not made yet.

Figures (sign-off, run ``final-1``):

=============================== ===================
Setup slack, func, SS           +58.1 ps
Hold slack, func, SS / TT / FF  +29.1 / +16.9 / +9.9 ps
Hold slack, scan_shift, SS / FF +18.6 / +9.9 ps
Placed cells                    94,413
Utilization (routed)            59.5%
Router violations, DRC          0, 0
IR drop (static, worst rail)    0.79% (5.5 mV)
Power, sustained workload       63.1 mW
Clock skew, clock slew          102 ps, 29.1 ps (clocks check passes)
Line and branch coverage        98.9%, 97.8%
Mutants caught                  80% (85% needed)
=============================== ===================

Project metrics on the same layout (``make metrics`` items run one by one
after the sign-off, with the sign-off's extracted parasitics for the clock
figures):

=============================== ====================== ==================
Metric                          Limit                  final-1
=============================== ====================== ==================
core_clk insertion SS/TT/FF     350 ps                 336 / 263 / 225 ps
half_clk insertion SS           420 ps                 269 ps
ca_clk_a / ca_clk_b insertion   350 ps                 114 / 105 ps
core_clk skew with macros       80 ps                  87.3 / 72.1 / 63.7
                                                       ps (SS misses)
half_clk, CA skew SS            80 ps                  9.2, 9.4, 9.5 ps
Macro clock lead SS             20 ps                  -10.9 ps (none)
Starting utilization            52%                    56.2% (misses)
Hold buffers                    10% of cell area       4.37%
SLVT share                      25% of cells           4.1%
Chains                          16, within 10%         1023 to 1024
Scan shift, every chain         all bits through       pass
Four-state reset, RTL/netlist   no unknown control     pass / pass
=============================== ====================== ==================

The first ``make metrics`` of this layout ran the skew script on
parasitics estimated from placement (core_clk 568 ps at one histogram
macro, which the extracted run does not show), judged the routed rather
than the starting utilization, and stopped the chain tracer at the
shift-path hold buffers (up to 231 a chain); the scripts were corrected
and run again as above.

3. Run ``trial-2``
==================

Layout built by ``make gds`` from the flow files of commit 1b9b8ed (core
sized for the scan flops, macro clock branches, scan_mode nets repaired),
judged in full by ``make signoff`` without recording, with the scan run of
commit d6d71ab already in the bench. The supply landing points were still
those of the smaller core of final-1, because the power-source step found
the committed list stale and stopped, as it should; ``ir`` passed on the
old points and was not judged on the new ones in this run. Verdict::

    SIGNOFF FAIL typhoon_cst (not signed off): 26 passed; failed: electrical,
    record; open: mutants

``electrical`` failed only on its pending row (nothing fails under it), and
``record`` on the new outline and slack against final-1's figures. Slew,
skew and starting utilization were met, so their pending rows were removed
and the landing points written again (commit edb7c19).

4. Run ``final-2``
==================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
edb7c19 with an empty build folder: synthesis, the flow to GDS, the check of
the landing points, the whole sign-off in both modes at SS, TT and FF, and
the project's metrics, in 50 minutes. The layout is the same as that of
trial-2 (same floorplan and clock-tree log lines). The clone lay outside the
workspace, so ``lock`` had no locked copy to compare and was not
applicable; ``signoff run --only lock`` on the same commit in the workspace
passed 2 of 2. The figures of the README come from this run. Verdict::

    SIGNOFF OPEN typhoon_cst (not signed off): 26 passed; open: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved
          equivalent)

Figures (sign-off, run ``final-2``):

=============================== ===================
Setup slack, func, SS           +31.6 ps
Hold slack, func, SS / TT / FF  +29.2 / +16.7 / +9.9 ps
Hold slack, scan_shift, SS / FF +29.2 / +9.9 ps
Placed cells                    90,191
Standard-cell area              13,051 um2
Utilization (routed)            54.5%
Router violations, DRC          0, 0
IR drop (static, worst rail)    0.94% (6.5 mV), 588 landing points a rail
Power, sustained workload       63.9 mW
Clock skew, clock slew          85.3 ps, 27.4 ps (clocks check passes)
Line and branch coverage        98.9%, 97.8%
Mutants caught                  83.3% (85% needed), control 90%
=============================== ===================

Project metrics on the same layout (``make metrics`` as part of ``make
signoff``, with the sign-off's extracted parasitics for the clock figures):

=============================== ====================== ==================
Metric                          Limit                  final-2
=============================== ====================== ==================
core_clk insertion SS/TT/FF     350 ps                 261 / 204 / 175 ps
half_clk insertion SS           420 ps                 254 ps
ca_clk_a / ca_clk_b insertion   350 ps                 119 / 114 ps
core_clk skew with macros       80 ps                  24.9 / 21.9 / 21.2
                                                       ps
half_clk, CA skew SS            80 ps                  13.2, 14.8, 10.8 ps
Macro clock lead SS             20 ps                  13.8 ps
Starting utilization            52%                    52.45%
Hold buffers                    10% of cell area       1.43%
SLVT share                      25% of cells           5.3%
Chains                          16, within 10%         1023 to 1024
Scan shift, every chain         all bits through       pass
Four-state reset, RTL/netlist   no unknown control     pass / pass
=============================== ====================== ==================

The sign-off's clock_skew figure (85.3 ps, 102 ps in final-1) is its own
measure and differs from the per-domain skew of the project's script; how it
is taken was not looked into. The clocks check that judges it passed.

Later analysis showed that figure to be the spread of scan_clk in
scan_shift over all four clock trees (design plan, section 5.9).

5. Run ``fix-1``
================

``make gds`` in the workspace on the RTL change of commit ca23c4b (CA FIFO
write pointers cleared asynchronously), followed by ``signoff run --only
slack,electrical,crossings,structure``. All four checks passed: setup
+34.7 ps at SS, hold +10.5 ps at FF, crossings 6 of 6 with the new
asynchronous-reset flops beside the synchronizers, structure 7 of 7. Run
``fix/mut`` on the same commit (bench, coverage and mutants) caught 26 of
30 mutants, and the pending row of the mutant check was removed.

6. Run ``final-3``
==================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 82ba38c inside the workspace, with an empty build folder, in 59
minutes. Verdict of the sign-off::

    SIGNOFF PASS typhoon_cst: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every project metric passed and the views were built and read back. The
make ended with exit 2 for one reason, the pin-order check::

    doc/typhoon_cst_pins.txt differs from build/final/typhoon_cst_pins.txt

Synthesis of the changed RTL gave 81,499 standard cells against 81,931, so
the floorplan sized the die to 225.666 x 150.412 um (225.828 x 150.604
before) and the pins moved with the edges. The committed pin order was
that of the old layout. It was regenerated from this run's DEF in commit
6db3ae2, with the unit tables and the picture, and run ``final-4`` was
made on that commit.

7. Runs ``final-4`` and ``release-1.0``
=======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 6db3ae2 inside the workspace, with an empty build folder, in 68
minutes (the last quarter beside the release run below). The make ended
with exit 0: the landing points and the pin order matched the final DEF,
the sign-off passed, every project metric passed and the views were built
and read back. Verdict of the sign-off::

    SIGNOFF PASS typhoon_cst: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The layout, the sign-off figures, the metric logs and the view read-back
lines are the same as those of ``final-3``. The figures of release 1.0 in
Release sign-off records come from this run, and it wrote
``runs/signoff.csv``.

Run ``release-1.0`` is ``signoff run signoff/typhoon_cst.toml --release``
on the same build, in 45 minutes. Every check ran, and record compared the
run's figures with those that ``final-4`` wrote. Verdict::

    SIGNOFF PASS typhoon_cst: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Figures (sign-off, run ``final-4``):

=============================== ===================
Setup slack, func, SS           +34.7 ps
Hold slack, func, SS / TT / FF  +26.5 / +17.7 / +10.5 ps
Hold slack, scan_shift,         +26.5 / +17.7 / +10.5 ps
SS / TT / FF
Synthesized cells               81,499 and 18 macros
Placed cells                    89,396
Standard-cell area              12,954 um2
Die                             225.666 x 150.412 um (33,943 um2,
                                aspect 1.500)
Utilization (routed)            54.2%
Router violations, DRC          0, 0
IR drop (static, worst rail)    0.95% (6.6 mV), 588 landing points a rail
Power, sustained workload       62.6 mW
Clock skew, clock slew          177.2 ps (scan_clk over four trees),
                                34.9 ps
Line and branch coverage        99.2%, 98.0%
Mutants caught                  86.7% (85% needed), control 90%
=============================== ===================

Project metrics on the same layout:

=============================== ====================== ==================
Metric                          Limit                  final-4
=============================== ====================== ==================
core_clk insertion SS/TT/FF     350 ps                 264 / 203 / 174 ps
half_clk insertion SS           420 ps                 257 ps
ca_clk_a / ca_clk_b insertion   350 ps                 106 / 106 ps
core_clk skew with macros       80 ps                  29.5 / 25.6 / 24.8
                                                       ps
half_clk, CA skew SS            80 ps                  3.0, 1.7, 3.0 ps
Macro clock lead SS             20 ps                  19.1 ps
Starting utilization            52%                    52.37%
Hold buffers                    10% of cell area       1.17%
SLVT share                      25% of cells           5.7%
Chains                          16, within 10%         1022 to 1023
Scan shift, every chain         all bits through       pass
Four-state reset, RTL/netlist   no unknown control     pass / pass
=============================== ====================== ==================

The hold-repair cells of the routed layout of ``final-4`` are given below by
cause, from the project's hold script. A cell is counted once, under the
first of macro inputs, shift paths, CA inputs and core_clk to half_clk that
its loads or its source show, and under other if none.

======================= ======= =========== ==================
Cause                   Cells   Area (um2)  Standard-cell area
======================= ======= =========== ==================
CA inputs               256     19.36       0.15%
core_clk to half_clk    27      1.68        0.01%
Macro inputs            776     63.77       0.49%
Shift paths             36      2.62        0.02%
Other                   826     63.69       0.49%
Total                   1,921   151.12      1.17%
======================= ======= =========== ==================

Of the other cells, 592 pad paths that a CA clock and core_clk launch into
core_clk registers (the FIFO read side), all placed by the shift-mode repair.
180 pad the hold of the engine outputs (123 on eng_pred_data, 56 on
eng_rsp_data, 1 on eng_rsp_valid), 27 pad the CA write pointer
synchronizers, which are held in scan_shift only, 25 are on core_clk paths
and 2 are on the capture_valid registers. The trace is in Hold-repair cells
of release 1.0 by endpoint.
The 36 shift-path cells are 28 behind scan ports, 2 between two flops of one
clock leaf and 6 on steps between leaves (runs/pnr_scan_chains.rst).

8. Run ``final-5`` (release 1.1)
================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 421b64a inside the workspace, with an empty build folder. The run
synthesized and laid out release 1.0 (its final DEF equals that of run
``final-4`` byte for byte), made the patched copy, synthesized it, computed
the patch (119 cells, 270 proofs), made the ECO and its GDS, and ran the
configuration typhoon_cst-eco1 in full on the 1.1 layout. The ECO's final
DEF equals that of the workspace run ``eco1-w2`` (Release 1.1 functional
ECO). The end of the sign-off report::

    PASS  frozen       7 of 7 items passed, 1293 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 1461 s
    PASS  slack        42 of 42 items passed, 1613 s
    PASS  rtl          7 of 7 items passed, 3059 s
    PASS  mutants      2 of 2 items passed, 3244 s
    PASS  ir           2 of 2 items passed, 3497 s
    PASS  goals        21 of 21 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS typhoon_cst-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of run ``final-5`` are given below beside those of run
``final-4`` (release 1.0).

=============================== ====================== ======================
Figure                          final-4 (1.0)          final-5 (1.1)
=============================== ====================== ======================
Synthesized cells               81,499                 82,053 (patched copy)
Placed cells                    89,396                 89,515
Cell area                       12,954 um2             12,967 um2
Utilization, routed             54.2%                  54.3%
Setup, func SS                  +34.7 ps               +34.7 ps
Hold, SS / TT / FF              +26.5 / +17.7 / +10.5  +26.5 / +17.7 / +10.5
Power at the workload           62.6 mW                62.6 mW
IR drop                         0.95% (6.6 mV)         0.95% (6.6 mV)
Coverage, lines / branches      99.2% / 98.0%          99.2% / 98.0%
Mutants caught                  26 of 30               26 of 30
Cells added, moved, removed     none                   119, 0, 0
Nets rerouted                   none                   298
=============================== ====================== ======================

The same four mutants survive as in release 1.0 (survivors 2, 3, 5 and 10).
None of the 30 lies in the logic of the change, and the 15 mutants of that
logic made by hand were all caught (verification plan, section 7.5).

The project's metrics on the 1.1 layout all passed (build/eco1/metrics):
skew at SS, TT and FF with 16,456 register and macro sinks (core_clk 29.6,
25.6 and 24.8 ps, half_clk 3.5, 3.7 and 4.2 ps), insertion at SS (core_clk
264.3 ps, half_clk 257.6 ps), the macro lead (19.1 ps at SS), 1,921 hold
cells (1.17%), SLVT 5.7% of 89,515 cells, 16 chains of 1,022 to 1,023
flops, the scan shift of 96 bits through every chain of the 1.1 netlist,
and the four-state reset runs on the patched RTL and the 1.1 netlist. These
metrics now run in the team's router and simulator, so the core_clk skew
reads 29.6 ps against 29.5 ps in the open tools for release 1.0 (Typhoon-CST
tool settings, section 6). The pin-order check passed on the 1.1 DEF, and
the 1.1 views were built and read back.

9. Run ``final-5-1.0`` (release 1.0 on the same build)
======================================================

``make signoff-1.0 THREADS=8`` in the same clone and build folder, after
run ``final-5``. The 1.0 layout was not rebuilt. The configuration
typhoon_cst judged it in 44 minutes, with a peak of 33.7 GB of memory in
use on the machine::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS typhoon_cst: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with the 1.0 rows of runs/signoff.csv
and passed. The landing-point check, the pin-order check, every project
metric (skew with 16,448 sinks, 1,921 hold cells, 52.37% starting
utilization, SLVT 5.7% of 89,396 cells, chains, scan shift and the reset
runs) and the 1.0 views passed, so release 1.0 still rebuilds and passes as
released.

