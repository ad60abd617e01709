.. ==========================================================================
.. verification.rst
.. Testbench, reference model and test plan
.. ==========================================================================

=====================================
Typhoon-CST verification plan
=====================================

The block is verified at its ports by one self-checking testbench,
``typhoon_cst_tb``, against a transaction-level reference model. Both were
written from the port and register specification alone, without the RTL of
the units. The testbench drives legal DDR5 command traffic on both CA
subchannels, plays the near-memory engine on the request, response and
prediction channels, and compares every answer with the model.

1. Testbench
============

1.1 Structure
-------------

The testbench consists of the files listed below.

=========================== ==================================================
File                        Contents
=========================== ==================================================
tb/typhoon_cst_tb.sv        Top module: the design as ``dut``, the port
                            bundle and the bench class with every run
tb/typhoon_cst_if.sv        Port bundle shared by the design and the bench
tb/typhoon_ref_pkg.sv       Reference model, slot decoder, command encoder and
                            the legal traffic generator
tb/typhoon_macro_check.sv   Check of the macro clock gating, bound to the
                            macro models and run by ``make macro-check``
                            (section 3)
doc/verification.rst        This plan
=========================== ==================================================

The bench is a class reached through a virtual interface, because the
simulator otherwise expands every task call in place and the bench no longer
compiles in reasonable time. Nothing inside the design is referenced by the
bench itself. The macro clock check requires every rising edge of a gated
macro clock to come with its port's enable, because the wrappers gate each
macro clock by its access and open the gates only with scan_en (Typhoon-CST
design plan, sections 1, 5.8 and 6.4). It is bound to the macro models, which
stay instances in every netlist. The sign-off design rule counts any bind in the
bench as reaching inside the design, so the check is not among the bench
files of the sign-off runs (section 5).

1.2 Clocks and CA drive
-----------------------

core_clk runs at the period given by ``+period_ns``. ca_clk_a and ca_clk_b run
at the same period, each started at its own phase (``+phase_a``, ``+phase_b``,
in fractions of a period). With ``+wander_ns`` set, each CA clock moves its
phase by 2 ps a cycle back and forth within that bound, which is slow phase
wander at an unchanged average frequency. The drift run adds a fixed period
error instead.

A CA word is launched 0.37 ns after the rising CA edge and captured on the
next one, inside the 0.12 ns to 0.62 ns window of the specification. Idle
words carry deselects with random CA bits. Unused fields of every command
(and the chip selects of second halves) are random as well, so that the
decoder is seen to ignore them.

The CA resets reach the design through copies made 0.05 ns after each core
edge and 0.12 ns before the next one. The reset pulses of the reset_ca run are
driven onto the pin directly instead, a set time after an edge of the
subchannel's CA clock, so that they can be shorter than a cycle and can fall
while core_clk is stopped.

scan_clk runs only in the scan run, at the 10 ns of the specification. Before
scan_mode rises, the core clock is stopped low after a rising edge and each
CA clock after its next one, all three for the same time, so that they
resume in their former order of edges. scan_clk is low at every change of
scan_mode. While scan_mode is high the top module passes its scan-side CA
words and engine request to the design in place of the functional ones,
launched 0.37 ns after each rising scan_clk edge, and holds eng_rsp_ready and
eng_pred_ready high. A register read in scan mode without a response after
24 scan_clk edges fails. scan_en and scan_in are held at 0 in every run.

1.3 Engine side
---------------

half_clk is not a port. The engine transactor samples half_clk_phase and the
engine outputs 50 ps ahead of every core_clk edge, so that the values seen do
not depend on the order in which the simulator runs the edge. It treats the
edges where the phase reads 1 as half_clk edges, takes its transfers there and
changes its own inputs 0.37 ns after them. At every other core edge it records
the outputs, and the next half_clk edge must see the same values. A wrong phase output therefore shows
as outputs that change between half_clk edges, and as failed transfers. Once
the phase has been seen high after a reset it must alternate on every core
edge.

The transactor also checks that eng_req_ready stays low from the acceptance of
a request until its response is taken, that a valid response or prediction
holds its data until taken, and that no response comes without a request.
eng_req_ready, eng_rsp_valid, eng_pred_valid and half_clk_phase must be low
at every core edge at which the design's own copy of rst_n was low when the
outputs were sampled. The copy is used rather than the bench's rst_n, because
rst_n can fall between the copy and the sample. A request without a response
for 4,000 core cycles fails.

1.4 Reference model
-------------------

The number of tracked ranks is not read from the design. At the start of
every run, after TIME is learned, the bench sends a rank query to lrank 7
down to 0 of both subchannels. LOGICAL_RANKS is taken as the lowest lrank of
4 to 7 whose answer on subchannel A is the error response, or 8 when there is
none. Every rank below it must then read 0 on both subchannels and every rank
at or above it must read all ones. The count is printed (``LOGICAL_RANKS 4
found by rank queries``) and set in the model and in both traffic generators.
The model ignores commands to untracked ranks except MRW, writes MR bytes
only for ranks below the count, and expects the error response for bank and
rank queries above it.

The model decodes the CA words itself (slots, chip selects, the slot-3 carry,
words with valid low) and keeps the bank, rank, mode-register, histogram,
epoch and prediction state of section 3 of the port specification. Command
times are word indices plus an offset per subchannel, which the bench learns
after every restart of a subchannel from the act_time of a known ACT. The
bench learns TIME against its own core cycle count from TIME_LO and TIME_HI
reads, to within the latency of a read.

The model runs a fixed 64 cycles behind TIME. A bank, rank or MR query is
accepted when its response equals the model's answer after the commands of
some one cycle in a window from 8 cycles before the acceptance to 3 cycles
after the response. The window is wider than the one of the specification by
the uncertainty of TIME in the bench and by the pipeline between a command's
time stamp and its update. Queries that race with commands therefore pass
with either state, and a mixed or invented state fails. The column time of a
bank may be an older one once COL_DROP of its subchannel is non-zero.

A prediction must match a pending event of its subchannel by rank, bank and
closing time, with a length taken from the histogram before or after the
bank's next ACT. Events that it skips count as dropped or filtered. At the
end of a quiet period PRED_DROP must lie between the skipped events whose
length was certain and all skipped events.

Where a command may or may not have been taken (the words around a
subchannel reset), it is held as a probe. The bench reads the bank back and
tells the model whether the ACT took effect, and at which time. A probe that
is taken must carry the time of its own word. A replay after the restart
shows as a later time or as an extra protocol error. The model never steps
past a probe that is still open. It looks for one again after every step,
because probes resolved one at a time reach the head of the queue in turn.

2. Runs
=======

2.1 Run list
------------

Each run below is one entry of the bench plusargs. The sign-off command adds
``+period_ns`` to each. The last column gives the design-review findings (R1
to R11), the second-review cases (1 to 5, section 2.3) and the protocol-model
cases (M1 to M6, section 2.4) that each run checks.

==================================================================== ==================
Plusargs                                                             Findings and cases
==================================================================== ==================
``+test=workload +phase_a=0.1 +phase_b=0.5 +wander_ns=0.15``         R1, R3, R10
``+test=phases +phase_a=0.9 +phase_b=0.0 +wander_ns=0.3 +seed=2``    R1, R3
``+test=latency``                                                    R3, R7
``+test=reset_core +seed=3``                                         R6, R11, cases 2,
                                                                     3 and 4
``+test=reset_ca +phase_a=0.3 +phase_b=0.7 +seed=4``                 R6, case 4, M1,
                                                                     mutants 2 and 12
                                                                     (section 6.3)
``+test=drift``, from release 2.1 with ``+then=err_stop``            R1, section 8
``+test=starts +seed=5``                                             R2
``+test=predict +seed=6``                                            R3, case 1
``+test=wrap``                                                       R4
``+test=refresh``                                                    R5, case 5, M6
``+test=mrw +seed=7``, from release 2.1 with                         R7, M2 to M5,
``+then=err_stop_load``                                              mutant 3,
                                                                     section 8
``+test=scan +phase_a=0.3 +phase_b=0.8 +seed=8``                     Mutant 13
                                                                     (section 6.3)
==================================================================== ==================

Every run checks the phase output through the engine transactor (case 2).

Every run starts with the same bring-up: all three resets low, CA resets
released, rst_n released, the sweep awaited, every register read for its
reset value, TIME learned, LOGICAL_RANKS found by rank queries (section 1.4),
one ACT per subchannel read back for the offset, and a PREab to every lrank
with predictions off, so that all tracked ranks are known. Every run ends
with all queued model checks done, and prints BENCH PASS only when no check
failed.

The traffic generator keeps four words between an ACT and any column
command or precharge of its bank, because the tracker assumes tRCD and tRAS
of at least four core cycles. Some directed scripts (the RAA build-up of the
refresh run, for example) precharge sooner. They make no column command
there, and their predictions have not differed from the model so far,
although the specification leaves them undefined.

The directed parts of the runs use lranks 0 to 3 only, so that they keep
their meaning at every LOGICAL_RANKS from 4 to 8. The traffic generator sends
6% of its picks to the untracked ranks when there are any, and random bank
and rank queries go above the tracked ranks one time in ten. Bank sweeps read
every bank of the tracked ranks and four banks of each untracked one.

2.2 Contents
------------

workload
  Both subchannels carry random legal traffic for 24,000 core cycles (about
  28 us), with a CA word on every cycle, and bank, rank, MR and register
  queries in between. SLOTS is read with the bus stopped before and after the
  traffic and must have grown by four for every word sent.
  ``FIGURE slots_per_cycle`` is the lower of the two subchannels' slots per
  word. The run then queries the banks, all 16 ranks and the written MR
  words and closes the prediction bookkeeping. It is the activity run for
  power.

phases
  The same traffic for 6,000 cycles with ca_clk_a at 0.9 and ca_clk_b at 0.0
  of a period and 0.3 ns of wander, while eng_rsp_ready and eng_pred_ready
  stall at random. No word may be lost and FIFO_ERR must stay unchanged.

latency
  Uncontended bank, rank, MR and register queries on a quiet bus, every
  register address, writes to read-write, read-only and unused addresses,
  the three invalid opcodes, and a clear of the counters, after which TIME and
  the state stand. Queries are then issued during PREab bursts to four ranks
  with 32 open banks each and during PREpb bursts with histogram reads.
  ``FIGURE query_latency`` is the longest of these answers in half_clk cycles,
  from the accepting edge to the edge that launched eng_rsp_valid, and must
  not exceed 5.

reset_core
  rst_n is pulled low alone in mid-traffic at a random point of a cycle,
  twice. The first time a response and a prediction are waiting
  (eng_rsp_ready and eng_pred_ready held low), and the second time a
  prediction is waiting with eng_req_ready high. The bench checks that these
  outputs were high just before rst_n fell, that they are low 10 ps after
  the design's rst_n falls, and that they stay low at every core edge of the
  reset. A STATUS read waits from the reset on and must be accepted at the
  first opportunity with the sweep done. ACTs on both subchannels in words 0,
  1, 2, 3, 6, 40, 120 and 200 after the release, all inside the sweep, must
  leave their banks reading 0 afterwards. Every rank must then read unknown.
  On one unknown rank of each subchannel, with PRED_MIN at 0, a bank is
  opened and closed four times with gaps of 40 words, which would give
  predictions of 32 cycles on a known rank. No prediction may come. PREab to
  the even lranks and REFab to the odd ones must then make every tracked rank
  known, and the registers must be back at their reset values.

reset_ca
  ca_a_rst_n and then ca_b_rst_n alone in mid-traffic. ACTs in each of the six
  words before the reset and one in the first word after the release are
  probes, each read back on its own bank. An ACT sent during the reset must be
  lost. The other subchannel and the engine channels are used during the
  reset. STATUS is read while the reset is held and must show that
  subchannel out of sync and the other in sync. Afterwards the ranks of the
  subchannel must read unknown, and its bank state must be kept. The closing check of reset_core is repeated on
  lrank 1 of the reset subchannel, which keeps its histograms through the
  reset. The ranks are then made known by PREab and REFab as in reset_core,
  and the REFab closes the banks that were kept open.

  Each subchannel is then reset four more times, with the reset asserted and
  released 0.1, 0.4, 0.7 and 1.0 ns after a CA edge, so that the release
  falls at four points of the core cycle. Valid words run on through the
  reset, and every one of 18 words around the release carries an ACT to its
  own bank. STATUS must show the subchannel out of sync during the reset and
  in sync after it, and FIFO_ERR must not move. No ACT captured while the
  design's copy of the reset is low may be taken. After the first word taken
  every later word must be taken, at the time of its own word, so that no
  word is replayed or dropped once the FIFO runs. The run prints the number
  of the first word taken, counted from the release.

  Each subchannel then gets three pulses driven onto its reset pin 0.05 ns
  after a CA edge, 0.1, 0.2 and 0.5 ns long, among 18 words with one ACT each.
  At the phases of the run a core edge lies between the release and the next
  CA edge for every pulse but the 0.5 ns one on B, so the core side of the
  FIFO starts to leave reset before its CA side has seen a clock edge. An ACT
  captured before the pulse may be lost, and if it is taken it must carry the
  time of its own word. The other checks are those of the four-phase resets
  above.

  Each subchannel is then reset while core_clk is stopped. The core clock
  and the other CA clock stop low for 25 ns, at a core edge that is not a
  half_clk edge, and a 10 ns pulse is driven onto the reset pin while the
  subchannel's own CA clock runs on. ACTs are sent in the words before the
  pulse, in it, and around the restart of core_clk. The FIFO reader's
  reset_sync releases at the second core edge after the restart, because it
  releases after two flops, and the reader's flops take the release one edge
  later from its registered copy. Both FIFO pointers stay at 0 until both
  sides have seen the release (Typhoon-CST design plan, sections 1 and 5.6).
  No ACT captured before the second edge may be taken. Both subchannels must
  be in sync afterwards with both FIFO_ERR counts unchanged, and the words
  from the first one taken on must count at the times of their own words.
  Case M1 follows on both subchannels.

  The run ends with a reset of each subchannel while its CA clock is stopped
  and core_clk runs. The CA clock stops low after the edge that captures the
  seventh of 18 ACT words, a 20 ns pulse is driven onto the reset pin 0.2 ns
  after that edge, and the clock resumes about 60 ns after the release. Eight
  core cycles after the release STATUS must show the subchannel out of sync
  and its FIFO_ERR must be unchanged, because the CA side of the FIFO has not
  left reset (port specification, section 8.3). Once the clock runs again the
  checks of the pulses above apply. This part failed on the frozen RTL and
  passes since the change given in section 6.4. It comes last because a subchannel that loses sync there stays out of
  sync until its next reset.

drift
  A period error of 12 ps a cycle on one CA clock until STATUS shows the
  subchannel out of sync. FIFO_ERR of that subchannel must be non-zero and the
  other one's zero. With the drift removed, the subchannel must stay out of
  sync, SLOTS must stand still, commands must have no effect and its ranks
  must be unknown, until a subchannel reset brings it back. Done for A
  (writer slow) and for B (writer fast).

starts
  Seven patterns of three and four command starts in one word, each at all
  four slot alignments, so that two-slot commands cross the word boundary.
  Injected errors follow: both chip selects low, reserved encodings with a
  chip select low in their second half, MRR and other one-slot commands, an
  ACT refused in the next and in the same word, a fifth ACT inside TFAW, an
  ACT to an open bank, column commands to closed banks, REF and RFM with open
  banks, and a two-slot command whose second half arrives with valid low.
  Each untracked lrank then gets ACT, WR, RD with auto-precharge, two more
  ACTs, REFab, RFMsb, PREpb, PREab, REFsb and RFMab on both subchannels, after
  which the tracked rank with the same low two lrank bits must be unchanged.
  The run ends with dense legal traffic of mostly one-slot commands.

predict
  Rank predictions against RANK_PRED_LEN and PRED_MIN, pred_enable off, bank
  predictions from known gaps, and a stalled stream of 24 and 14 rank events,
  of which at least 8 and at most 12 per subchannel must arrive, in order,
  with PRED_DROP counting the rest. A bank that stays open for 100 or 2,000
  cycles at random and reopens 20 cycles after each precharge must never
  predict more than 32 cycles, and a second one that reopens after 48 cycles
  must predict, and no more than 32. Traffic with a stalling engine follows.

wrap
  One script of 65,900 words on A: a bank reopened 65,836 words after its
  close (more than 2^16) and one after 65,236 (just under), a rank whose next
  ACT comes 65,537 words after its last, and a fifth ACT 65,540 words after the
  fourth-latest, none of which may be refused or counted. Queries along the
  way follow the ages. B runs 132,000 REFsb and RFMsb to one rank, so that
  both counts wrap. TIME must pass 2^16.

refresh
  RAA built up on every bank of a rank, to 40 on one and to saturation on
  another, then REFsb to each BA in turn, RFMsb, RFMab and REFab, with the rank
  read back after each. An idle bank with RAA 100 and RAA_DEC 2 is then taken
  through 70 refreshes of its BA, with reads at 15, 16, 31, 32, 47, 48, 63, 64
  and 65. A second idle bank with RAA 100 and RAA_DEC 1 is taken through 300
  REFab of its rank. Its RAA must read 99 after one, 0 after 48, 63, 64, 65,
  128, 255, 256, 257 and 300, and 1 after the next ACT. Protocol errors are
  driven to saturation on another rank.

  Because the epoch and activate ages are kept per bank, the run then takes
  every bank of the tracked ranks on both subchannels to RAA 50 with RAA_DEC
  at 1 and predictions off, one ACT a word. One bank per subchannel is
  reopened in each of 140 words that also carry a REFsb to its BA, so that it
  keeps its count while the epoch of its BA passes 140. All tracked ranks
  then get 17, 33, 48 and 64 REFab, with every bank read after each step.
  Once TIME has passed 16,500 every bank is opened once more and read, and
  its act_age must be 0 again. The same is done once TIME has passed 32,900.
  In the first sweep the ACT of bank b of lrank r ends in slot (b + r) mod 4,
  and in the second in slot (b + r + 2) mod 4, so that each bank is cleared
  from two lanes and every lane clears banks of every rank. Case M6 opens
  the run.

mrw
  MRW bursts to one MR address from both chip selects, to several addresses,
  and twice to one address in one word, with MR queries in between; MRW_DROP
  and COL_DROP must stay 0. A bank query in each of the cycles after an ACT
  (also with a second ACT to another rank in that word) must return the old
  or the new state, never the new open bit with the old row. An overflow of
  32 MRWs in 16 words must leave every word at its old or new value, with
  MRW_DROP equal to the number left old. The new value has the byte of every
  tracked rank on the chip select written and the others 0. Cases M2 to M5
  run on both subchannels before the overflow. After them, on each
  subchannel and at each delay of 0 to 7 core cycles, an MRW to MR 40 from
  cs 0 is followed in the next two words by one from cs 1 each, with an MR
  query of that word issued at the delay, and the word is read back at the
  end. This tries to make a query read meet a queue entry of the word beside
  the active one (mutant 3, section 6.3).

scan
  With the functional clocks stopped low and scan_mode high, 12 valid words
  carrying four ACTs are sent on each subchannel on scan_clk, and register
  reads in scan mode must show both subchannels in sync, TIME grown by one
  for each scan_clk edge and SLOTS by four for each word, while back in
  functional mode every ACT must read back at the time of its own word.

2.3 Second-review cases
-----------------------

Each second-review case has the directed test given below.

==== ======================================= =================================== ==========
Case Subject                                 Test                                Run
==== ======================================= =================================== ==========
1    Idle gaps measured from the precharge,  Bank A/1/5/2 opened for 100 or      predict
     not from the activate                   2,000 words at random, eight times,
                                             reopened 20 words after each PREpb.
                                             No prediction for it may exceed 32
2    half_clk_phase marks the core edges     Phase low at every edge in reset,   every run,
     that are half_clk edges, at the reset   alternating from its first 1,       reset_core
     release and afterwards                  engine outputs changing only at
                                             marked edges, and every transfer
                                             checked against the model
3    rst_n alone in mid-traffic with         Outputs high before, low 10 ps      reset_core
     eng_req_ready, eng_rsp_valid and        after the design's rst_n falls and
     eng_pred_valid high                     at every edge in reset
4    Ranks unknown after a core or CA        Sweep ACTs read back as 0, ranks    reset_core,
     reset, sweep ACTs leave no entry, no    unknown until PREab or REFab,       reset_ca
     prediction for unknown ranks            closings on an unknown rank with a
                                             non-empty histogram make no
                                             prediction
5    RAA of an idle bank across the wrap     300 REFab with reads at 64 and      refresh
     of a 6-bit and an 8-bit epoch           256 to 300, then 1 after the ACT
     snapshot
==== ======================================= =================================== ==========

2.4 Protocol-model cases
------------------------

Each counterexample of the protocol models (Typhoon-CST protocol models,
section 5) has the directed test below. lrank 0 and a partner lrank are used.
The partner is 4 when LOGICAL_RANKS is above 4, so that the two share a
bank-table macro, and 2 at 4 ranks. At the default of 4 no two tracked ranks
share a macro, so the holding register that the pipeline model exercises in
M2 to M4 is not reached by these tests. The same commands then go to two
macros in one word, and the checks are kept. Queries stepped over a delay are
issued 0 to 7 core cycles after the word that carries the commands is
captured, which covers four half_clk edges.

==== ============================================ ============================================ ==========
Case Test                                         Expected at the ports                        Run
==== ============================================ ============================================ ==========
M1   lrank 0 known, ACT to BG 0 BA 1, subchannel  Rank query known 1 with 0 open banks,        reset_ca
     reset, PREab to lrank 0 while in reset,      bank query of BG 0 BA 1 closed
     release, REFab to lrank 0
M2   ACTs to the partner and to lrank 0 in one    Either the old state or the new row with     mrw
     word, same BG and BA, and a bank query of    RAA up by one, never a mix. The model
     the partner's bank at each delay             checks the rest of the answer
M3   The same pair, then the partner's bank again Corrected RAA up by two. The second ACT      mrw
     two words later                              counts one error and adds no histogram
                                                  sample, because close_valid is 0
M4   ACT to lrank 0, a query of it, then an ACT   col_time of the lrank 0 bank equal to the    mrw
     to the partner and WR to the lrank 0 bank    time of the WR, after every delay
     in one word, with a query at each delay
M5   MRWs to MR 0 and MR 1 on cs 0 in one word,   MR 0 byte of every cs 0 rank equal to the    mrw
     and an MR query of MR 0 at each delay        new value
M6   ACT to BG 0 BA 0 of lrank 0, PREpb, REFsb    Corrected RAA one above its value before     refresh
     to BA 1                                      the ACT
==== ============================================ ============================================ ==========

The pipeline model counts two histogram samples in M3, one for each ACT. The
port specification adds a sample only for an ACT that finds close_valid set,
so the testbench expects one. The checks of M1 to M6 and the check that no
word is lost after the first one taken in the reset scan were each made to
fail once, by a copy of the testbench with the expected value changed, and
the copy was discarded. The checks that no word is taken during the reset and
that some word is taken after it were not tried on a bad input.

3. Build
========

The testbench is built and run from the project root as below. The kit cell
models are read from the flow's platform directory at build time.

.. code-block:: sh

   C=$FLOW_HOME/platforms/asap7/verilog/stdcell
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-ZERODLY -j 8 --top-module typhoon_cst_tb \
     rtl/typhoon_pkg.sv $(ls rtl/*.sv | grep -v typhoon_pkg) macros/*.sv \
     -v $C/asap7sc7p5t_AO_RVT_TT_201020.v -v $C/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
     -v $C/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $C/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
     -v $C/asap7sc7p5t_OA_RVT_TT_201020.v \
     tb/typhoon_ref_pkg.sv tb/typhoon_cst_if.sv tb/typhoon_cst_tb.sv \
     --Mdir build/tb/obj -o sim
   build/tb/obj/sim +test=workload +phase_a=0.1 +phase_b=0.5 +wander_ns=0.15 +period_ns=1.176

The macro clock check is built by adding tb/typhoon_macro_check.sv after the
testbench files, and each run is then made as above. The check prints the
time and place of the first macro clock edge that it judges, ``BENCH FAIL``
for each of the first ten edges without access, and at the end of a failing
run the number of such edges. A run in which it saw no edge fails.

The check is run with ``make macro-check`` (scripts/macro_check.mk), and
in CI with ``make lp-macro-check`` on the 3.0 copy under build/lp/src,
because the source of releases 1.0 to 2.1 fails the current locked
testbench (section 10). In the workspace at commit 52f66bb all twelve runs
passed on the 3.0 copy, and the self-test's mutant failed. The
target builds the bench with the check in the simulator and makes every run
of design.json with its plusargs, since each run reaches the macros in its
own pattern and the twelve take about a minute together. A run passes when
the simulator exits 0 and its log holds the check's first edge, BENCH PASS
and no BENCH FAIL line, and the target fails unless every run passes. The
simulator takes a time unit of 1ns/1ps and starts every variable at 0, as the
Verilator build above does (Typhoon-CST tool settings, section 7). In run
``macro/rtl``, on the RTL of release 1.0, all twelve runs passed with the
first judged edge at 1.2 ns.

``MACRO_CHECK_RTL`` points the target at a copy of the RTL. In run
``macro/mutant`` the copy had the test enable of the write clock gate in
sram_2p_64x64 held at 1 (tests/cases/macro_gate_test_enable.patch). This is a
wider form of mutant 10 (section 6.3), which reaches all sixteen bank-table
and histogram write clocks. All twelve runs failed, and each still printed
BENCH PASS. The workload run printed these lines, among others::

   BENCH FAIL 90.6 ns: macro clock edge without access in typhoon_cst_tb.dut.u_bank_tracker_a.g_macro[0].u_bank_table.u_macro.u_write_clock_check
   BENCH PASS
   BENCH FAIL macro clock check: 425336 of 505846 edges without access

and the target with ``macro-check: 0 of 12 runs passed, 12 failed``.
``make macro-check-selftest`` makes the same copy in the build folder and
requires the latency run to fail on edges without access.

Each run stops with BENCH FAIL at its watchdog (90 us of simulated time for
workload, 160 us for wrap, 120 us for refresh, 60 us for the others), and at once when a request
has waited 4,000 core cycles for its response, since the engine channel can
then take no further request.

The bench reads LOGICAL_RANKS from the design's answers, so the same build
command serves every value. ``-GLOGICAL_RANKS`` on the command line does not
reach the parameter, because it applies only to the top level, which is the
testbench. Another value is therefore simulated by building with a copy of
rtl/typhoon_cst.sv whose default is changed, placed in the build area in
place of the original.

4. Readings of the specification
================================

Where the port specification leaves a choice, the testbench takes the reading
below and accepts every outcome that it allows.

======================================= ======================================
Point                                   Reading in the testbench
======================================= ======================================
Order of the two subchannels, and of    Free. Predictions are matched per
their predictions                       subchannel only
Prediction of the PREab or REFab that   Optional: the prediction may or may
makes a rank known                      not be sent
Histogram read for a bank event         Before or after the bank's next ACT
ACT that is both to an open bank and    One protocol error. The runs avoid
a fifth ACT inside TFAW                 this case
Effect of CTRL.clear                    The counters at 0x08 to 0x13. TIME
                                        and the rank counts stay
Words between the release of a          The first four words after the
subchannel reset and the FIFO restart   release may be lost (ports and
                                        register map, section 8.2). A command
                                        in them counts once or not at all
Words captured just before a            May be lost, never replayed
subchannel reset
Ages                                    An age is the number of multiples of
                                        2^14 (act_age) or 2^10 (close_age)
                                        that TIME has passed since the stamp,
                                        at most 3
Offset from word index to TIME          Learned again after every restart of
                                        a subchannel and reported when it
                                        moves
FIFO_ERR after a slip                   Non-zero. The count of further
                                        slips while out of sync is not checked
Moment at which PRED_MIN, RANK_PRED_LEN Open. The runs change these registers
and pred_enable apply to an event       only with no command or event in
                                        flight
Precharge or column command less than   Undefined col_time and prediction. The
four cycles after its ACT               generator never does it. The model
                                        keeps exact expectations for the
                                        directed scripts that do, and they
                                        have held
Number of words lost after the release  At most the first four (ports and
of a subchannel reset                   register map, section 8.2). The runs
                                        print the first word taken and do not
                                        check that bound. The words from the
                                        first one taken on must all be taken.
                                        The design takes the fifth word after
                                        the release at each of four phases
                                        and after each reset pulse (reset_ca)
STATUS while a subchannel is in reset   The subchannel reads out of sync
FIFO_ERR over a subchannel reset        Unchanged, since a reset is neither an
                                        overflow nor an underflow
Subchannel reset with its CA clock      The reset acts without CA edges. The
stopped                                 FIFO stays out of sync until the
                                        clock runs again and then restarts,
                                        with FIFO_ERR unchanged
Words captured before the FIFO reader   Never taken. The reader's reset_sync
leaves reset                            releases at the second core edge after
                                        the later of the release and the
                                        restart of core_clk, and the reader's
                                        flops one edge later
======================================= ======================================

5. Limits
=========

The points below are not checked by the runs.

- Scan shift. scan_en and scan_in are held at 0, and scan_out is not
  looked at. scan_mode is high only in the scan run, which checks capture
  with every clock root on scan_clk, in zero-delay simulation.
- Bank, rank and MR queries in scan mode. half_clk then runs at the core
  rate and not at half of it (port specification, section 6), so the scan
  run makes only register reads there and queries the banks after its
  return to functional mode.
- A change of scan_mode while a functional clock runs. The scan run stops
  every functional clock low first.
- The sign-off runs simulate LOGICAL_RANKS at the design's default (4)
  only, because the bench may not override parameters. The value 8 was
  simulated by hand as described in section 3, and 5 to 7 were not
  simulated.
- Untracked ranks exist only when LOGICAL_RANKS is below 8. At 8 the checks
  of commands to untracked ranks and of the error response for them are not
  reached.
- half_clk is not a port, so the bench cannot compare half_clk_phase with
  it directly. A phase output that marks the wrong edges is seen only
  through engine outputs that change between marked edges and through
  transfers that disagree with the model. A phase that starts late after
  the reset release, but before the sweep ends, and then runs correctly is
  not detected, because no engine output moves before the sweep ends.
- The outputs are checked low 10 ps after the design's rst_n falls. The
  simulation has no delays, so this shows an asynchronous clear, not its
  timing.
- The count of a register write that meets a count in the same cycle.
- The exact service rate of the column-time queue and of the prediction
  output, which the specification leaves free. Only the bounds and the
  bookkeeping stated there are checked. The MRW queue is checked at its
  stated rate from release 3.0 on: 120 MRWs to different words, one every
  two core cycles, with none dropped (run repair_mrw, section 10.1).
- A two-slot command whose second half is cut by a subchannel reset.
- Two ACTs of one cycle on one bank-table macro at LOGICAL_RANKS of 4, which
  no tracked ranks can make (section 2.4).
- The restart latency of a subchannel. The ports and register map allow
  the first four words after the release to be lost (section 8.2). The word
  at which decoding starts again is printed and not checked against that
  bound.
- The gating of the macro clocks by access in the sign-off runs. The check
  is bound to the macro models, and the sign-off design rule fails a bench
  that holds a bind (run ``tb5/bench1``), so it runs in ``make macro-check``
  and in CI, and is not part of the sign-off bench, gate-level or mutant
  checks.

6. Results
==========

6.1 Runs
--------

The runs below were made by the sign-off bench check, first in run
``tb3/bench2``, again in run ``tb4/bench`` with the scan run added, and in
run ``tb5/bench`` with the reset pulses, the core_clk pause, the stopped CA
clock and the MRW triples added, all with ``+period_ns=1.176``. Run
``tb4/bench`` passed 18 of 18 items at the
default of 4, scan_clk at its stated 10 ns among them. The times are the
wall times of each check. They add up to 9.6 s for the eleven runs of
``tb3/bench2`` and to 40.0 s for the twelve runs of ``tb4/bench``, whose
sign-off figure rtl_simulation_s (the simulator's CPU time) is 37.7 s. A
layout job ran on the same machine during ``tb4/bench``, and each run took
about three to five times as long as in ``tb3/bench2``. The wall times of
``tb5/bench`` add up to 26.6 s, and its rtl_simulation_s is 26.0 s, inside
the 40 s of the bench. The column at 8
comes from runs by hand with the build of section 3, made before the reset
scan, the second act_age sweep, the protocol-model cases and the scan run
were added, and not repeated since.

The times of each run are given below.

========================= ============== ============== ============== ============== ==============
Run                       LOGICAL_RANKS  Time at 4 (s)  Time at 4 (s)  Time at 4 (s)  Time at 8 (s)
                          found          tb3/bench2     tb4/bench      tb5/bench
========================= ============== ============== ============== ============== ==============
workload                  4 and 8        1.33           5.34           4.94           2.23
phases                    4 and 8        0.53           2.40           0.99           0.88
latency                   4 and 8        0.50           1.37           1.19           0.64
reset_core                4 and 8        0.55           2.41           1.84           1.04
reset_ca                  4 and 8        0.76           3.83           2.83 (fails)   1.26
drift                     4 and 8        0.43           1.54           1.21           0.85
starts                    4 and 8        0.70           2.08           1.50           0.89
predict                   4 and 8        0.81           2.97           1.67           1.60
wrap                      4 and 8        2.42           9.85           5.49           4.37
refresh                   4 and 8        1.25           5.41           3.51           2.87
mrw                       4 and 8        0.34           1.80           0.83           0.25
scan                      4              not run        1.03           0.59           not run
========================= ============== ============== ============== ============== ==============

In ``tb4/bench`` every run printed BENCH PASS. Run ``tb5/bench`` passed 17
of 18 items. Its reset_ca run fails on the reset with the CA clock stopped
(section 6.4), and every other run printed BENCH PASS. In reset_ca the
first word taken after a subchannel reset was the fifth after the release,
at all four release points, after every reset pulse and on both
subchannels, and the third after the reader left reset in the core_clk
pause.

The macro clock check was run by hand with the build of section 3. On the RTL
it judged edges in all twelve runs and found none without access, and on the
build with mutant 10 (section 6.3) it failed the latency and scan runs, the
two tried. It was also run by hand on the final netlist of run ``final-2``
with the present testbench, from one random start for all twelve runs and from
another and from all ones for reset_ca. It found no edge without access there,
and the runs gave the same results as on the RTL, reset_ca failing only on the
stopped CA clock. The run ``tb5/bench1``, made with the check among the bench
files, failed the sign-off design rule on its three bind statements.

Each check of the reset pulses and of the core_clk pause was made to fail
once by a copy of the testbench with its condition inverted, built outside
the repository. The exception is the time check
of a word from before the pulse in the core_clk pause, which no taken word
reached, because the reader is stopped with the core clock and such words
are lost in the reset. The check that no word captured before the reader
leaves reset is taken failed on mutant 12, and the macro clock check on
mutant 10.

The sign-off gate-level check (run ``tb4/gates``) passed 24 of 24 items. The
scan run passed there on the synthesized and on the final netlist, from three
random starts and from all ones. Run ``tb5/gates`` made the same check on the
netlists of run ``final-2`` with the bench of ``tb5/mut3``, which is that of
``tb5/bench`` without the stopped CA clock, and passed 24 of 24 items. The
sign-off gate-level check has not been run with the stopped CA clock in.

6.2 Coverage
------------

The sign-off coverage check (run ``tb3/cov1``) gives the figures below. No
exclusion is used.

========== ================= ========= =======
Measure    Covered           Result    Bar
========== ================= ========= =======
Lines      1402 of 1417      98.9%     90%
Branches   447 of 457        97.8%     90%
========== ================= ========= =======

The ten branches not reached are listed in coverage/uncovered.txt of that
run: seven in the bank tracker, one in the idle-window predictor and two in
the mode-register image. The figures did not change with the tests added
since run ``signoff_cov3``. Run ``tb4/cov``, with the scan run added, gives
the same figures and leaves the same lines and branches uncovered.

6.3 Mutants
-----------

The sign-off mutant check gives the figures below. Run ``tb3/mut`` was made
before the directed tests of the previous revision, ``tb3/mut2`` after them,
and ``tb4/mut`` after the scan run was added. Run ``tb3/mut2`` was built
before the wording of one M5 failure message was changed, which alters no
check. The draw is the same in every run.

Run ``tb5/mut``, on the bench as it stands, judged no mutant. The check
requires every run to pass with no mutant on, and reset_ca fails on the
stopped CA clock (section 6.4). The sign-off command reported this as an
error under the pending row of the mutant check. The two runs after it were
therefore made on copies of the project outside the repository, in which
reset_ca leaves out the stopped CA clock. They were made before one guard
of the core_clk pause, which checks the bench's own timing and not the
design, was made exact, and are otherwise unchanged. In
``tb5/mut2`` the bench files also held the macro clock check, in an earlier
form that began to judge at the release of rst_n. Run ``tb5/mut3`` has the
bench files of design.json.

========================= ========= ========= ========= ========== ========== ========== ========== =======
Draw                      tb3/mut   tb3/mut2  tb4/mut   tb5/mut    tb5/mut2   tb5/mut3   fix/mut    Bar
========================= ========= ========= ========= ========== ========== ========== ========== =======
All modules               23 of 30  24 of 30  25 of 30  not judged 28 of 30   27 of 30   26 of 30   26
Control logic             18 of 20  18 of 20  18 of 20  not judged 18 of 20   18 of 20   18 of 20   14
========================= ========= ========= ========= ========== ========== ========== ========== =======

The bench of design.json reached the bar of 26 in ``tb5/mut3`` once the
stopped CA clock was left out, and with the macro clock check it caught 28.
Both runs passed the two bars and failed the mutant check only on its
pending row, under which nothing failed any longer. Run ``fix/mut`` was made
on the repository after the RTL change of section 6.4, with the whole
bench of design.json, the stopped CA clock included. The draw kept its
numbers. It caught 26 of 30, which meets the bar, with 2, 3, 5 and 10
surviving, and 18 of 20 of the control draw. Mutant 12 falls to the reset
in a core_clk pause. Mutant 2 was caught by the reset pulses on the frozen
RTL and survives the changed RTL, as the table below explains.
Mutants 3 and 5 cannot be seen at the ports, for the reasons below, and
survive the tests that tried them. The scan run of the present testbench
was also made by hand on each of the five survivors of ``tb4/mut``, with
the mutated design of the mutant check of run ``final-2``, and passed on
every one, so the scan run does not reach them.

The survivors of ``tb4/mut`` and the mutants caught since the first run are
listed below with the tests that tried them.

====== ===================================== ==============================================
Number Change                                Test and outcome
====== ===================================== ==============================================
2      Reset of the write-pointer            Caught (reset_ca) in ``tb5/mut2`` and
       synchronizer of the B capture FIFO    ``tb5/mut3``, by the 0.1 ns reset pulse on B.
       stuck inactive                        On the frozen RTL the writer cleared its Gray
                                             pointer only at its first CA edge in reset.
                                             When a core edge came between the release
                                             and that CA edge, the uncleared synchronizer
                                             still held the old pointer as the reader left
                                             reset. Survives in ``fix/mut``: the pointer
                                             is now 0 from the moment the reset falls, and
                                             the synchronizer, clocked on through the
                                             reset, holds 0 two core edges later, which
                                             is when the reader leaves reset at the
                                             earliest, also after a core_clk pause. No
                                             port can then tell it from the design
3      Present bit of cs 0 in queue entry 2  Survives (``tb5/mut2``, ``tb5/mut3``). The bit
       of the A MRW queue taken as set when  matters only when an MR query finds its
       a query merges pending MRWs           address in the active entry and in entry 2,
                                             with cs 0 written in the first and not in
                                             the second. Queued MRWs to one word merge,
                                             so two queue entries never share an
                                             address, and a new MRW to the active
                                             entry's word gets an entry of its own only in
                                             the cycle in which a query read holds back
                                             the active entry's write. That write is made
                                             in the next cycle, and no query is read
                                             there, because queries are taken at half_clk
                                             edges, two core cycles apart. Tried by the
                                             MRW triples of the mrw run, with a query at
                                             each delay of 0 to 7 core cycles on both
                                             subchannels, and by the scan run
5      WRP compare of decoder A with CA2     Survives (``tb5/mut2``, ``tb5/mut3``). The
       taken as 0                            compare then also matches RD, which it
                                             decodes as WR. The port specification gives
                                             RD, WR and WRP one effect (section 3.3
                                             there), and the decoded kind is used only to
                                             mark column commands and their
                                             auto-precharge, which treat RD and WR alike,
                                             so no port can tell them apart. The RD
                                             commands of the runs, with and without
                                             auto-precharge, and the scan run did not
                                             show it
10     Test enable of one bank-table write   Caught by the macro clock check in
       clock gate stuck high                 ``tb5/mut2`` and by hand. The write clock of
                                             that macro then pulses in every core cycle.
                                             Survives without the check (``tb5/mut3``,
                                             ``fix/mut``), because the macro writes only
                                             with its write enable and nothing changes
                                             at the ports
12     Second stage of the reader-release    Caught (reset_ca) in ``tb5/mut2``,
       synchronizer of FIFO A fed with the   ``tb5/mut3`` and ``fix/mut``, by the reset in a core_clk
       inverted first stage                  pause. The writer then starts from its own
                                             release alone, while core_clk is stopped and
                                             the reader is held, and the first ACT taken
                                             after the restart was captured before the
                                             reader left reset. With core_clk running the
                                             reader always leaves reset first, and the
                                             first word taken only moves from the fifth
                                             to the fourth after the release, which the
                                             resets at four phases, the reset pulses and
                                             the scan run accept
13     Scan input of the ca_clk_b root       Caught (scan) in ``tb4/mut``. ca_clk_b then
       multiplexer stuck high                stands high in scan mode, so the B FIFO
                                             underflows, STATUS shows B out of sync,
                                             SLOTS_B stands still and the ACTs sent on B
                                             are not taken
18     ACT of lane 0 to bank 0/0 of lrank 2  Caught (refresh). The second act_age sweep
       on B no longer clears act_age         ends that ACT in slot 0
104    tFAW history age (control)            None. Not visible at the ports after a
                                             reset (section 8.5)
109    close_age tick of tracker B (control) None
====== ===================================== ==============================================

The mutants 15, 17 and 28 (epoch ages of single banks) and 108 (control,
epoch-age tick) survived the first attempt (run ``signoff_mut``) and are
caught since the every-bank epoch part of the refresh run was added.

The scan run was also tried on copies of rtl/clock_reset.sv in which the
scan input of one root multiplexer (ca_clk_b, ca_clk_a, core_clk or
half_clk) is tied high, each built with the testbench outside the
repository. The scan run failed on each copy, as listed below.

=========== ====================================================================
Multiplexer First failures of the scan run
=========== ====================================================================
ca_clk_b    STATUS 0005 and SLOTS_B unchanged in scan mode, FIFO_ERR_B 1 and the
            ACTs on B not taken afterwards
ca_clk_a    STATUS 0006 and SLOTS_A unchanged in scan mode, FIFO_ERR_A 1 and the
            ACTs on A not taken afterwards
core_clk    TIME and both SLOTS unchanged in scan mode, half_clk_phase out of
            step and both FIFOs in error afterwards
half_clk    No response to any register read in scan mode
=========== ====================================================================

The checks of the scan run that these copies do not reach (the time of each
ACT, the latency and the upper bits of a register read in scan mode, a
response without a request, and the two checks of the mode change) were each
made to fail once by a copy of the testbench with the check or its input
changed, and the copies were discarded.

6.4 Misses
----------

The check below failed on the frozen RTL. It was seen in ``tb5/bench`` on
the RTL, and by hand on the final netlist of run ``final-2`` from a random
start and from all ones, with the same messages.

========= ================================== ===================================================
Run       Check                              First failures
========= ================================== ===================================================
reset_ca  Reset of a subchannel with its CA  ``FIFO_ERR of subchannel 0 went from 0 to 1 with its
          clock stopped and core_clk         CA clock stopped``, then after the clock resumes
          running. The FIFO must stay out    ``STATUS 0006 after the reset pulse on subchannel
          of sync with FIFO_ERR unchanged    0``, the calibration ACT not seen and ``no word
          and restart once the clock runs    taken after the reset pulse on subchannel 0``. The
                                             same on B, with STATUS 0004
========= ================================== ===================================================

The write pointer and its Gray copy were cleared by a synchronous reset on
the CA clock, so with no CA edge in the reset they kept their last values.
The reader's pointer synchronizer left reset two core edges after the
release and took the stale Gray pointer, the reader started one entry
behind it, and its first occupancy check flagged an underflow. The
subchannel then stayed out of sync after its CA clock resumed, until its
next reset. The failure needed a non-zero write pointer at the stop, which
holds at seven of its eight values.

The RTL was changed for this test (RTL change log, commit ca23c4b): both
registers now take the CA side's asynchronous synchronizer reset. Run
``fix/bench`` on that commit passed 18 of 18 bench items, reset_ca
included, and no miss is left in the bench.

7. Release 1.1
==============

Release 1.1 adds the ERR_RANKS register (Typhoon-CST ports and register map,
section 9.1) by a functional ECO on the release 1.0 layout. The testbench and
the model of release 1.0 stay as they are in tb/, and their change is the
patch eco/tb.patch, which make applies with the RTL patch to a copy under
build/eco1/src. The sign-off of release 1.1 runs the patched bench.

7.1 Reference model
-------------------

From release 1.1 the model also keeps the ERR_RANKS flag of every logical
rank (port specification, section 9.1). A command that raises a rank's
error count marks the rank, and the flag is set in the next cycle when the
rank is known after all commands of the command's cycle. A PREab or REFab
that makes its rank known and counts an error therefore sets the flag. The
mark is made at saturation too. rst_n clears every flag, and a subchannel
reset and CTRL.clear leave them. A write of 1s is taken at its acceptance.
The model knows its clear cycle only within the bounds of K, widened by
two cycles, so a flag raised inside that span before its end is held as
unsure. An unsure bit is not compared until the test reads it in a quiet
bus and gives the model the value. Reads and writes of 0x07 are compared
like bank and rank queries, with the window of section 4.4 of the port
specification. The window of an ERR_RANKS answer starts no earlier than
the earliest clear cycle of the last write. Before TIME is learned (at
bring-up and after rst_n) the caller checks the answer itself.

ERR_RANKS is read in every rank sweep, at random among the register reads
of the traffic, with the reset values, and with the register map of the
latency run, which now writes 0x1234 to it instead of expecting the error
response.

7.2 Run err_ranks
-----------------

The sign-off takes at most twelve bench runs, so err_ranks runs after
latency in the same simulation (``+test=latency +then=err_ranks``). It first
clears the flags that latency left with a write of ones, which must answer
0. ``+test=err_ranks`` alone runs it straight after bring-up, where the
flags must read 0.

One protocol error on each tracked rank of both subchannels, each
followed by a read. Every bit must appear alone in its place 8s + r.
Each kind of protocol error of section 3.3 of the port specification is
then made alone on a rank whose flag was cleared just before: refused
ACT, fifth ACT inside TFAW, REFab, RFMab, REFsb and RFMsb with an open
bank, ACT to an open bank and RD to a closed bank. Writes of 0 must leave
every bit, writes of 1 must clear only their bits, and the write answer
must be the value after the write. Errors on every untracked lrank must
set nothing, and a write of 1s to the untracked bits must read back 0
and leave the rest. A write of CTRL.clear must leave the flags. A rank
driven to 256 errors reads a count of 255, is cleared, and must be
flagged by its next error.

The same-cycle rule is tried by a sweep on lrank 1 of A and lrank 2 of B.
The flag is set, and a write of 1 to it is then accepted at a planned
half_clk edge while an error on the rank is moved one core cycle a
step. With g the TIME of the count raise minus the core cycle of the
accepting edge, the clear cycle lies at g = -K. The sweep covers g from
-K_high - 3 to -K_low + 3 with every point reached. The flag after each
point must be clear up to one point and set from it on, the write must
answer 0 before that point and 1 at it, and -g at that point must lie in
K_low - 1 to K_high. The run prints each point and the point found. The
two subchannels must find the same g.

ca_a_rst_n and ca_b_rst_n are then each pulled low alone, with flags set
on both subchannels. ERR_RANKS is read during the reset and by a read
accepted at the first half_clk edge after the release, and must be
unchanged. Errors on the ranks of the reset subchannel, now unknown, must
not set their flags, and an error on the other subchannel must. A REFab
counted as an error on a rank with a bank kept open across the reset, and
an RD in the word of the PREab that makes its rank known, must set their
flags. An RD one word before the PREab that makes its rank known must not.
rst_n is then pulled low alone, with a read queued that the engine port
takes at its first opportunity after the sweep. It must read 0, errors on
the unknown ranks after it must leave the flags at 0, and an error after
the ranks are known again must set its flag. Every case prints a line
starting with ``err_ranks case``.

7.3 Readings of the specification
---------------------------------

The readings that the release 1.1 bench takes are given below.

======================================= ======================================
Question                                Reading
======================================= ======================================
Cycle of the count raise against the    The TIME of the command plus one. The
clear of an ERR_RANKS write             clear cycle is found from the sweep as
                                        the first error that stays set, and
                                        must lie within the bounds of K
Known flag that an error raise sees     The one left by every command of the
                                        command's cycle, so an error in the
                                        word of the PREab that makes its rank
                                        known sets the flag, one a word
                                        earlier does not
ERR_RANKS write answer                  The value after the clear cycle at
                                        the earliest
======================================= ======================================

7.4 Limits
----------

- The clear cycle of an ERR_RANKS write. TIME is known to the bench only
  within a window of four or five cycles, so the sweep finds the clear cycle
  from its own outcome. A design that clears one cycle late and honours
  the same-cycle rule would give the same flags. It is caught only through
  the write answer, which must show an error raised in the clear cycle.
- Errors that meet the known change of a subchannel reset. The model clears
  the known flags at the bench's reset time, and the runs keep errors away
  from that point.
- A sweep error in another lrank than 1 of A and 2 of B, and a write that
  clears several bits with errors in its clear cycle.
- The untracked cases of err_ranks at LOGICAL_RANKS 8, where there are no
  untracked ranks. The run prints that they were not reached.

7.5 Results
-----------

In run ``final-5`` the sign-off of release 1.1 ran the patched bench: its
twelve runs passed on the patched RTL and in gate-level simulation of the
1.1 netlist, coverage was 99.2% of lines and 98.0% of branches, and 26 of
30 mutants were caught, the survivors being mutants 2, 3, 5 and 10 of
section 6.3. None of the 30 lies in the logic of the change. The
``bench-eco`` target, which CI runs, gave the same in the workspace.

The runs below were made by hand with the build of section 3, on the RTL
with the release 1.1 change applied. They are not sign-off runs. All
thirteen runs of the bench plusargs printed BENCH PASS at LOGICAL_RANKS 4,
and again at 8 with the default changed in a copy of rtl/typhoon_cst.sv
(section 3). The err_ranks run took about 1 s of wall time and 10 us of
simulated time, inside its 60 us watchdog. On the release 1.0 RTL it
fails from its first read of 0x07, which gets the error response
(``register 00000007 read gives ffffffffffffffff``).

The same-cycle sweep found the clear cycle at g = -11 (K = 11, with TIME
reads giving 10 to 14) on both subchannels. The write answered 1 only at
that point, and the flag was clear before it and set from it on. The same
point was found at five other pairs of CA phases, three with wander, at
periods of 1.0 and 1.5 ns, and at eight other seeds.

The mutants of the release 1.1 logic below were each made in a copy of the
RTL and run with every entry of the bench plusargs. Every one was caught.
The first run of the table was made before the kinds of error were tried
alone in err_ranks, and mutant E10 was then caught only by the rank sweeps
of other runs.

===== ===================================== ======================================
No.   Change                                Caught by
===== ===================================== ======================================
E1    Flag set without the known qualifier  err_ranks (errors on unknown ranks
                                            after ca_a_rst_n)
E2    Clear wins over an error in the same  err_ranks (the write answers 0 at the
      cycle                                 first kept point)
E3    Clear without the half_first          err_ranks (the write answers 1 before
      qualifier                             the first kept point)
E4    Clear bit index 4s + r                err_ranks
E5    Subchannel halves swapped in the read err_ranks and 8 other runs
E6    Untracked bits echo tracked ranks     err_ranks and 10 other runs
E7    Flags cleared by CTRL.clear           err_ranks
E8    Flags cleared while out of sync       err_ranks, reset_ca, drift
E9    No flag at a saturated count          err_ranks
E10   Refused-ACT and tFAW errors ignored   err_ranks (since the kind cases) and
                                            8 other runs
E11   Bank-tracker errors ignored           err_ranks and 6 other runs
E12   Known flag of the other subchannel    err_ranks, reset_ca
E13   Write of 0 clears                     err_ranks
E14   Flags not reset by rst_n              err_ranks, reset_core
E15   0x07 write answered on the release    err_ranks, latency
      1.0 path
===== ===================================== ======================================

8. Release 2.1
==============

Release 2.1 adds CTRL.pred_err_stop (Typhoon-CST ports and register map,
section 9.2) by a metal-only ECO on the release 2.0 layout. As for release
1.1, tb/ and eco/tb.patch stay as they are, and the change of the testbench
and the model is the patch eco/pred_err_stop/tb.patch. make spare-eco-source
applies it after the RTL patches to the copy under build/7200/eco1/src, whose
bench the sign-off of release 2.1 runs.

8.1 Reference model
-------------------

The model keeps pred_err_stop, which rst_n clears. An event is decided in
the step of its command's TIME t, after the flags and the bit have been
brought to the values that they hold in the arrival cycle t + 1. It is not
made when the bit is 1 and a flag of its subchannel is 1, and it is made
when the bit or every flag of the subchannel is 0. Where one of the values
is open, the event is made optional, so that its prediction may or may not
come and PRED_DROP is judged as for other optional events.

A value is open in three cases:

- A CTRL write that changes the bit. The new bit reaches the events of
  commands from TIME A - K + 1 on, A being the core cycle of the accepting
  edge. The model knows that TIME within the bounds of K, widened by two
  cycles, as it knows the clear of an ERR_RANKS write (section 7.1).
- A flag that was set when an ERR_RANKS clear began, until the clear's
  span ends.
- A flag held as unsure under section 7.1, until a read resolves it.

The bench passes every CTRL write that it sees accepted to the model, with
its bounds. A CTRL write before TIME is learned fails.

8.2 Runs err_stop and err_stop_load
-----------------------------------

The sign-off takes at most twelve runs, so both tests follow another run:
``+test=drift +then=err_stop`` and ``+test=mrw +seed=7 +then=err_stop_load``.
A run with a second test has 60 us more on its watchdog.

The random traffic of the generator counts protocol errors now and then.
A two-slot command that starts in slot 3 is learned by the generator's
shadow only when its second half is observed, so the rest of that word can
break a rule against it (an ACT refused in the same cycle, for example). The
model counts these errors like the design, so the runs of release 2.0 are
not affected, but with pred_err_stop set they would flag every subchannel
at random. The generator therefore has a setting, carry_alone, which leaves
a word with a carried half empty otherwise. The parts below that run
traffic with the bit set use it. Protocol errors are made by an RD to BG 6
BA 1, a bank that no test opens.

err_stop starts by closing every bank with a PREab to each lrank, and then
runs the parts below. Every line of the run that gives a result starts
with ``err_stop case``.

- Register. CTRL must read 0001 at the reset check of every run. Writes of
  0005, 0004, 0000, 0006, 0007 and 0003 must answer 0005, 0004, 0000, 0004,
  0005 and 0001, and a read after each of them but 0006 must give the same.
  The write of 0007 shows that CTRL.clear leaves the bit.
- K. The same-cycle sweep of section 7.2 runs on lrank 1 of A. Its K (-g at
  the first kept point) is the one against which the planned cases below
  are judged exactly.
- Flag edge. With the bit set, an RD error on lrank 1 and a PREab share a
  word w, and a PREab follows in each of the words w + 1 to w + 3. Only the
  PREab of w may predict. On B the error is a REFab with an open bank, whose
  own rank event must predict.
- Errors in traffic. Both subchannels carry random traffic. After 400
  cycles an error is sent, and 100 random queries and 400 cycles later its
  flag is cleared by a write, which is followed by 100 more queries and 400
  cycles. With the bit set, the error goes to A alone, to B alone and to
  both. With the bit clear, both get one. The model decides
  every prediction, PRED_DROP is checked after each part, and the model must
  have held back events of exactly the subchannels that were flagged with
  the bit set. Each subchannel must have predicted in each part.
- Planned cases, on A and on B. Words are planned at TIME offsets from the
  half_clk edge A that accepts a write, each with a PREab, and the write is
  placed to be accepted exactly at A. Each event is compared with the rules
  of section 9.2 of the port specification, worked out in the bench with
  the K of the sweep. The cases are: an ERR_RANKS clear with the flag set
  and the bit set (events from A - K - 3 to A - K + 4, made from A - K), a
  CTRL write that sets the bit with a flag set and one that clears it
  (events from A - K - 2 to A - K + 5, changing at A - K + 1), and a CTRL
  write that sets the bit with an error planned at A - K - 1, A - K and
  A - K + 1, with events from the word before the error to three words
  after it. At A - K the error's flag and the new bit first hold in the same
  cycle, so the event of the word after the error must not be made.
- Two writes. An ERR_RANKS clear and a change of the bit cannot take effect
  in one core cycle through the engine port, because one request is handled
  at a time and two acceptances lie an even number of core cycles apart,
  while the clear acts in cycle 2 and the bit in cycle 3. The nearest case,
  in which the second write is accepted at the first opportunity after the
  first, is run both ways on A, with events around both changes. The gap
  between the two acceptances is measured first and must not change.
- Subchannel resets. With the bit set and a flag of the subchannel set,
  ca_a_rst_n and then ca_b_rst_n is pulled low alone while the other
  subchannel carries traffic. CTRL is read during the reset and by a read
  accepted at the first half_clk edge after the release, and must read 0005.
  After the ranks are made known again, PREabs of the reset subchannel must
  not predict and those of the other must, and once the flag is cleared the
  PREabs of the reset subchannel must predict.
- Block reset. With the bit set and flags on both subchannels, rst_n is
  pulled low in traffic on both, with a CTRL read waiting for the first
  opportunity after the sweep. It must read 0001. After the ranks are known
  again, a flag must leave the events of A made, and once the bit is set
  again they must not be made while those of B are.
- Close age. On the histograms that rst_n emptied, every bank of the
  tracked ranks on both subchannels is opened and closed, and reopened
  4,700 cycles after its close. close_age is then 3 and the sample goes to
  bin 7, where the gap alone, taken modulo 4,096, would give bin 5. The next
  close of each bank must predict the length that the model gives, which
  is 2,048 for every bank but the one that the calibration ACT also
  sampled. This part is not about the bit. It answers mutant 109 of the
  sign-off draw (section 8.5).

err_stop_load runs the traffic of the workload run for 8,000 cycles with
the bit set and carry_alone, with the random queries of section 2.2. Every
400 cycles an error goes to A, to B or to both in turn, and 400 cycles later
its flags are cleared. After each random query the bench makes a rank query
and a CTRL read, which must read 0005. SLOTS must grow by four for every
word sent, the slots per cycle must be at least 4, and the rank queries,
CTRL reads and ERR_RANKS writes must be answered within 5 half_clk cycles.
The model decides every prediction, and events of both subchannels must
have been held back. The run ends with the state check of the workload run.

8.3 Readings of the specification
---------------------------------

The readings that the release 2.1 bench takes are given below.

======================================= ======================================
Question                                Reading
======================================= ======================================
TIME of cycle 1 of a write              A - K, with the K that the same-cycle
                                        sweep of ERR_RANKS finds. The clear
                                        then reaches events of commands from
                                        TIME A - K on and the CTRL write
                                        from A - K + 1
Event of the command that raises a      Made, as are the other events of its
flag                                    core cycle
Bits 15 to 3 of CTRL                    Not written by the runs
======================================= ======================================

8.4 Limits
----------

- The timing of the CTRL write and of the ERR_RANKS clear is checked exactly
  only in the planned cases. Elsewhere the model knows it within the bounds
  of K, and events in that span are optional.
- The planned cases and the flag edges use rank events. Bank events meet
  the bit only in traffic, where the model decides them, and their
  predictions depend on the histograms that the traffic builds.
- The subchannel resets are made while the reset subchannel is idle, so no
  command of that subchannel is lost around them. Only the other subchannel
  carries traffic.
- Traffic with the bit set uses carry_alone, so the errors there are the
  bench's own. Traffic whose errors come from carried commands is run with
  the bit clear only.
- The two writes cannot meet in one core cycle (section 8.2), and that case
  is not reached.
- err_stop and err_stop_load run at the seeds, phases and period of the runs
  that they follow only.

8.5 Results
-----------

The runs below were made by the sign-off command with the configuration of
release 2.1, on the copy made by make spare-eco-source with the RTL patch
of release 2.1 applied. Each is one check of a run limited by ``--only``,
not a whole sign-off run. ``so_mut2`` was made before the close-age part
was added, and the other three on the patch as it stands.

========== ============ ====================================================
Run        Check        Result
========== ============ ====================================================
so_bench3  design,      14 of 14 and 18 of 18 items passed, rtl_simulation_s
           bench        19.6 s
so_cov3    coverage     99.2% of lines (1428 of 1440), 98.0% of branches
                        (452 of 461)
so_mut2    mutants      26 of 30 (86.7%) and 18 of 20 (90%) of the control
                        draw caught
so_mut3    mutants      26 of 30 (86.7%) and 19 of 20 (95%) of the control
                        draw caught
so_mut4    lock,        ``make SPEED=7200 spare-eco-bench`` at commit
           design,      a53552d: every check passed; mutants 26 of 30
           bench,       (86.7%) and 19 of 20 (95%) of the control draw
           coverage,    caught, survivors 2, 3, 6, 10 and 104 (776 s, beside
           mutants      another run)
========== ============ ====================================================

In ``so_bench3`` the drift run with err_stop took 2.4 s and the mrw run with
err_stop_load 1.3 s of wall time. The sweep found K = 11 on A, with TIME
reads giving 10 to 14, and every planned case matched the rules. In
err_stop_load the slots per cycle were 4.00, the timed requests were
answered within 2 half_clk cycles, and the model held back 465 events of A
and 460 of B. In the close-age part 127 of 128 banks on each subchannel
predicted 2,048. The branches that ``so_cov3`` left uncovered are seven in
the bank tracker, the saturation of PRED_DROP in the idle-window predictor
and one in the mode-register image (coverage/uncovered.txt of that run).

The draw keeps the numbers of section 6.3 for mutants 2, 3, 10, 104 and
109. The decoder mutant called 5 there is 6 here, and 5 is now a mutant of
the CTRL write decode, which the latency run catches. The survivors of
``so_mut3`` are 2, 3, 6 and 10 of the whole draw, which section 6.3
explains, and 104 of the control draw. Mutant 109, the close_age tick of
one bank of tracker B, survived ``so_mut2`` and was caught in ``so_mut3``
by the close-age part of err_stop.

Mutant 104 is the age step of one tFAW history entry of one rank (entry 1
of logical rank 7 of one subchannel, found in the mutated netlist of run
``so_mut4``): when an ACT of that rank is accepted, the entry's age moves to
entry 2 without the window tick of that cycle. The RTL keeps each history
time as TIME[9:0] with a 2-bit age that counts the ticks of TIME[7:0] = 0xFF
up to 3 (rank state unit, activate history). An earlier text of this
section described the mutant from the 16-bit times of the port
specification and planned a wait of 65,536 cycles; that was wrong, and
that wait would not reach it.

No port can tell this mutant from the design after a reset. The reasoning
follows. An entry written at cycle t0 is compared at a later ACT at cycle
t0 + E, with elapsed = E modulo 1024, and counts as an error only when its
age is not 3 and the elapsed value is below TFAW, which is at most 255.
The mutant can take at most one tick from an entry, once, at its move from
entry 1 to entry 2. If E is under 256, the entry has seen at most one tick,
so both ages are at most 1 and both designs count the error alike. If E is
from 256 to 1,023, the elapsed value is 256 or more and neither counts. If E
is 1,024 or more, the entry has seen at least four ticks, so the mutant's
age, one less at worst, is 3 as well, and neither counts. The history and
TIME are reset together by the core reset alone, so every entry's age
follows its time from reset on. Only a state loaded by a scan shift without
a reset afterwards, which the specification leaves undefined, could tell the
two apart. The sign-off's proof of the mutant is made from a start of zeros
and stopped undecided, since the difference needs over 1,024 cycles to
reach; this reasoning is not a proof run by a tool. No better test exists
for it, and 104 stays a survivor.

The checks of err_stop and err_stop_load were each seen to fail on a bad
input, in copies built by hand outside the repository and discarded
afterwards. On the RTL of release 1.1 err_stop failed from its first CTRL
write (``CTRL write of 0005 returns 0000000000000001, expected 0005``) and
then on every planned case, the flag edges, the resets and 201 predictions
that the model held back, and err_stop_load failed on every CTRL read in
traffic. With the hold left out of the model, both tests failed on PRED_DROP
and on the count of held events. With the rules of the bench moved by one
cycle, the planned cases failed.

9. Release 3.0
==============

Release 3.0 implements the function of release 2.1 again with register
clock gates, and the power patch changes how the trackers and the
mode-register images load their registers (Typhoon-CST design plan, section
11). The ports must behave as in 2.1, cycle for cycle, so every run of
sections 2, 7 and 8 applies unchanged. tb/, eco/tb.patch and
eco/pred_err_stop/tb.patch stay as they are, and four tests aimed at the
new load enables are added by the patch power/tb.patch. make RELEASE=3.0
lp-source applies it after the RTL patches to the copy under build/lp/src,
whose bench the sign-off of release 3.0 runs.

9.1 Runs lp_reset, lp_idle, lp_load and lp_banks
------------------------------------------------

The sign-off takes at most twelve runs, so the four tests follow other
runs, as in section 8.2: ``+test=wrap +then=lp_reset``, ``+test=reset_core
+seed=3 +then=lp_idle``, ``+test=phases +phase_a=0.9 +phase_b=0.0
+wander_ns=0.3 +seed=2 +then=lp_load`` and ``+test=starts +seed=5
+then=lp_banks``. Each test checks every request
that it makes against the 5 half_clk cycles of the query latency. Requests
sent in a batch are queued together, so that each is accepted at the first
opportunity after the one before. Every line of a run that gives a result
starts with ``lp_reset case``, ``lp_idle case`` or ``lp_load``.

A register behind a clock gate loads only while its enable is high, and an
enable that misses one term of the register's next state shows only in a
cycle where that term alone acts. lp_reset therefore drives the clear and
reset terms while other loads are busy and while nothing else loads. It runs
the parts below.

- Clear in loads. A burst of loads runs on both subchannels: ACTs to every
  rank in turn with an MRW, and a PREpb of the ACT five words back, so that
  some bank, rank or MRW queue entry is loaded in every core cycle. A CTRL
  write of 0003 is sent 4 + k cycles after the burst's first word arrives,
  for k from 0 to 3 in four rounds, and must return 0001. SLOTS of each
  subchannel must then be a multiple of 4, from 4 (n - 1) to 4 (n + 12) for
  the n words that arrived after the accepting edge, and PRED_DROP and
  MRW_DROP must read 0. The banks, MR words and rank that the burst loaded
  must read as the model gives.
- Clear with no count. Every counter from 0x08 to 0x13 is made non-zero:
  PRED_DROP by rank events while the engine takes no prediction, COL_DROP by
  two column commands a word to the banks of one macro while ACTs take its
  write port, MRW_DROP by two MRWs a word, and FIFO_ERR by stopping each CA
  clock for four cycles, after which STATUS must read 0004. SLOTS_A_HI and
  SLOTS_B_HI may be 0. CTRL.clear is then written while no counter can
  count, so that only the clear term of each enable loads it, and every
  counter must read 0 in two reads 200 cycles apart.
- Reset at a query. rst_n falls at a random point of the cycle that accepts
  a bank query, with both subchannels out of sync and every act_age that the
  wrap left alone at 3. Every tracked bank and rank, MR words 196 to 235 and
  the registers must then read their reset values: the counters 0, CTRL
  0001, TFAW 000C, RAA_DEC 0020, PRED_MIN 0040, RANK_PRED_LEN 0000 and
  ERR_RANKS 0.
- Reset in loads. The state is first moved away from reset: open and closed
  banks, REFsb and RFMsb counts, an error flag on each subchannel, MR words,
  and TFAW 20, RAA_DEC 9, PRED_MIN 5 and RANK_PRED_LEN 77. With CTRL at
  0005, a prediction waiting (eng_pred_valid must be 1) and a response held,
  rst_n falls 8 to 14 cycles into a burst of loads of 24 words. The state
  must then read as after reset, with MR words 56 to 67.
- Close after reset. A close_valid left set by the reset would add a sample
  to an emptied histogram at the bank's next ACT, and the close after that
  would predict. The banks closed before the reset are opened once
  TIME[11:0] is 600 or more (a sample against the reset close time of 0
  falls in bin 0 before that), and closed four words apart with PRED_MIN at
  0. No bank prediction may follow.

lp_idle follows reset_core, which leaves the banks of BG 2 to 7 untouched
after its last reset, so their histograms are empty. With PRED_MIN at 0 and
RANK_PRED_LEN at 500, both subchannels carry no command and the engine no
request for 4,100 words, the last 3,000 of them with valid low. Before the
idle, each rank is closed, one bank of it is opened and closed, four ACTs
go to another bank group and the rank is closed again. After the idle, each rank's first ACT ends
in a slot of its own, one MRW follows, and each bank is closed again.

- First hits. The first ACT of each rank comes 4,100 words after the
  fourth-latest ACT of that rank, which is 4 modulo 1,024 and under TFAW,
  so only the ages of the tFAW history keep it from counting as an error.
  Its bank was closed 4,102 words before, so close_age 3 puts the sample in
  bin 7, where the gap modulo 4,096 would give bin 0. Nine requests sent in
  a batch are accepted around the first hits. SLOTS must have grown by
  exactly four for every valid word around the idle. The banks, ranks and
  MR word 70 must read as the model gives, and every bank closed before the
  idle must predict 2,048 at its next close.
- Held outputs. A response and a prediction are held for 3,000 idle cycles
  with eng_rsp_ready and eng_pred_ready low, and both must be taken once
  they rise.
- Requests after the idle. Seven requests are sent in a batch, and ID must
  read 7C57. PRED_DROP and every rank are checked at the end.

lp_load follows phases and runs the traffic of the workload run in three
bursts of 2,000 cycles (``+load_cycles`` sets the length), each followed by
1,500 cycles in which the bus carries words with valid low and the engine
port rests. The slots per cycle must be at least 4 in every burst and every
request must be answered within 5 half_clk cycles. PRED_DROP is checked and
the run ends with the state check of the workload run.

lp_banks follows starts and checks that each single command reaches its
own banks' load enable, from each of the four slots of a word, since a
bank's fields load only in a cycle whose commands reach it or in which an
age ticks. For each slot k, with every command at slot k of a word of its
own: after a PREab of each rank, ACTs open BA 0, 1 and 3 of every rank and
bank group, and every bank of both subchannels is read; a PREsb of each
rank and BA then closes them, and every bank is read again; then BA 2 of
every rank and bank group is opened and closed by PREsb, and every bank is
read once more. Then, for each of slots 0, 1 and 2, an ACT to every rank,
bank group and BA of both subchannels ends in that slot and a REFsb to each
other BA of its rank fills the rest of the word; a PREpb closes the bank in
the next word, and every rank is read. Only the ACT's own bank is open, so
no REFsb may count an error. The open bits pass from command to command
within a cycle with no load enable, so an ACT whose match reaches another
BA counts an error here even in a cycle in which no bank register loads.
The run ends with the state check of the workload run. The test was added
for survivors 99 and 95 of the control draw (a PREsb term missing from one
bank's load enable, and a widened ACT match of one bank at slot 0), which
it catches (section 9.3).

9.2 Limits
----------

- The bench sees the ports only. Whether a register is gated is judged by
  the gate report of the layout, not here, and the registers held while
  unused (design plan, section 11.2) are covered only by their effect at
  the ports.
- The four tests run at the seeds, phases and period of the runs that they
  follow only.
- rst_n is the only reset that the new tests pull. The subchannel resets
  are run by reset_ca and err_stop (sections 2 and 8) as they stand.
- The idle of lp_idle is 4,100 words. The longer idles of run ``wrap``,
  around 2^16 cycles, run on the 3.0 copy as they stand.
- The mutant check of the sign-off left seven survivors on the 3.0 copy in
  the deciding run r30-rec (mutants 2, 3, 6, 10, 18, 27 and 33 of its
  draw). None of them can be told from the design at the ports by the
  analysis below, so no bench case was added for them. The sign-off
  replaces a mutant that it proves harmless, but at this size each of its
  proofs stops after 20 s of processor time, and a workspace run of the
  mutant check with patience 9 in place of 3 gave the same limit (not
  kept). ``make RELEASE=3.0 mutant-proofs`` stands in for that step. It
  writes each survivor into a copy of the 3.0 source by a patch in
  tests/cases/mutants/, reads the unit that holds it as it stands and with
  the patch, and has ABC decide whether any input sequence, from a start of
  zeros, makes an output of the unit differ. Macros are cut out: their
  outputs become free inputs of the unit and their inputs outputs that are
  compared. A unit with several clocks, a latch or a clock gate runs on one
  global clock with its clocks as free inputs. A control case with a real
  fault must be found to differ, and ``mutant-proofs-selftest`` shows that
  a caught mutant claimed harmless, and a patch that does not fit the
  source, fail the check.
- Mutant 6 turns a read command into a write at the decoder. The proof runs
  on the decoder with CMD_RD shown as CMD_WR at its outputs
  (tests/cases/mutants/ca_decoder_env.sv) and finds no difference. That the
  rest of the block cannot tell the two apart is taken from the source, not
  proved: every reader of a command's kind compares it with another kind,
  or with CMD_RD and CMD_WR together.
- Mutants 10, 18, 27 and 33 widen a load enable or hold a clock gate open.
  A register loaded outside its own enable takes the value that it already
  holds, or (27) a value that is read only together with write_valid, which
  is set at the same edges as write_load. The proof finds no difference at
  the outputs of the bank table (10), rank_state (18) and the bank tracker
  (27, 33). The macro clock check of make macro-check catches the form of
  mutant 10 (section 6.3), but the sign-off bench cannot include it,
  because the sign-off's design rule fails a bench that holds a bind
  (section 5).
- Mutant 3 changes the pending MRW bytes that a query read takes, where
  queue entry 2 holds the query's address: byte lane 0 takes the entry's
  value although the entry holds none for chip select 0. The answer masks
  each chip select's bytes by its present bit, so the change shows only if
  the active MRW or queue entry 0 or 1 also holds the address and gave
  chip select 0 a value. The direct proof of the mutant on mr_image is left
  undecided by both provers (dprove, and property-directed reachability
  after 800 s). Instead ``mutant-proofs`` proves an invariant of mr_image
  with half_first made as the clock unit makes it and sweep_done never high
  while the unit sweeps (tests/cases/mutants/mr_image_env.sv and
  mr_image_query_matches.sv): at every query read, at most one of the
  active MRW and the eight queue entries holds the query's address. With
  one match at most, the byte that the mutant changes is one that the
  answer masks, so the mutant changes no answer; that last step is read
  from the source, not proved. The self-test shows the invariant failing
  on a copy whose lanes never merge into a queue entry. The analysis of
  release 2.1 (section 6.3) gave the same reason.
- Mutant 2 stops the asynchronous reset of the core-side synchronizer of
  the write pointer in subchannel B's CA FIFO. With scan_mode held at 0 and
  the clocks free, the direct proof on ca_capture finds a 20-step sequence
  in which a reset changes in the same step as a core_clk edge. That step
  is an ordering that no circuit has: the edge comes first or the reset
  does, and the free clocks reach both orders through the steps before and
  after. The proof therefore holds each reset over every step in which
  ca_clk or core_clk rises (tests/cases/mutants/ca_capture_env.sv). It then
  finds a legal sequence, a one-step reset pulse (rst_n in the trace)
  between two core_clk edges, after which the mutant's synchronizer still shows the old write
  pointer while the read side is in reset. The reader's index then takes
  another entry, and the difference reaches ``word`` two cycles later with
  word_valid low. With the word compared only while word_valid is high,
  the mutant changes no output of ca_capture. Six proofs on the design as
  it stands carry this to the block's ports:

  ====== =========================================================================
  Case   Proved (outputs compared in full unless said)
  ====== =========================================================================
  2001   The decoder's commands and slot count do not change when the CA word
         is held at all ones while word_valid is low, with every field of an
         empty slot (kind CMD_NONE) cleared at the outputs
  2002   Subchannel B's bank tracker gives the same outputs when every field of
         an empty slot is cleared at its input; its events, answer and history
         answer are compared only with their valid bits
  2003   The same for subchannel B's mode-register image
  2004   The same for the rank state unit, on both subchannels
  2005   The idle predictor gives the same outputs when subchannel B's events
         and history answers are cleared while their valid bits are low; the
         prediction word is compared only while pred_valid is high
  2006   The engine port gives the same outputs when subchannel B's bank answer
         and the prediction word are cleared while their valid bits are low
  ====== =========================================================================

  These are every reader of subchannel B's word, commands and tracker
  payloads in typhoon_cst.sv; that list is read from the source. Each proof
  holds for every input sequence from a start of zeros, so the units agree
  cycle by cycle around their loops. What is not covered: scan_mode is held
  at 0 (with it free, the proof finds scan_mode falling at a core_clk edge
  while the reset is low), the start is all zeros as in every case here,
  and metastability of a reset synchronizer's first stage is not modelled.
  The self-test shows a real fault found under the held resets (the read
  side reset by the block reset only) and through a wrapper's parameter
  (every command's row cleared).
- Control survivor 111 holds one age of the tFAW history (entry 2 of
  logical rank 3 of subchannel B, on an accepted ACT) for one window tick.
  It is the age step of mutant 104 of section 8.5: a window error needs an
  elapsed count below TFAW, at most 255, and an age lost once cannot turn a
  gap of 256 to 1,023 cycles into one. ``mutant-proofs`` proves it harmless
  at the outputs of the rank state unit by property-directed reachability,
  with a control (entry 3 never ageing without an ACT) that differs only
  after 1,026 steps, so the prover reaches beyond one window wrap.

9.3 Results
-----------

The sign-off of run r30-rec (Release sign-off records, section 5), the
deciding run of release 3.0, passed the lock, design, bench (every run
BENCH PASS with the three 3.0 tests) and coverage checks on the 3.0 copy
(99.2% of lines, 98.2% of branches), with 4.00 slots a cycle and a query
latency of 3 half_clk cycles. Its mutant check caught 23 of 30 (76.7%,
goal 26 of 30) and 17 of 20 of the control draw (85%); 6 further mutants
were proved equivalent by the sign-off. Runs lp-r1 and lp-r2 had caught 24
of 30 of the same draw.

Runs mproof-1 and mproof-2 (Layout runs of release 3.0, section 8), ``make
RELEASE=3.0 mutant-proofs`` on the same source, proved survivors 6, 10, 18,
27 and 33 unable to change the outputs of their units, found the control
case to differ, and proved the invariant that covers survivor 3;
``mutant-proofs-selftest`` passed. Survivor 2 differed in its direct proof.
Run mproof-3, at commit d40b630, proved it with the resets held over clock
edges and the six proofs of section 9.2, proved control survivor 111 and
found its control to differ after 1,026 steps, repeated every earlier case
with the same verdict (16 of 16 as expected), and the self-test failed
every bad case. Every survivor of the sign-off's draw is now proved
harmless by the project, within the limits of section 9.2.

Run mut-3, ``signoff run signoff/typhoon_cst_lp.toml --only
bench,mutants`` in the workspace with lp_banks added, passed the bench and
caught 23 of 30 of the draw and 18 of 20 of the control draw (90%):
survivor 99 is caught by lp_banks. Control survivors 95 and 111 remained.
Mutant 95 sits only in the bank match of entry 0 (a command whose last
slot is slot 0) for bank 58 of tracker B (rank 1, bank group 6, BA 2). It
was missed because the earlier cases looked at the bank's registers alone,
which load under the unmutated enable and so take the wrong open bit only
in a cycle in which an age ticks, and no command followed the ACTs of
lp_banks that end in slot 0 in their word. The open bits also pass from
entry to entry within the cycle, so a REFsb to BA 2 later in the same word
sees bank 58 open. lp_banks now makes that case (section 9.1). In run
bench-95 the whole 3.0 bench passed on the RTL (18 of 18), and its starts
run failed with mutant 95 written into the RTL, and on the sign-off's
mutated netlist with mutant 95 selected, at its first query of rank 1 of
subchannel B (11 errors against the model's 8). It passes with mutant 111,
which no port can show (section 9.2).

The sign-off's figure stays 23 of 30: a mutant that the project proves
harmless is not replaced in the sign-off's draw, so no figure for a draw
with the proved mutants replaced exists. The item is listed in tb/pending
under typhoon_cst_lp with a reason that starts with 'tool:', because the
sign-off's own proofs stop before they decide at this size. Run mut-retry,
``signoff run signoff/typhoon_cst_lp.toml --only mutants`` with the same
sign-off version (1.6d) at commit 5134d69, tried the row again: 23 of 30,
the same seven survivors undecided, 10 minutes.

10. Repair of release 3.0
=========================

The locked testbench now encodes auto-precharge at second-cycle CA10 = L,
keeps the own chip select of the second half of every ACT, MRW and WRP
high, and finds a column command's bank open only when it was open at the
start of the core cycle and not closed since. On the unrepaired 3.0 source
10 of the 18 runs fail on it. The repair (repair/rtl.patch, RTL change log,
section 7) mends five faults, and the patch repair/tb.patch adds a directed
test for each to the 3.0 bench, which fails on the source without the
repair. The reset of the CA FIFOs, the sixth change, cannot be seen in a
simulation without delays, so the structural check ``make RELEASE=3.0
reset-assertion`` stands for it (Layout runs of release 3.0, section 10).

10.1 Runs repair_precharge, repair_mrw, repair_trackers, repair_select and repair_reset
---------------------------------------------------------------------------------------

The tests follow other runs, as in section 9.1: ``+test=predict +seed=6
+then=repair_precharge``, ``+test=scan +phase_a=0.3 +phase_b=0.8 +seed=8
+then=repair_mrw``, ``+test=refresh +then=repair_trackers``,
``+test=workload +phase_a=0.1 +phase_b=0.5 +wander_ns=0.15
+then=repair_select`` and ``+test=reset_ca +phase_a=0.3 +phase_b=0.7
+seed=4 +then=repair_reset``. The last two cases were added for survivors
of the repaired source's mutant draw (section 10.3). Each reads the state that it changes first and
checks its own expected values on top of it, beside the reference model.

============================ ==================================================
Test                         Cases and expected results
============================ ==================================================
repair_precharge             On both subchannels, an ACT to lrank 0, BG 1 and
                             BA 1 to 3, then seven words later a RD, WR or WRP
                             to the same bank. With CA10 = H the bank stays
                             open with its row, act_time and col_time. With
                             CA10 = L it closes and raises one bank prediction
                             at the column command's TIME
repair_mrw                   120 MRWs on A to MR addresses 0 to 119, one in
                             slot 0 of every second word, with nothing else
                             on the block. MRW_DROP_A stays 0 and every MR
                             word holds its new value
repair_trackers              An ACT to lrank 1, BG 3, BA 2 (row 0x2A5A5) and a
                             RD in the same core cycle, in slots 0 to 3 and
                             from slot 3 into the next word, with CA10 = H and
                             L: errors + 1, the bank open with its row. Then
                             TFAW = 12, four ACTs to banks 8 to 11 of lrank 0
                             on B two words apart, and ten words after the
                             first a REFab and an ACT to bank 8 in one word:
                             errors + 2, the bank open with the new row. Then
                             four ACTs to lrank 3 of each subchannel and a
                             fifth 1,028 cycles after the first, across the
                             wrap of TIME[9:0]: no error
repair_select                On both subchannels, an ACT, an MRW and a WRP with
                             auto-precharge whose second half has its own chip
                             select low, from slot 1 and from slot 3 into the
                             next word with both chip selects low: no bank,
                             MR word or rank changes. A RD and a WR sent the
                             same way still set col_time
repair_reset                 Each subchannel is reset in a core_clk pause of
                             25 ns (A) and 25.5 ns (B), as in reset_ca. No
                             ACT captured after the pulse starts and up to the
                             third core edge after the restart, when the
                             reader's flops leave reset, may be taken. Both
                             subchannels end in sync with FIFO_ERR unchanged,
                             and every word taken carries its own TIME
============================ ==================================================

10.2 Limits
-----------

- On the source with no part of the repair, the CA10 = L cases of
  repair_trackers pass, because the decoder's inverted level reads them as
  plain RDs. The CA10 = H cases fail there. With only the tracker's part
  of the repair taken out, the CA10 = L cases fail.
- col_time of a column command in the cycle of its ACT is undefined below
  tRCD (ports and register map, section 3.3) and is not checked by
  repair_trackers. The reference model still compares it.
- repair_precharge expects a prediction length of 64 from the one
  histogram sample that it sets up, which holds only while lrank 0, BG 1
  has no other sample, as on the predict run.
- MRR with its second-half chip select low is not checked, because MRR
  has no effect that the ports show.
- The registered reset copies of the CA FIFOs are not seen by any run
  without delays. Their one visible effect, the reader leaving reset one
  core edge later, is judged by repair_reset.

10.3 Results
------------

With one part of the repair taken out at a time, in the workspace, only
the test of that fault failed: the decoder's CA10 level failed
repair_precharge alone, its chip-select drop repair_select alone, the MRW
engine repair_mrw alone, the bank tracker the CA10 = L cases of
repair_trackers and the rank state unit its REFab case. For the last four,
no earlier run fails. With the whole repair all 18 runs pass.

Mutant 13 of the repaired source's draw (run r32), the first stage of FIFO
A's reader-release synchronizer inverted, starts the writer before the
reader in a core_clk pause. The locked bench judges the words from the
second core edge after the restart, and the reader's flops now leave reset
at the third, so it survived there. repair_reset fails on it
(``+signoff_mutant=13``: an ACT captured at 25,872.6 ns taken, before the
third edge at 25,873.4 ns), at each of ten pause lengths from 25.0 to
26.0 ns, and passes on the design at all of them. The other survivors
change nothing at the ports. Survivors 2, 10, 19 and 29 and control 109
are mutants 3, 10, 18, 27 and 111 of section 9.2 under new numbers, and
11 and control 100 are new, for the reasons below.

- Mutant 2 needs a query read to see the active MRW and a queue entry
  with one address together. That happens only for the one cycle after a
  forwarded pop whose write a query read put off, and query reads are
  never in consecutive cycles, because half_first toggles every core
  cycle. ``mutant-proofs`` proves the invariant that covers it.
- Mutant 11 releases u_block_reset one core edge early. That reset clears
  only FIFO_ERR, and in that edge the reader's registered reset still
  holds fifo_error at 0. ``mutant-proofs`` proves it at ca_capture's
  outputs with scan_mode at 0.
- Control mutant 100 leaves decoder B's slot-3 carry out of the block
  reset. The carry is recomputed every cycle from word_taken, which the
  reader's reset clears at the second core edge of the block reset, while
  the core reset is still low. ``mutant-proofs`` proves it on the decoder
  with the fields of empty slots cleared, and that B's bank tracker, MR
  image and the rank state unit read nothing of an empty slot but its
  kind.
- Control mutant 109 holds back one age step of one ACT history entry
  (rank 3 of subchannel B, entry 2, at an accepted ACT when TIME[7:0] is
  255). An entry one tick behind changes the window check only after 513
  cycles, beyond any TFAW, so the fifth-ACT case of repair_trackers, which
  goes through that step, passes with it. ``mutant-proofs`` proves it
  harmless at the rank state unit's outputs.

In a clone of the workspace at the tests' commit (run mut-4, ``signoff run
signoff/typhoon_cst_lp.toml --only bench,mutants -j 4``, 17 minutes) the
bench passed 18 of 18 and the mutant check caught 25 of 30 (83.3%, bar 26)
and 18 of 20 of the control draw. The figure of the deciding run is in
Layout runs of release 3.0, section 10. The item stays in tb/pending under
the 'tool:' reason of section 9.3.
