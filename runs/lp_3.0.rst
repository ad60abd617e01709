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

9. Open at run r30-rec
======================

The items below were open on the unrepaired layout. Those of the repaired
layout are in section 10.5.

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

10. Repaired source (runs r32-so1, r32 and r33-rec)
===================================================

The repair of six faults (RTL change log, section 7) changed the decoder,
both trackers, the MR image and the CA capture, so release 3.0 was laid out
again from synthesis with the same flow, not changed by an ECO on the
routed database of r30-rec. Run r32-so1 was ``make RELEASE=3.0 gds`` and
``make signoff`` in the workspace at commit f1b496e; r32 and r33-rec were
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in clean clones with
empty build folders, at commits b6d5b8a and 5937bdf. r33-rec is the
deciding run. Its first attempt was stopped by the machine's memory limit
during the sign-off's design check, while another sign-off ran beside it,
and the sign-off was then run again alone in the same clone on the same
layout.

10.1 Runs
---------

The runs are listed below, with the sign-off's figures at SS (setup) and
the worst hold of all corners and both modes.

========= ========= ======= ======= ======== ======== ==================================
Run       Commit    Setup   Hold    Power    Mutants  Verdict
                    (ps)    (ps)    (mW)
========= ========= ======= ======= ======== ======== ==================================
r32-so1   f1b496e   +34.0   -4.6    56.93    80%      FAIL: slack, electrical, record;
                                                      open: mutants
r32       b6d5b8a   +35.4   -0.02   56.67    80%      FAIL: slack; open: mutants
r33-rec   5937bdf   +35.4   +4.8    56.68    83.3%    OPEN: mutants (tool row)
========= ========= ======= ======= ======== ======== ==================================

r32-so1 missed hold in scan_shift at FF by 4.6 ps on 5 paths from input
ports (eng_req_data[29] to u_engine_port.request_opcode_held[0] the worst),
which the flow's timing had at +4.1 ps with the sign-off's constraints and
+5.2 ps with its own. The sign-off times the ports against a register that
it picks near the mean scan_clk arrival on its own parasitics, 5.4 ps
earlier than the flow's pick here. It also missed the slew limit at SS on
hold13802, an HB1xp67 that the functional hold repair had put in front of
a macro's data pin (329.8 ps against 320). The fixes were a repair pass
that holds only the shift-mode port paths, to 15 ps, and a slew mend with
repair_design in every repair pass that adds a slew violation (flow/eco.tcl,
scripts/lp.mk). The Vt recovery also puts back a batch that adds one.

r32 then passed the electrical check and the port paths, and missed shift
hold at FF by 0.02 ps on the first stage of FIFO A's write pointer
synchronizer, a path that the shift pass had left at +5.2 ps in the flow's
timing. With r30-rec's +0.4 ps, this put the gap between the two timings
of shift hold at about 5 ps, and the shift pass now repairs to 10 ps
(scripts/lp.mk).

10.2 Repair on the routed database
----------------------------------

The passes of r33-rec in the flow's timing are given below (run log, lines
starting with eco: and vt_swap:).

=================== ============ ======== ======== =================================
Pass                Constraints  Hold     Setup    Repair
                                 (ps)     (ps)
=================== ============ ======== ======== =================================
Functional          func         +5.2     +35.3    176 nets; the slew violation it
                                                   made mended by repair_design
Shift, 10 ps        scan_shift   +10.2    +4,679.9 452 nets (324 at 5 ps in r32)
Functional again    func         +10.2    +35.3    nothing to repair
Ports, 15 ps        scan_shift   +15.6    +4,679.9 38 nets
Vt recovery         func         +10.2    +25.1    no pin over its slew limit
=================== ============ ======== ======== =================================

The hold buffers are 1,029 cells and 0.60% of the standard-cell area
(1,199 and 0.72% in r30-rec), by cause 384 at the CA inputs, 126 at macro
inputs, 70 between core_clk and half_clk, 66 in scan shift and 383 others.
SLVT is 4.5% of the cells, LVT 10.1% and RVT 85.4%.

10.3 Reset assertion of the CA FIFOs
------------------------------------

``make RELEASE=3.0 reset-assertion`` lists the flops that a reset_sync
output reaches through logic alone as their data, synchronous reset or
enable, leaving out the registered copies and the flops reset
asynchronously. The lists before and after the repair are given below, for
each instance of ca_capture (the self-test's bad input is the capture
before the repair).

========================== ===== ========= ============= ===========
Flop                       Bits  Clock     Before        After
========================== ===== ========= ============= ===========
word                       64    core_clk  u_read_reset  none
word_valid, in_sync        2     core_clk  u_read_reset  none
read_pointer               3     core_clk  u_read_reset  none
read_running, sync_lost    2     core_clk  u_read_reset  none
read_taken                 2     core_clk  u_read_reset  none
fifo_errors (through       16    core_clk  u_read_reset  none
fifo_error)
capture_valid,             2     ca_clk    u_write_reset none
write_running
========================== ===== ========= ============= ===========

Before the repair it found 10 flops and 91 bits, and after it none, in
r33-rec. fifo_errors is also reset by u_block_reset (rst_n alone), which
the check leaves out, because a block reset clears every flop that reads
the capture. The check reads the structure only, and models neither delays
nor metastability.

10.4 Sign-off of r33-rec
------------------------

The sign-off of r33-rec passed 28 checks with mutants open under the tool
row: SIGNOFF OPEN typhoon_cst_lp. The record check was not applicable,
because the run wrote the typhoon_cst_lp rows of runs/signoff.csv. Every
project script passed: metrics (skew, utilization, hold buffers, Vt mix,
chains, scan shift through every chain, four-state reset on the RTL and
the netlist, gates), the scan_clk spread, pin order, views, LEF pins equal
to 1.0's, spare list, gate check, reset assertion and the survivor proofs,
13 of 13 cases as expected. The mutant check caught 25 of 30 of its draw
and 18 of 20 of the control draw, and its survivors are those of run r32
less 13, which repair_reset catches (verification plan, section 10.3).

10.5 Open
---------

* Mutants: 25 of 30 (83.3%) against 85%, under the tool row. The
  project's stand-in proves the five survivors harmless.
* Hold at FF is +4.8 ps in both modes, up from +0.4 ps in r30-rec.
* The per-bank fields but close_time stay ungated (section 2).
* The Liberty views of the repaired layout were not compared with those of
  release 2.1 (``views-compare-2.1`` was not run).

