.. ==========================================================================
.. lp_3.0.rst
.. Layout runs of release 3.0, the clock-gated implementation
.. ==========================================================================

=====================================================
Layout runs of release 3.0, the clock-gated grade
=====================================================

Release 3.0 implements the 2.1 function at 1.111 ns in the 1.0 outline, with
register clock gates inferred by synthesis. Its power budget comes from run
``power-2.1-a`` (Power breakdown and register enable duty of release 2.1).
This record covers the runs that decided the gating, the flow's clock and
shift steps and the power. Runs lp-r1 and lp-r2 were made in the
workspace with ``make RELEASE=3.0 gds THREADS=8`` and ``signoff run
signoff/typhoon_cst_lp.toml`` on the layout; run r30-rec was ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone with an empty build
folder (Release sign-off records, section 5). The commit of each run's
source is named.

1. Runs
=======

The runs are listed below, with the sign-off's figures at SS (setup) and
the worst hold of all corners and both modes.

========= ========= ============ ======= ======= ======== ======== =========================
Run       Commit    Gated bits   Setup   Hold    Power    Mutants  Verdict
                    (gates)      (ps)    (ps)    (mW)
========= ========= ============ ======= ======= ======== ======== =========================
lp-r1     7bd3881   5,290 (76)   +47.1   +1.5    62.67    80%      FAIL: power, mutants,
                                                                   record
lp-r2     e6c0d57   9,632 (395)  +32.2   +4.6    56.78    80%      FAIL: mutants, record
r30-rec   ab8dc8c   9,632 (395)  +35.9   +0.4    56.82    76.7%    OPEN: mutants (pending)
r30-re1   b0e098e   as r30-rec   +35.9   +0.4    56.82    76.7%    OPEN: mutants (tool row)
r30-re2   a762405   as r30-rec   +35.9   +0.4    56.82    76.7%    OPEN: mutants (tool row);
                                                                   control draw 90%
r30-re3   d40b630   as r30-rec   +35.9   +0.4    56.82    76.7%    OPEN: mutants (tool row);
                                                                   control draw 95%
========= ========= ============ ======= ======= ======== ======== =========================

r30-rec differs from lp-r2 by the macro clock balance after global routing
(section 6) and wrote the typhoon_cst_lp rows of runs/signoff.csv. Its worst
hold, +0.4 ps, is at FF in both modes on a shift path; it is +27.6 ps at SS
and +16.9 ps at TT.

2. Gating in synthesis
======================

Synthesis turns each register group's load enable into an ICGx1 LVT gate
when at least 8 registers share it, with 95 ps of enable margin, and never
on the CA capture and FIFO, the decoders, the timebase, the clock unit or
the synchronizers (tools/synth_lp.tcl). The counts are from its SEQ-011
line.

======== ====================================================================
Run      Synthesis
======== ====================================================================
lp-r1    76 gates for 5,290 bits; 455 bits in sets under 8; 253 bits with a
         late or untimed enable
lp-r2    395 gates for 9,632 bits; 535 bits in sets under 8; 253 late or
         untimed
r30-rec  as lp-r2 (the same source and synthesis settings)
======== ====================================================================

In lp-r1 only groups without a reset were gated. Every enable that reached
core_rst_n kept its multiplexer: core_rst_n comes from a reset synchronizer
into which scan_mode enters twice (the asynchronous clear and the output),
and scan_mode is held by case analysis and selects the clock muxes. Small
test designs showed that any scan_mode term in the synchronizer stops the
gate, and giving scan_mode or rst_n an input delay instead of their
exceptions did not help. A copy without scan_mode in the synchronizer gated
6,026 bits, still without the per-bank fields and the MRW queue. The fix of
lp-r2 takes the reset of each group that is to be gated from a registered
copy of core_rst_n (Typhoon-CST specification, section 11.1), which leaves
scan-mode behaviour as in 2.1.

Synthesis narrows each bit's enable to the condition under which it can
change. The per-bank fields therefore get one gate a bank only for
close_time (8 bits, closed by a command); bank_open, close_valid and the
three ages get enables of 1 or 2 bits and stay ungated. The per-bank
group's expected saving of 5.6 mW in run ``power-2.1-a``, which assumed
one enable for all 16 bits of a bank, is not reached by this tool; writing
the hold of each field in logic instead of ``?:`` gave the same narrowing
in a test of the tracker alone.

3. Placement and gate copies
============================

Each gate's clock pin gets 95 ps more setup uncertainty during placement
(flow/lp/pre_global_place.tcl). After global placement,
flow/lp/gate_clones.tcl splits a gate whose registers exceed 24 or span
more than 24 um into copies of 8 to 24 registers by bisection of their
places.

======== ============================== ==========================================
Run      Gates after the split           Placement, worst setup / hold (ps)
======== ============================== ==========================================
lp-r1    76 into 401 (325 copies)        +35.8 / +2.2, with the enable margin
lp-r2    395 into 830 (435 copies)       +30.2 / +3.6, with the enable margin
r30-rec  395 into 830 (435 copies)       as lp-r2
======== ============================== ==========================================

4. After the tree
=================

flow/lp/gate_balance.tcl measures the register arrivals of each clock at
the slow corner, gated and free apart, and pads early leaves until the
spread is within 60 ps. flow/lp/enable_paths.tcl then reads every gate's
enable with propagated clocks and 15 ps of margin.

======== ============================================ ================= ==============================
Run      core_clk registers, free / gated mean (ps)   Spread (ps)       Enables, worst slack (ps)
======== ============================================ ================= ==============================
lp-r1    12,824 at 305.7 / 2,938 at 308.7             276.0 to 322.8,   436, 0 missing, +159.8
                                                      46.8, no pad
lp-r2    9,970 at 311.0 / 5,798 at 311.0              280.7 to 333.3,   865, 0 missing, +37.0
                                                      52.6, no pad
r30-rec  9,970 at 311.0 / 5,798 at 311.0              280.7 to 333.3,   865, 0 missing, +37.0
                                                      52.6, no pad
======== ============================================ ================= ==============================

Registers behind a buffer that the tree step put below a gate count as free
here. No gate was removed for a late enable, so power/ungated.txt is empty.
The macro clock gates were fixed at the legal site nearest their pins before
the tree, at most 44.5 um away, because the pin channels hold no rows.

5. Shift hold, flow and sign-off constraints
============================================

``make RELEASE=3.0 shift-hold-compare`` times shift hold at FF on the
globally routed database of lp-r2 under both constraint files, with
placement parasitics.

=============================== =========================================== ===================
Constraints                     Worst hold                                  Unclocked registers
=============================== =========================================== ===================
scan_shift_flow.sdc (flow)      -16.8 ps, u_ca_capture_b.capture_word[47]   198 spare flops
scan_shift.sdc (sign-off)       -16.8 ps, u_ca_capture_b.capture_word[47]   198 spare flops
=============================== =========================================== ===================

The router's timer passed the clock through every gate in both cases, so
the registers behind gates were timed under the sign-off's file too. The
plan expected them to be unclocked there; this timer does not show that
behaviour. The flow's shift repair after routing started at -53.1 ps and ended at
+6.2 ps in lp-r2; the sign-off's shift hold at FF on the routed layout of
lp-r2 is +4.6 ps (+27.6 ps at SS, +16.9 ps at TT).

6. Routing, repair and Vt recovery
==================================

The routed repair pads hold into the macros' data pins, which the tree step
left to it, on extracted parasitics.

======== ========================================== ===========================================
Run      Routed repair (flow timing)                Vt recovery
======== ========================================== ===========================================
lp-r1    func hold +1.1 to +5.2 ps (32 nets);       not run
         shift hold -42.7 to +5.2 ps (362 nets);
         setup +30.4 ps
lp-r2    func hold -7.9 to +5.6 ps (70 nets);       8,456 cells to a higher Vt, setup +31.3 to
         shift hold -53.1 to +6.2 ps (331 nets);    +25.3 ps, leakage at SS 831 to 651 uW
         setup +31.3 ps
r30-rec  func hold -21.2 to +5.2 ps (262 nets);     5,966 cells to a higher Vt (1,219 SLVT to
         shift hold -51.9 to +5.5 ps (331 nets);    LVT, 4,747 LVT to RVT), setup +24.1 to
         setup +30.9 to +24.1 ps                    +24.3 ps, leakage at SS 833 to 646 uW
======== ========================================== ===========================================

In r30-rec the macro balance after global routing moved the macro clock
arrivals, so the routed func repair met 21 ps of hold into the macros'
data pins where lp-r2 met 8 ps, and rewired 262 nets for it; the flow's
setup fell from +30.9 to +24.1 ps, and the sign-off's is +35.9 ps.

The macro lead of lp-r2, the macro clock pins' arrival before the mean
core_clk register's, was 27.7 ps at SS against the project's 20 ps.
flow/lp/macro_balance.tcl pads it after global routing from commit
ab8dc8c on (27 pads; a lead of -5.3 to +10.5 ps on global-route estimates
in a workspace test of the lp-r2 database). In r30-rec the lead is 13.4 ps.

7. Power
========

The workload power of lp-r2 is 56.78 mW against 66.98 mW for 2.1 (run
``r23-rel``) and the goal of 60.0 mW; that of r30-rec is 56.82 mW. The
groups below are from ``make RELEASE=3.0 power-breakdown`` on each
sign-off's per-instance power (run power-3.0-a for r30-rec, in its clone,
reading its sign-off output); a gated layout has no estimate of the
clock-pin share, so register internal power is one row.

======================================== ========= ========= ========= ========
Group, mW                                2.1       lp-r2     r30-rec   Change
                                                                       (r30-rec)
======================================== ========= ========= ========= ========
Registers, internal                      18.249    9.040     9.040     -9.209
Registers, output switching              0.654     0.586     0.587     -0.067
Clock buffers and inverters              8.025     6.541     6.587     -1.438
Clock gates, macro gates included        0.071     0.639     0.636     +0.565
Clock muxes                              0.013     0.013     0.013     0.000
Combinational                            3.026     3.057     3.053     +0.027
Hold cells                               0.183     0.136     0.137     -0.046
Macros, Liberty energy                   6.799     6.795     6.795     -0.004
Macros, configured power                 27.560    27.560    27.560    0.000
Leakage                                  2.404     2.416     2.416     +0.012
Total                                    66.985    56.784    56.823    -10.162
======================================== ========= ========= ========= ========

By unit in r30-rec, each bank tracker draws 21.2 mW (16.0 mW of it its
macros), the CA captures and decoders 1.1 to 1.6 mW each, the idle
predictor 1.8 mW and the top-level clock tree 3.2 mW.

The cut of 10.2 mW is larger than the 7 mW of the plan although the
per-bank fields other than close_time stay ungated: the pipeline payloads,
the predictor queue and the rank counters gate at duties of 0.2 to 10%, and
the tree above the gates drives 865 gate clock pins in place of about 9,600
register pins. lp-r1 drew 62.67 mW with 5,290 gated bits. The Vt recovery of
lp-r2 cut leakage at SS by 180 uW, and leakage at TT, where the sign-off
judges power, changed by +12 uW against 2.1, because the macros' 2.32 mW
is nearly all of it. Standard-cell area is 13,176.5 um2 (2.0: 13,177) and
hold cells are 1,103 (2.0: 1,783).

8. Mutant survivors
===================

The mutant check of r30-rec caught 23 of 30 mutants of its draw (goal 26)
and 17 of 20 of the control draw, and proved 6 more harmless. Its seven
survivors (2, 3, 6, 10, 18, 27, 33) were taken to runs mproof-1 and
mproof-2, ``make RELEASE=3.0 mutant-proofs`` in the workspace on the 3.0
source copy (the same from commit ab8dc8c on), with 8 jobs. mproof-2 added
the invariant that covers mutant 3:

======= =================== ============================== =========== =======
Mutant  Unit                Change                         Result      Time
======= =================== ============================== =========== =======
6       ca_decoder, RD      a read decoded as a write      equivalent  1 s
        shown as WR
10      sram_2p_64x64       write clock gate held open     equivalent  40 s
18      rank_state          count load enable held on      equivalent  10 s
27      bank_tracker        write_hist_enable loaded       equivalent  54 s
                            every cycle
33      bank_tracker        per-bank load enable widened   equivalent  55 s
900     bank_tracker        control: open bits inverted    differs     39 s
3       mr_image with its   query overlay of queue entry   undecided   72 s,
        half_first          2 (direct proof: dprove, then              800 s
                            reachability, by hand)
3       the same            invariant: one address match   holds       252 s
                            at most at a query read
2       ca_capture          read-side synchronizer reset   differs     11 s
                            held off
======= =================== ============================== =========== =======

The times are each case's whole time in mproof-1 (mproof-2 for the
invariant), reading both copies included. The proofs, their limits and the
analysis of 2 and 3 are in the verification plan, section 9.2.

Run mproof-3 (``make RELEASE=3.0 THREADS=8 mutant-proofs
mutant-proofs-selftest`` in the workspace at commit d40b630, 11 minutes)
proved mutant 2 with each reset held over every step in which a clock
rises. Without that rule its proof had found a reset changing in the very
step of a core_clk edge. With it, the mutant changes ca_capture's word only
while word_valid is low, and six further proofs show that no reader of
subchannel B's word, commands or tracker payloads uses what differs. It
also proved control survivor 111, which the bench cannot reach:

======= =================== ============================== =========== =======
Case    Unit                Proved                         Result      Time
======= =================== ============================== =========== =======
2       ca_capture, resets  read-side synchronizer reset   equivalent  28 s
        held over edges     held off; word compared while
                            word_valid is high
2001    ca_decoder          word held at ones while        equivalent  2 s
                            word_valid is low
2002    bank_tracker, B     empty slots cleared at input   equivalent  629 s
2003    mr_image, B         empty slots cleared at input   equivalent  17 s
2004    rank_state          empty slots cleared at input   equivalent  28 s
2005    idle_predictor      B's payloads cleared while     equivalent  81 s
                            their valid bits are low
2006    engine_port         B's bank answer and the        equivalent  5 s
                            prediction word cleared while
                            their valid bits are low
111     rank_state          one tFAW age step held         equivalent  549 s
911     rank_state          control: entry 3 never ages    differs     110 s
                            without an ACT
======= =================== ============================== =========== =======

The cases of mproof-1 and mproof-2 gave the same verdicts in mproof-3, and
the self-test failed every bad case, two new ones included (a real fault
under held resets, and one set by a wrapper's parameter).

9. Open
=======

* Mutants: 23 of 30 (76.7%) in r30-rec, 24 of 30 (80%) in lp-r1 and lp-r2,
  against 85%. The survivors are the sign-off's undecided proofs; the
  project's stand-in proves all seven harmless (section 8), mutant 3
  through an invariant and mutant 2 through seven unit proofs with resets
  held over clock edges. The row stays in tb/pending with a reason that
  starts with 'tool:', and run mut-retry found the sign-off's limit
  unchanged.
* The per-bank fields but close_time stay ungated (section 2).
* Hold at FF is +0.4 ps on a shift path in r30-rec: met, with little to
  spare.
