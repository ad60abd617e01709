.. ==========================================================================
.. design_review.rst
.. Plan review findings and what covers them
.. ==========================================================================

==============================
Typhoon-CST plan review record
==============================

The plan was reviewed before design work by working concrete cases through
it. Each finding below gives the failing case, its severity, the fix taken
into the plan and the test or run that covers it. A second set of cases,
found later by reading the plan against the requirements, follows in section
2, section 3 lists architecture changes made since, which were held to the
same rules, and section 4 the review of the release 1.1 change. Sections 5
to 7 hold the reviews of releases 2.0, 2.1 and 3.0. Testbench runs are named
by their ``+test`` value (see Typhoon-CST verification plan). The state of each cover is given for commit
and run as stated in each row.

1. First review
===============

The findings of the first review are listed below.

==== ================================= ======== ================================== ==================================
No.  Failing case                      Severity Fix                                Cover
==== ================================= ======== ================================== ==================================
R1   A writer that checks for full     Serious  Phase-compensation FIFO: writes    Runs ``workload`` (phases 0.1 and
     sees a freed entry five cycles             every cycle, reader starts at a    0.5 with wander), ``phases`` (0.9
     late in a four-entry FIFO and              fixed occupancy, overflow and      and 0.0 with wander) and ``drift``
     drops one word in five                     underflow flagged and counted      (forced drift, flag and count)
R2   Three or four command starts in   Serious  Up to four commands a cycle in     Run ``starts``
     one cycle lose all beyond two              bus order, at most two of them
                                                two-slot
R3   Closed-page traffic makes more    Serious  PRED_MIN, one rank prediction for  Run ``predict`` (stalled and free
     predictions than the engine                PREab and REFab, eight-entry       prediction channel, PRED_DROP, a
     stream carries, and queries wait           queue dropping the oldest,         query during a PREab burst)
     behind predictor reads                     queries ahead of predictor reads
R4   16-bit times wrap after 77 us     Serious  2-bit ages per bank that saturate  Run ``wrap`` (idle beyond and just
     and misplace long gaps                     (act_age, close_age, epoch_age)    under 2^16 cycles, TIME crossing a
                                                                                   16-bit wrap)
R5   One epoch per rank cannot model   Serious  Four epochs per rank, one per BA   Run ``refresh``
     same-bank REF and RFM
R6   A reset of one FIFO side replays  Serious  One reset per FIFO from either     Runs ``reset_ca`` and
     or invents words                           reset, synchronized into both      ``reset_core``
                                                clocks, pointers held until both
                                                sides are released
R7   Single-port MR macro loses MRWs   Serious  Eight-entry MRW queue with merge   Run ``mrw``; the pipeline model
     of one cycle, and a query after            and last-word forwarding; queries  (``make model``)
     an ACT returns a state that                forward from C4 to C6
     never existed
R8   Obstructed M7 abstract and M6     Serious  Reserved tracks blocked in the     Layout check, M7 section (CI).
     supply pins leave 5.9% IR drop             layout, supply pins as M7 straps   Sign-off ``ir`` with the landing
                                                on the block's tracks, fed at      points: passes in run final-2
                                                their landing points               (0.94%, 6.5 mV)
R9   A 60 ps macro clock lead breaks   Serious  Lead of at most 20 ps at SS, one   Project skew script at SS, TT and
     the 80 ps skew target                      hold buffer budgeted per macro     FF with macro clock pins; hold
                                                input net                          buffer script: run final-2 has a
                                                                                   largest lead of 13.8 ps and 24.9
                                                                                   ps of core_clk skew at SS, hold
                                                                                   buffers 1.43% of cell area
R10  Macro clock energy missing from   Minor    Macro clocks gated by access; grid Sign-off ``power`` and ``ir``: pass
     the IR load                                sized for workload plus the        in run final-2 (63.9 mW, 0.94%)
                                                specification's macro power
R11  A phase output on both edges and  Minor    Phase output on rising edges only; Four-state reset run (``make
     an unreset divider                         divider reset by the core reset    reset-x``), every testbench run
                                                                                   through the engine driver
==== ================================= ======== ================================== ==================================

2. Second review
================

The cases below were found later by reading the plan against the
requirements, with nothing run. Each held for the plan and was settled
before the units that it touches were written.

==== ================================= ======== ================================== ==================================
No.  Failing case                      Severity Fix                                Cover
==== ================================= ======== ================================== ==================================
S1   The histogram records             Serious  Gaps start at the precharge. Close Run ``predict`` (bank open 100 or
     activate-to-activate time, so a            time per bank in flops at 16-cycle 2,000 cycles, re-activated 20
     bank open 2,000 cycles and idle            resolution with a 2-bit close_age  cycles after each precharge)
     20 gets a long window
S2   eng_phase on half_clk with the    Serious  half_clk_phase, a core_clk         Every run, through the engine
     1,060 ps output budget cannot be           register under the default output  driver, which finds half_clk from
     sampled on core_clk at SS                  budget                             it
S3   half_clk stops during the core    Serious  Engine ready and valid outputs     Run ``reset_core``
     reset, so engine ready and valid           gated by the half_clk reset
     stay high                                  synchronizer, which is asserted
                                                at once
S4   After a reset in mid-traffic,     Serious  A known flag per rank, cleared by  Runs ``reset_core`` and
     stale or swept bank states are             any reset or loss of sync, set by  ``reset_ca``; commands during the
     reported as valid                          PREab or REFab after the sweep;    sweep have no effect
                                                returned by bank queries, needed
                                                for predictions
S5   An 8-bit epoch snapshot wraps     Serious  A 2-bit epoch_age per bank; at 3   Run ``refresh``
     after 256 refreshes and keeps an           the stored count reads as zero
     old RAA count
==== ================================= ======== ================================== ==================================

3. Changes since the review
===========================

The architecture changes made after the reviews are listed below, each with
the case that forced it.

==== ================================= ======== ================================== ==================================
No.  Failing case                      Severity Fix                                Cover
==== ================================= ======== ================================== ==================================
C1   A register-driven divider makes   Serious  half_clk from a clock gate that    Every testbench run; the
     half_clk rise one simulation step          passes every second core_clk       simulator had failed all of them
     after core_clk, so half_clk                pulse                              on register reads before
     registers see core registers'
     new values in zero-delay
     simulation and gate-level runs
C2   A REFab after a PRE lost in a     Serious  REFab closes every open bank of    Rumur command model (``make
     subchannel reset leaves the rank           its rank in the tracker, as PREab  model``)
     known with a stale open bank               does, without bank events
C3   Per-bank state kept for eight     Minor    Per-bank and per-rank state sized  Synthesis at 4, 6 and 8 ranks; a
     ranks whatever LOGICAL_RANKS               by LOGICAL_RANKS                   lockstep comparison with the
     says, so the parameter could not                                              previous RTL over 100,000 cycles
     size the design
==== ================================= ======== ================================== ==================================

4. Release 1.1 change review
============================

The change of release 1.1 (the ERR_RANKS register, made by a functional ECO
on the release 1.0 layout) was reviewed against the requirements and the
released design before it was made. The findings are listed below. The
register and its rules are in Typhoon-CST ports and register map, section
9.1.

==== ================================= ======== ================================== ==================================
No.  Failing case                      Severity Fix                                Cover
==== ================================= ======== ================================== ==================================
ECO1 Fill and decap taken out under    Serious  The frozen exceptions name only    Frozen check of the 1.1
     new cells and listed as frozen             the eight new clock sinks. The     configuration in the whole run;
     exceptions match no change that            ECO script logs the fill it takes  the ECO record lists the fill
     the check reports, since cells             out                                taken out
     without signal pins are left out
     of the comparison, so a correct
     layout fails
ECO2 A combinational summary of        Serious  A flag per logical rank, set only  Run ``err_ranks`` (known and
     non-zero rank counts is set by             while the rank is known, cleared   unknown rank, saturated count,
     legal traffic after a reset and            by a write of 1 with a new error   write of 1 with and without a
     can never be cleared                       in the same cycle winning, and by  new error in the same cycle, each
                                                rst_n; one core_clk flop per       reset alone, a read in the first
                                                tracked rank                       cycle after each reset)
ECO3 Rebuilding the nets of the error  Serious  The ECO only adds loads to         Scan shift run on the 1.1
     count flops from the patched               released nets, rewires no scan     netlist; the ECO script fails if
     netlist, which has no scan, can            pin, and compares every scan       any scan input, enable or port
     move a scan input, and equiv and           connection before and after        moved
     rtl compare with scan_en at 0
ECO4 CI runs only lock, design and     Serious  CI runs coverage and mutants of    CI on every landing
     bench of the ECO configuration,            the patched copy beside those of
     so a surviving mutant in the new           1.0
     logic shows only in the whole run
==== ================================= ======== ================================== ==================================

5. Speed grade review
=====================

The findings of the review of the DDR5-7200 speed grade (release 2.0) and of
release 1.1 as landed are given below with the change and the run or test
that covers each. The runs are recorded in runs/speed_7200.rst.

==== ================================= ======== ================================== ==================================
No.  Failing case                      Severity Fix                                Cover
==== ================================= ======== ================================== ==================================
S1   A pending row ``*`` in the lock   Serious  Pending rows name typhoon_cst_7200 Runs ``r20b-1.1`` and ``r20b-1.0``
     could cover 1.0 and 1.1                    only                               from commit 565cbd5 (and 99e0cbd):
                                                                                   SIGNOFF PASS of typhoon_cst-eco1
                                                                                   and typhoon_cst
S2   The outline goals do not hold     Serious  Die and core set to the 1.0        Frozen check of typhoon_cst_7200
     the 1.0 outline                            values; [frozen] keeps ports,      (4 of 4 in run ``r20-2.0-rel``),
                                                pins, pin_order and outline        pin order and LEF pin comparison
S3   2.0 changes would fall into the   Serious  2.0 is a variant of its own        Release manifests and runs
     scripts that rebuild 1.0 and 1.1           (SPEED=7200, TYPHOON_SPEED,        ``r20b-1.1``, ``r20b-1.0``:
                                                TYPHOON_PERIOD_PS)                 netlist, DEF and undated GDS equal
S4   Spare cells might fail the        Serious  Tied spares, gates dont_touch,     Logic and timing groups in the
     structure and constrained checks           flops free                         whole runs ``s7200-r2`` and
                                                                                   ``r20-2.0-rel``: all passed with
                                                                                   no entry
S5   Cell setting twice the corrected  Minor    cells = 100000 in the lock         Size check of typhoon_cst_7200 in
     size                                                                          run ``r20-2.0-rel`` (2 of 2)
S6   The plan's phase port differs     Minor    The released names stand           Locked bench on the 2.0 source
     from the release                                                              (18 of 18) and pin order in run
                                                                                   ``r20-2.0-rel``
7a   Engine input figures of the       Serious  Searched port by port in the       Run ``ports-1``; integration notes
     integration notes not traced               sign-off's timer; ``make           section 6.2; the 2.0 table from
                                                port-figures`` for 2.0             run ``ports-2`` (section 14)
7b   Three clock leaf buffers drive    Minor    Empty clock buffers removed after  Run ``s7200-r3`` (3 removed, 0
     nothing                                    the chain restitch in 2.0          left), the same layout signed off
                                                                                   in ``r20-2.0-rel``; check fails
                                                                                   on the 1.0 final database
7c   The shift repair pads past its    Minor    Pad only ends under the margin in  Replay in run ``ports-1``'s
     margin                                     2.0                                folder (283 cells for 670); run
                                                                                   ``s7200-r3`` (363 nets for 713)
7d   ERR_RANKS flops not on scan       Minor    On the chains in 2.0 (synthesized  16,367 flops at their scan size
                                                with the design)                   in the 2.0 floorplan
7e   1.1 ECO goals set after the       Minor    Later ECO goals set from the       runs/eco1.rst
     first layout trial                         patch count before the first
                                                layout
==== ================================= ======== ================================== ==================================

6. Metal-only ECO review
========================

The findings of the review of the release 2.1 plan (T1 to T4) and of
release 2.0 as landed (8a to 8f) are given below with the change and the
run or test that covers each. The runs are recorded in Runs of the
metal-only ECO (release 2.1) and Traces of the 2.0 build.

==== ================================= ======== ================================== ==================================
No.  Failing case                      Severity Fix                                Cover
==== ================================= ======== ================================== ==================================
T1   The plan's spare kinds are not    Serious  The cones are mapped onto exactly  Frozen check of
     the masters that 2.0 placed                the spare masters of the 2.0       typhoon_cst_7200-eco1
                                                database; no spare is renamed or   (base_layers, cells_resized 0) in
                                                retyped; the flop is timed RVT;    runs ``r21-rec`` and ``r21-rel``;
                                                the specification's spare table    the 2.1 spare list against
                                                corrected                          section 9.8 of the design plan
T2   Slack goals that the sign-off     Serious  One set of worst-slack goals at    Goals of typhoon_cst_7200-eco1
     cannot tell apart                          2.0's figure less 5 ps for every   (22 of 22 in ``r21-rec``) and the
                                                mode and corner, hold never below  path report ``make SPEED=7200
                                                0                                  spare-eco-paths``
T3   A cycle choice that breaks the    Serious  Arrival-cycle stop term in a       Bench cases of the 2.1 testbench
     frozen tree or puts a gate in              per-subchannel enable at the lane  patch at the specified cycles;
     series on the lanes                        gate inputs; no core_clk register  equivalence against the patched
                                                added                              synthesis; lane setup before and
                                                                                   after in the path report
T4   The rerouted-net goal leaves out  Minor    Goal from new nets, nets that      nets_rerouted goal (126, measured
     tie nets and the clock net                 gain or lose a pin, one tie net a  100) and its derivation in the
                                                spare, the clock net and 15%       ECO record, section 3
8a   The specification's spare table   Serious  Table gives NAND2x1, NOR2x1,       Design plan section 9.8; spare
     names masters the layout lacks             AOI22x1 and RVT flops              list of ``make SPEED=7200
                                                                                   spare-eco-spares``
8b   Scripts of run hold-trace-2 not   Serious  ``make SPEED=7200 hold-trace``     Run ``hold-trace-3``: every count
     in the repository                          from the stage databases, with a   of the earlier table; the repair
                                                self-test                          after global route explained
8c   core_clk skew rise not traced     Minor    Traced to a detoured macro clock   Run ``skew-trace-1``; design plan
                                                net; fix for the next              section 5.10
                                                implementation in the plan
8d   Surplus macro-input hold cells    Minor    Area and power recorded, listed    Runs ``surplus-hold-1`` and
                                                open for the next implementation   ``surplus-hold-2`` (``make
                                                                                   SPEED=7200 surplus-hold``): 1,020
                                                                                   cells, 84.36 um2, 0.049 mW at the
                                                                                   sign-off's workload, 0.39 mW with
                                                                                   the router's default activity;
                                                                                   list in runs/surplus_hold_2.0.txt
8e   The repair swapped the spare      Minor    The tree-step repair found; the    Run ``spare-vt-1`` (replay kept
     flops to RVT                               plan's fix is dont_touch first     202 flops LVT)
8f   README long, two pictures,        Minor    README shortened; histories in     Release sign-off records and the
     histories inside                           the change log and run records     RTL change log
==== ================================= ======== ================================== ==================================

7. Low-power implementation review
==================================

The findings of the review of the release 3.0 plan (L1 to L6) and of
release 2.1 as landed (9a to 9c) are given below with the fix as built. Each cover
names the run of release 3.0 that shows it (Layout runs of release 3.0). The
implementation is described in the Typhoon-CST design plan, section 11.

==== ================================= ======== ================================== ==================================
No.  Failing case                      Severity Fix                                Cover
==== ================================= ======== ================================== ==================================
L1   The power goal counts registers   Serious  The power patch (power/rtl.patch)  Run lp-r2: the 2.1 netlist is
     that the frozen RTL gives no load          gives each large group of such     EQUIVALENT to the 3.0 RTL with
     enable. About half of the 16,411           registers the enable that its      POWER_HOLD at 0 (make RELEASE=3.0
     registers of 2.1 are loaded in             function implies (design plan,     equivalence-2.1), the bench of the
     every cycle, and synthesis can             section 11.1), and the gate rule   3.0 copy passes, 9,632 bits are
     gate only registers loaded under           of tools/synth_lp.tcl gates groups gated and the workload power is
     an enable                                  of 8 or more registers, never the  56.78 mW (Layout runs of release
                                                CA capture, decoders, timebase,    3.0, sections 2 and 7)
                                                clock and reset unit or
                                                synchronizers
L2   The flow cannot time gated        Serious  The flow's shift sessions read     Run lp-r2: shift hold at FF before
     registers in scan shift. With              constraints/scan_shift_flow.sdc,   detailed routing is -16.8 ps under
     scan_en held at 1 on its port,             which holds scan_en at 1 on the    both files, since this router's
     the router's timer passes no               scan flops' SE pins only and       timer passes the clock through a
     clock edge through a gate, so              leaves the gates' test enables     gate with its test enable at 1;
     hold repair, the scan_clk balance          free. The sign-off keeps           the sign-off's shift hold at FF is
     and the shift skew miss every              scan_shift.sdc                     +4.6 ps (Layout runs of release
     gated register                                                                3.0, section 5)
L3   The enable screen at placement    Serious  flow/lp/pre_global_place.tcl gives Run lp-r2: 865 enables read after
     times the gate's enable on an              the gate clock pins 95 ps of       the tree, none missing, worst
     ideal clock, so it cannot see the          enable margin at placement, and    +37.0 ps with 15 ps of margin;
     gate's lead over its registers             flow/lp/enable_paths.tcl reads     sign-off setup at SS +32.2 ps
     after the tree (up to 80 ps)               every enable again with the tree   (Layout runs of release 3.0,
                                                built. A group whose gate misses   section 4)
                                                is taken out of gating by the next
                                                synthesis
L4   Gated registers sit one cell      Serious  flow/lp/gate_balance.tcl measures  Run lp-r2: gated and free core_clk
     deeper than the free registers of          the gated and free register        means both 311.0 ps, spread 52.6
     their clock, and balancing the             arrivals of core_clk and half_clk  ps after the tree; skew 47.8 ps at
     two is left to the tree builder,           at SS after the tree and pads the  SS by the project's script on the
     which does it only coarsely                early leaf nets until the spread   sign-off's parasitics
                                                is within 60 ps
L5   Synthesis gives one gate to each  Minor    flow/lp/gate_clones.tcl splits     Run lp-r2: 395 gates split into
     enable wherever its registers              each gate of more than 24          830, 8 to 24 registers each; the
     stand, with no split by place, so          registers, or whose registers span gate check of the placed DEF
     one gate can drive registers               more than 24 um, by bisection of   passes its load and test-enable
     across the block                           their places into copies of at     items
                                                least 8 registers, each at its
                                                registers' centre
L6   Insertion fails on the plan's own Minor    The gate stands where a leaf       Run lp-r2: core_clk insertion
     numbers, because a gate placed in          buffer would, so a gated branch    308.4 ps at SS by the project's
     series with the tree adds a stage          has no more stages than a free     skew script (limit 350 ps)
     to every gated branch                      one, judged by the insertion
                                                figures of the skew script
9a   The README is 19 KB long, and its Minor    This README: the block, one        Every figure and run name of the
     release section is a history of            targets table, the release table,  earlier README found in the README
     re-sign-offs                               CI and the tools. The histories    or the release records (checked by
                                                moved to Release sign-off records  a script, not committed)
9b   A stage stamp covers              Minor    The flow files of 3.0 live in      Not run as a test. The stamps of
     ``tools/tools.mk`` and every               flow/lp, tools/lp.mk and           1.0 to 2.1 list no file of
     ``flow/*.tcl``, so any flow edit           tools/synth_lp.tcl, which no stamp flow/lp, tools/lp.mk, tools/vt.mk
     redoes the flow of every release           of releases 1.0 to 2.1 reads       or tools/synth_lp.tcl, read from
                                                                                   the Makefile and the make includes
9c   The pred_err_stop flop of 2.1 is  Minor    3.0 synthesizes pred_err_stop with Run lp-r2:
     on no scan chain, so scan test             the rest of the design, so it is a u_engine_port.pred_err_stop is a
     does not reach it                          scan flop on a chain               scan flop on a chain (16 chains of
                                                                                   1,023 or 1,024 flops), and the
                                                                                   scan shift run covers every chain
==== ================================= ======== ================================== ==================================
