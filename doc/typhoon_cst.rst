.. ==========================================================================
.. typhoon_cst.rst
.. Design plan with floorplan, clocking and budgets
.. ==========================================================================

=======================
Typhoon-CST design plan
=======================

Typhoon-CST snoops the DDR5 command bus of one RDIMM and keeps the state of
every bank and logical rank behind it. The buffer's CA PHY delivers each of
the two subchannels (A and B) as a 64-bit word of four CA slots per core
cycle. The block decodes all slots without stalling, tracks 256 banks as built (32 in each
of the 4 logical ranks of each subchannel), offers the near-memory engine a stream of predicted
idle windows and answers the engine's state queries. What is seen at the ports
and in the registers is given in Typhoon-CST ports and register map, which is
binding. This plan gives how the block is built, floorplanned and clocked.

1. Design
=========

The block is one flat level, ``typhoon_cst``, in ASAP7 with core_clk at
850 MHz (1.176 ns). It synthesizes to 81,499 standard cells and 18 SRAM
macros (run ``build/synth`` of run ``final-3``). There are no hardened partitions, because a
flat block of this size lays out in one flow run and a hierarchy would add
abstracts, split budgets and a flat-timing step. The one sign-off level is
therefore ``typhoon_cst``.

The sizing parameter is ``LOGICAL_RANKS``, the logical ranks per subchannel,
which may be set from 4 to 8. It sizes the per-bank state of the trackers,
the per-rank state of ``rank_state`` and the decode tables. The macros and the
throughput do not depend on it. A logical rank is the pair {chip select, chip
ID}, so 8 ranks are 2 chip selects times 4 chip IDs, and 4 ranks are chip IDs
0 and 1 on both chip selects.

The specification plans about 50,000 instances and asks for the setting whose
size comes nearest to that. The cell counts that synthesis reports at three
settings, which include the 18 macros, are given below. The count grows with
every rank, so LOGICAL_RANKS is set to 4 in ``typhoon_cst``.

============= =========== =========== ============================
LOGICAL_RANKS Cells       Registers   Run
============= =========== =========== ============================
4             81,949      16,411      ``build/synth``
6             98,084      18,935      ``build/doc_sizes/ranks6``
8             117,073     21,459      ``build/doc_sizes/ranks8``
============= =========== =========== ============================

Even at 4 ranks the block is 1.6 times the specification's estimate. The
per-bank flops of the two bank trackers and the logic that updates up to four
commands a cycle on them dominate, with 25,387 and 25,429 cells in the two
trackers of the flat netlist. Section 8.12 gives the count by unit and
corrects the planned size to about 82,000 standard cells and 18 macros. The
design is not cut to reach the estimate, and the sign-off cell count reports
the real figure.

2. Units and pipeline
=====================

2.1 Units
---------

Each subchannel has a copy of each unit up to the bank tracker. The
units are listed below in data-flow order.

===================== =================== ============ ==========================================
Unit                  Module              Clock        Function
===================== =================== ============ ==========================================
CA capture            ``ca_capture`` x2   ca_clk_a/b,  Registers the word and valid at the pins
                                          core_clk     and writes a four-entry phase-compensation
                                                       FIFO, read on core_clk
Decoder               ``ca_decoder`` x2   core_clk     Finds command starts, pairs two-slot
                                                       commands across slots and cycles, emits up
                                                       to four commands a cycle in bus order
Rank state            ``rank_state``      core_clk     Flops for the tracked logical ranks of
                                                       both subchannels (tFAW history, REF and
                                                       RFM counts, four epochs, errors, known
                                                       flag) and the timebase
Bank tracker          ``bank_tracker`` x2 core_clk     Per-bank flops, bank-table and histogram
                                                       macros, read-modify-write pipeline
Mode-register image   ``mr_image`` x2     core_clk     MRW queue and read-modify-write into the
                                                       256x64 macro, MR queries
Idle-window predictor ``idle_predictor``  core_clk     Event queues, histogram reads, predicted
                                                       length, prediction hand-over
Engine interface      ``engine_port``     half_clk     Request, response and prediction channels,
                                                       configuration and status registers
Clocks and resets     ``clock_reset``     all          half_clk clock gate, scan clock muxes,
                                                       reset synchronizers, half_first and
                                                       half_clk_phase
===================== =================== ============ ==========================================

The technology cells that the RTL names sit behind wrappers. The wrappers are
listed below.

=================== =================================================================
Wrapper             Contents and behaviour
=================== =================================================================
``sram_2p_64x64``   fakeregfile_64x64 with a clock gate on each of its two clocks,
                    enabled by the access (test enable on scan_en). Read data is valid
                    in the cycle after read_enable and holds until the next read. A read
                    and a write of one address in one cycle return the old data
``sram_1p_256x64``  fakeram_256x64 with its clock gated by enable
``clock_gate``      ICGx1_ASAP7_75t_R (clk, enable, test_enable, gated_clk)
``clock_mux``       Selects scan_clk at a clock root when scan_mode is 1. An AND-OR
                    gate (AO22x2_ASAP7_75t_R) with INVx2_ASAP7_75t_R on the select
``sync_2ff``        Two flops with asynchronous reset
``reset_sync``      Asynchronous assertion, release after two flops, held inactive
                    while scan_mode is 1
=================== =================================================================

``clock_gate``, ``clock_mux`` and the half_clk buffer in ``clock_reset``
(BUFx4_ASAP7_75t_R) instantiate RVT cells, because the kit has simulation
models for RVT cells only. The specification limits SLVT to 25% of cells and leaves LVT free, and
it does not restrict RVT. Synthesis maps all other logic to LVT (section 8.7).

The project writes behavioural models for both macro masters, because
the kit's model of fakeregfile_64x64 has the wrong ports. The models match the
pin names and directions of the kit's LEF and Liberty. Lockup latches are added
at scan stitching and are not in the RTL.

2.2 Core pipeline
-----------------

The core pipeline of one subchannel runs from the FIFO read in C0 to the macro
write in C6. Its stages are given below.

===== ======================================================================
Stage Work
===== ======================================================================
C0    FIFO read of word and valid
C1    Slot decode: chip selects and opcode per slot, carry of a first half
      from slot 3
C2    Command assembly: kind, logical rank, BG, BA, row or MR fields. The
      command registers are loaded at the end of C2
C3    Commands on ``commands[3:0]``. Rank-state update, open bits and ages,
      macro read requests for ACT, column-time, MRW and event enqueue. The
      command's time is the timebase in this cycle
C4    Macro read data registered. Events registered
C5    Modify: epoch correction, RAA, histogram bin, forwarding from entries
      in flight
C6    Macro write
===== ======================================================================

The rank-state update in C3 is the one loop that cannot be pipelined. ACTs to a
rank can come every second cycle, and the tFAW check, the refused-ACT rule and
the epochs need the state left by the previous cycle. All commands of a cycle
(up to four per subchannel) are therefore applied in that cycle, each seeing
the ones before it, and decode must finish in C2. The ranks of A and B are
disjoint, so the two chains of four run side by side. At SS the loop has
1,176 - 63 - 30 - 35 = 1,048 ps for its logic (clock-to-Q with late derate,
setup, uncertainty), about 1,000 ps after the 5% derate on the path.

2.3 Unit conventions
--------------------

The units meet at the signals below. Each is a register unless the rule says
otherwise.

============================ ======================= ===============================================
Signal                       From, to                Rule
============================ ======================= ===============================================
``commands[3:0]``            decoder to rank state,  Entry 0 is the earliest in bus order, unused
                             tracker, MR image       entries are CMD_NONE. Each entry stands for one
                                                     core cycle, and consumers apply the entries at
                                                     its end, in entry order
``timebase[31:0]``           rank state to all       TIME, 0 in the first cycle after core reset
``epochs_a``, ``_b``         rank state to tracker   6 bits per [BA][rank], value after all
                                                     commands of earlier cycles
``bank_errors_a``, ``_b``    tracker to rank state   3 bits per rank (ACT to an open bank, column
                                                     command to a closed bank, REF or RFM with an
                                                     open bank), one cycle after the command cycle
``open_banks_a``, ``_b``     tracker to rank state   256 open bits, index {rank, BG, BA}, for the
                                                     rank query's open count
``known[15:0]``              rank state to tracker   Index {subchannel, lrank}
                             and predictor
``events[3:0]``              tracker to predictor    In bus order, one cycle after the command
                                                     cycle, with the command's time
``hist_request``,            predictor and tracker   A request is taken in the cycle that
``hist_response``                                    hist_request_ready is 1. Responses come a fixed
                                                     number of cycles later, in order
``query_valid``, ``_data``   engine port to units    half_clk register, high for one half_clk cycle
                                                     for each forwarded query
``answer_valid``, ``_data``  units to engine port    Core register under the core-to-half rule
                                                     (section 5.3), high for one half_clk cycle
``pred_valid``, ``_data``    predictor to engine     Core-to-half rule. The predictor advances on
                             port                    pred_take and half_first
``clear``                    engine port to units    Pulse of one half_clk cycle. The counters at
                                                     0x08 to 0x13 clear on clear and half_first, and
                                                     the clear wins. TIME and the rank counts stay
``cfg_*``, ``pred_enable``   engine port to units    Static half_clk registers, read directly. The
                                                     predictor reads PRED_MIN, RANK_PRED_LEN and
                                                     pred_enable as events and predictions pass
Status counters              units to engine port    16-bit saturating core registers (SLOTS is 32
                                                     bits and wraps), read directly
``sweep_done``               top to units            1 once every macro has been swept
============================ ======================= ===============================================

The per-rank and per-bank signals keep their eight-rank width at every
LOGICAL_RANKS, and the entries of untracked ranks are 0.

The decoder decodes a word only while in_sync and word_valid are 1, and clears
its slot-3 carry while in_sync is 0. It counts four slots for each decoded
word. It marks an ACT as refused when an ACT to the same rank took effect in
the same or the previous cycle, and keeps that history during the sweep too.
rank_state counts a refused ACT as an error, and the other units ignore it.
Commands whose lrank is LOGICAL_RANKS or more (MRW excepted, which carries no
chip ID), MRR, reserved codes and the ignored one-slot commands produce no
entry. WRP is carried as CMD_WR. Until
sweep_done is 1, commands change nothing in rank_state, bank_tracker and
mr_image.

engine_port forwards only bank, rank and MR queries with lrank below
LOGICAL_RANKS. It answers register accesses and error responses itself. A bank
query is answered by the tracker of its subchannel, a rank query by
rank_state and an MR query by the MR image of its subchannel.

A rank's known flag is cleared during core reset and while its subchannel is
out of sync, and is set by an accepted PREab or REFab after sweep_done. After a
reset or a loss of sync the open bits may not follow the DRAMs, and a PREab or
REFab is the first command after which all banks of the rank are known to be
closed. The tracker therefore closes every open bank of the rank at a REFab as
at a PREab, without bank prediction events. Otherwise a PRE lost in a
subchannel reset would leave a known rank with a stale open bank, as the
command model showed (Typhoon-CST protocol models, section 4.1). Known covers
the open bits and rows only. What it does not cover (RAA counts after a reset,
the MR image, error counts of unknown ranks) is given in Typhoon-CST ports and
register map, sections 3.5 and 3.7.

3. Memories
===========

3.1 Macros
----------

All 18 macros are kit macros behind the wrappers. Their use is given below.

============== ===================== ============ ================================ ===========================
Group          Master                Count        Contents                         Address
============== ===================== ============ ================================ ===========================
Bank table     fakeregfile_64x64     4 per        Row, act_time, col_time, RAA     Macro rank[1:0], word
               (1R1W, 8.36 x 28 um)  subchannel   count, epoch snapshot            {rank[2], BG[2:0], BA[1:0]}
Idle histogram fakeregfile_64x64     4 per        Eight 8-bit idle-gap bins        Same as the bank table
                                     subchannel
MR image       fakeram_256x64        1 per        One byte per logical rank for    Word is the MR address,
               (1RW, 16.72 x 42 um)  subchannel   each of 256 mode registers       byte is the lrank
============== ===================== ============ ================================ ===========================

Each two-port macro has room for the 64 banks of two logical ranks (rank and
rank + 4), and each MR word for the bytes of 8 ranks. The macros are the same
at every LOGICAL_RANKS. At the built 4 ranks rank[2] is always 0, so only words
0 to 31 of each bank-table and histogram macro are addressed, and bytes 4 to 7
of every MR word stay 0. The sweep still clears all words. Both masters
have a typical view only, so paths that start or end at a macro pin carry the
10% derate, and all macro figures in this plan are estimates.

3.2 Word layouts
----------------

The word layouts are given below.

=========== =========== ================================================
Macro       Bits        Field
=========== =========== ================================================
Bank table  [63:46]     row
Bank table  [45:30]     act_time (TIME[15:0] at the ACT)
Bank table  [29:14]     col_time (TIME[15:0] at the last column command)
Bank table  [13:6]      raa
Bank table  [5:0]       epoch_snap
Histogram   [8b+7:8b]   bin b, for b from 0 to 7
MR image    [8r+7:8r]   mode register of logical rank r
=========== =========== ================================================

The bank-table write mask is driven per field, so one driver serves all mask
bits of a field. The histogram and MR words are always written whole.

3.3 Per-bank flops
------------------

The state that changes on commands other than ACT lives in flops, so that a
precharge, which can come four times in a cycle, needs no macro access.
Each bank has open (1 bit), act_age (2), epoch_age (2), close_time (8),
close_age (2) and close_valid (1), 16 bits in all. At 4 ranks that is 4,096
flops for 256 banks (8,192 at 8 ranks).

Idle gaps are measured from the precharge, not from the previous ACT, because
the bank is idle only while it is closed. The close time is kept at 16-cycle
resolution (TIME[11:4]) with a 2-bit age, so it costs 11 flops a bank with
close_valid, where a full 16-bit time would cost 19.

3.4 Access rules
----------------

Each two-port macro gives one read and one write a cycle, and each MR macro one
access a cycle. The users of each port are given below, highest priority
first.

============== ========================================== ==========================================
Macro          Read port                                  Write port
============== ========================================== ==========================================
Bank table     ACT (a held ACT first), then bank query    ACT in C6, then the column-time queue
Histogram      ACT, then predictor request                ACT in C6
MR image       Query, then the MRW queue's read and write (single port, the same as the reads)
============== ========================================== ==========================================

Only ACTs read the bank table and histogram in the command path. A precharge
changes only flops. REF and RFM change the epoch counters in ``rank_state``
(the all-bank forms every BA's, the same-bank forms one BA's), and PREab and
REFab clear the rank's open bits. The bank entry is corrected at its next ACT. After a
core reset the sweep holds all write ports until it ends.

An ACT or a query whose bank has an entry in flight between C4 and C6 takes
that entry's new value by forwarding. A read and a write of one word in
one cycle return the old data, so forwarding also covers the C6 write that
meets a read. The read-modify-write is therefore exact even for two ACTs to one
bank closer than tRC, which are protocol errors but are still applied.

3.5 One holding register per macro
----------------------------------

An ACT to a rank is refused when an ACT to that rank took effect in the same
or the previous cycle, so accepted ACTs to one rank are at least two cycles
apart. A two-port macro serves two ranks and so sees at most two accepted ACTs
in any two consecutive cycles. If two come in one cycle, none comes in the
cycle before or after. The read port serves one ACT a cycle, so the second ACT
of a pair waits one cycle in the macro's holding register and the register is
empty again before the next ACT can arrive. By induction the backlog stays at
one or less, and one holding register per macro is enough. The held ACT also
writes one cycle later, so the write port sees at most one ACT a cycle.

3.6 Column times
----------------

The column time is the one field that is kept best effort. A column command
writes only col_time (through the mask) and needs a write slot on its macro
that no ACT takes. Column commands come at most once in two cycles per
subchannel (BL16). The time waits in a four-entry queue per subchannel and is
dropped and counted in COL_DROP when the queue is full. An ACT writes every
field except col_time, so a queued time that is written after a later ACT of
its bank is not lost. A bank query takes the newest queued time of its bank,
because queued column times count as taken effect (Typhoon-CST ports and
register map, section 4.4). Histogram and prediction use only data written by
ACTs, and ACT writes are not dropped.

The pipeline relies on tRCD and tRAS of at least four core cycles, which the
tracker assumes (Typhoon-CST ports and register map, section 3.3).

3.7 Queues
----------

The queues and their sizes are given below.

================= ======= ============== ================== ==========================================
Queue             Entries Per            When full          Size reason
================= ======= ============== ================== ==========================================
CA FIFO           4       subchannel     Overflow flagged,  Covers the lag that the two-flop pointer
                                         out of sync        synchronizers put between writer and
                                                            reader at any phase, with no full check
Column time       4       subchannel     New time dropped,  Eight cycles of column commands at the
                                         COL_DROP           bus maximum while a macro's write port is
                                                            busy with ACTs
MRW               8       subchannel     New MRW dropped,   Absorbs MRW bursts (up to two a cycle)
                                         MRW_DROP           while the macro retires one MRW in two
                                                            cycles. MRWs to one MR address merge
Prediction events 8       subchannel     Oldest dropped,    Two cycles of the largest burst (four
                                         PRED_DROP          closes a cycle). The oldest goes first
                                                            because its window has begun to pass
================= ======= ============== ================== ==========================================

The CA FIFO is a phase-compensation FIFO. ca_clk and core_clk are
frequency-locked through the DRAM clock with unknown phase, so the writer
writes every ca_clk cycle and the reader starts at a fixed occupancy after
release. A write pointer that the reader sees too close or too far flags
overflow or underflow, marks the subchannel out of sync and counts the event in
FIFO_ERR.

An MRW is a read and then a write, because the MR macro has no write mask. A
last-written-word register forwards to later MRWs and to queries, and an MR
query merges the MRWs still queued for its word, which count as taken effect.
Each queue entry keeps one value byte per chip select rather than a whole
masked word. The
predictor's queue filters on the known flag and pred_enable at push, takes up
to four pushes a cycle, and hands one prediction at a time to engine_port.

3.8 Sweep
---------

A core reset sweeps all 64 words of each two-port macro and all 256 words of
each MR macro to zero, one word a cycle per macro, so the sweep takes 256 core
cycles. ``sweep_done`` rises when all trackers and MR images report their
macros swept.

4. Timebase and wrap rules
==========================

4.1 Timebase
------------

TIME is a free-running 32-bit core-cycle counter in ``rank_state``. Stored
times are its low bits, and TIME[15:0] wraps after 65,536 cycles (77.1 us).
Each stored time has a 2-bit age that is cleared when the time is stored and
counts up to 3 as a chosen bit of TIME (or of the epoch) rolls over.

4.2 Age rule
------------

Let a stored value span R units and its age tick every P units. If the age is
k, the true distance D since the value was stored lies between (k - 1) P + 1
and (k + 1) P - 1. Two conditions follow.

* Age 2 or less gives D at most 3P - 1. The difference of the stored bits is
  exact when 3P - 1 < R.
* Age 3 gives D at least 2P + 1. The saturated value is right when all D of
  2P + 1 or more give the same answer.

The bound holds when the age counts the roll-overs that come after the stored
value and no others. A roll-over at the end of the storing cycle counts,
because TIME moves past the stored time there. For epoch_age, a passage of a
multiple of 16 by a REF or RFM later in bus order in the ACT's cycle counts,
and one before the ACT is already in the snapshot and does not. An age one too
high would let epoch_age saturate after 17 epoch steps and zero an RAA count
too early.

4.3 The three bank ages
-----------------------

The three ages and the reason each is exact are given below.

=========== ===================== ========== ============ ============================ ==============================
Age         Stored value          R          P            Age 2 or less                Age 3
=========== ===================== ========== ============ ============================ ==============================
act_age     act_time, TIME[15:0]  65,536     16,384       D <= 49,151 cycles, so       D >= 32,769 cycles. Returned
                                  cycles     (TIME[13:0]) TIME - act_time is exact     with the bank query, so the
                                                                                       engine can tell
close_age   close_time,           4,096      1,024        D <= 3,071 cycles, so d is   D >= 2,049 cycles, so d >= 128
            TIME[11:4]            cycles     (TIME[9:0])  at most 192 and exact        and the bin is 7 either way
epoch_age   epoch_snap, 6 bits    64 epochs  16 epochs    At most 47 epochs, so the    At least 33 epochs, and
                                                          difference mod 64 is exact   33 x 8 = 264 > 255, so the
                                                                                       corrected RAA is 0
=========== ===================== ========== ============ ============================ ==============================

For close_age, 1,024 is the only power of two that meets both conditions
(3P - 1 < 4,096 needs P <= 1,365, and 2P + 1 >= 2,048 needs P >= 1,024). The
epoch rule is exact for RAA_DEC of 8 and above. An epoch moves by at most four
in a cycle (four REF or RFM commands), which is less than 16, so it passes at
most one multiple of 16 a cycle and each passage ticks once.

The rank-state tFAW window uses the same rule. Its history entries must meet
both conditions for a threshold of 255 cycles (the largest TFAW). Entries of
10-bit times with an age ticking every 256 cycles do (767 < 1,024 and
513 > 255).

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are listed below. Insertion and skew are targets of the
specification (section 7).

================== ================================ ========== ========= ===================================
Clock              Source                           Period     Insertion Use
================== ================================ ========== ========= ===================================
core_clk           Port, west edge, buffer PLL      1.176 ns   350 ps    Decode, rank state, trackers, MR
                                                                         images, predictor, all macros
half_clk           Clock gate on core_clk           2.352 ns   420 ps    ``engine_port`` only
ca_clk_a, ca_clk_b Ports, south edge, forwarded by  1.176 ns   350 ps    CA capture and the FIFO write side
                   each subchannel's PHY
scan_clk           Port, west edge                  10 ns                Scan shift only
================== ================================ ========== ========= ===================================

5.2 half_clk
------------

half_clk is made by an integrated clock gate (``u_half_gate``) on the
core_clk mux output, which passes every second core_clk pulse. Its enable is
a core_clk register that toggles every cycle and is held at 0 by the core
reset, so half_clk stops low while the core is in reset and the enable is
known in four-state simulation. The gate drives the buffer ``u_half_buffer``
and then the half_clk scan mux. The generated clock is defined on the
buffer's output with the core_clk edges 1, 2 and 5, so half_clk is high in the
first half of every second core cycle. Only its rising edges are used.

A register-driven divider is not used, because its output rises one simulation
step after core_clk. In zero-delay simulation and in gate-level runs the
half_clk registers would then see the new values of core registers clocked at
the same edge. A gated clock rises in the same step as core_clk, as in
silicon. The gate also keeps both clocks on one root, since the half_clk tree
starts at the gate next to the core_clk root rather than behind a register on
an early tap. The skew between core and half_clk sinks then comes from the
trees below that point alone, which eases the 80 ps target. half_clk is
synchronous to core_clk and timed against it in both directions. Its tree is
balanced to the core_clk flops, and 420 ps is only its ceiling.

5.3 Transfers between core_clk and half_clk
-------------------------------------------

Every second core edge is a rising half_clk edge. Two core registers in
``clock_reset`` mark the phase, as shown below.

=========== ================ ============================ ================================
Core edge   half_clk         half_first in the next cycle half_clk_phase in the next cycle
=========== ================ ============================ ================================
E0          rises            1                            0
E1          stays low        0                            1
E2          rises            1                            0
=========== ================ ============================ ================================

The transfers follow two rules.

* Half to core. A half_clk register launched at E0 is seen by core logic for
  two core cycles. A core consumer acts on it only in a cycle with half_first
  at 1, so it takes the value at E1 and acts on a pulse once.
* Core to half. A core producer changes what ``engine_port`` reads only
  through registers enabled by half_first. They load at E1, so each value is
  stable for a whole half_clk cycle and is sampled once, at E2.

Both directions are ordinary one-core-cycle paths and need no exception. The
timer also checks each at the same edge for hold (launch and capture at E0),
where the enabled register cannot change. That check is met with delay at the
cost given in section 8.4 rather than waived.

From release 1.1, the eight ERR_RANKS flags in ``rank_state`` are read by
``engine_port`` without a half_first enable. A read must return the flags as
they stood after one core cycle (Typhoon-CST ports and register map, section
9.1), which the sample at E2 of a flag that changed at E1 is, so the path is
an ordinary one-core-cycle path too. The clear follows the first rule. The
flags are on existing core_clk leaves of the rank-state area and on no scan
chain, since the functional ECO that added them keeps every scan connection
of release 1.0 (Release 1.1 functional ECO, in runs/).

5.4 half_clk_phase
------------------

``half_clk_phase`` is a core_clk register, high in the core cycle that ends on
a rising half_clk edge, and is timed against core_clk. The engine samples it on
core_clk and sees 1 at the core edges that are also rising half_clk edges. A
phase output on half_clk could not be sampled reliably on core_clk, because it
would change at the very edges at which it is sampled. The register's output
is ANDed with the core reset, so the phase output falls with rst_n rather than
at the next core edge.

5.5 CA clocks
-------------

ca_clk_a and ca_clk_b are asynchronous to core_clk and to each other. They
clock the capture registers, the FIFO entries and write pointer, and the CA
side of the FIFO reset. The FIFO pointers cross in Gray code through
``sync_2ff``. The capture registers sit on a short branch near the pins
(section 8.2).

5.6 Resets
----------

There are three reset inputs. Each is asserted asynchronously and released
through a ``reset_sync`` in each domain that it resets, as given below. The
behaviour seen at the ports is in Typhoon-CST ports and register map,
section 8.

============= ======================================= ============================================
Reset         Synchronized into                       Alone, it
============= ======================================= ============================================
rst_n         core_clk (core_rst_n), half_clk         Resets all core and half_clk logic and both
              (half_rst_n), both FIFO resets          FIFOs, stops half_clk, starts the sweep
ca_a_rst_n    ca_clk_a and core_clk, through FIFO A's Resets FIFO A on both sides and clears A's
              own reset                               decoder carry and known flags. Bank, rank
                                                      and MR state are kept
ca_b_rst_n    ca_clk_b and core_clk, through FIFO B's The same for B
              own reset
============= ======================================= ============================================

Each FIFO has one reset, asserted by rst_n or by its CA reset and synchronized
into both of its clocks. Both pointers stay at 0 until both sides have seen
the release, so that no word is replayed and no word older than the reset is
decoded. The words that can be lost around a subchannel reset are given in
Typhoon-CST ports and register map, section 8.2, and a command's time offset
is fixed only between FIFO restarts (section 2.5 there). half_rst_n is
released two half_clk edges after half_clk starts. ASAP7 scan flops have no
asynchronous reset, so core logic uses synchronous resets on core_rst_n, and
only the synchronizer flops and each FIFO's write pointer and its Gray copy
have asynchronous ones. The write pointers are cleared by the CA side's
synchronizer reset the moment the FIFO reset is asserted, because a
subchannel reset may come while its CA clock is stopped, and a pointer left
at its old value would be taken by the reader when it leaves reset. The
FIFO then restarts once the CA clock runs again. These six flops a FIFO
have no scan twin and are not on a chain.

A ``reset_sync`` output falls the moment its reset input falls. In release
3.0 each side of a FIFO therefore registers it once, and its synchronously
reset flops (the captured valid bit and the writer's run flag on the CA side,
the read pointer, the read checks, the word and its valid bit on the core
side) and the FIFO_ERR increment take that copy. The reader's pointer
synchronizer is cleared from the same copy, held inactive in scan mode. A
subchannel reset then reaches every one of these flops at one clock edge, and
no word is decoded or counted partly reset while the subchannel's state is
kept. Releases 1.0 to 2.1 take the ``reset_sync`` outputs directly.

5.7 Sweep and handshake outputs
-------------------------------

After a core reset the sweep runs for 256 core cycles (section 3.8).
eng_req_ready stays low until sweep_done has crossed to half_clk. Commands that
complete during the sweep are counted in SLOTS and change no state.

half_clk stops during the core reset, so no half_clk register can clear itself
on a clock edge. ``engine_port`` therefore gates eng_req_ready, eng_rsp_valid
and eng_pred_valid with half_rst_n, the output of the half_clk reset
synchronizer. The three outputs fall at once when rst_n falls, and no port
offers or accepts a transfer while the logic behind it is in reset.

5.8 Modes and scan
------------------

The modes are ``func`` and ``scan_shift``. In func, scan_mode and scan_en are
0. In scan_shift both are 1 by case analysis, and all flops are clocked by
scan_clk through the ``clock_mux`` at each domain root (core, half, ca_a and
ca_b). There are 16 chains, balanced within 10%, stitched by location after
global placement and ordered again by clock leaf once the trees are built. A
chain crosses between clock trees only through a lockup latch, and no chain
ends on a synchronizer's first stage. The lockup latches
and the clock gates are the block's only latches. The macro clock gates take
their test enable from scan_en, so the macro clocks run during shift and the
macros are written with whatever the chains hold. A core reset afterwards
sweeps them. The half_clk gate's test enable is tied low, because the half_clk
mux selects scan_clk behind it in scan mode.

5.9 Skew in scan shift
----------------------

The skew target of 80 ps holds within each functional domain and between
core_clk and half_clk sinks, where data passes between registers of two
trees at speed. In scan_shift, scan_clk reaches the four trees through their
own clock muxes, so its sinks spread over all four. A chain passes from one
tree to another only through a lockup latch, which holds the bit for half a
scan_clk period, so the spread between trees never meets a shift path
directly. The spread of scan_clk is therefore given for each tree and over
all sinks, and is not judged against the 80 ps target. Hold of every shift
path is judged by the sign-off in scan_shift at SS, TT and FF.

The sign-off's clock_skew figure is the largest spread of one clock in one
mode and corner, over all of that clock's register sinks, so in this block
it is the spread of scan_clk over the four trees. The spreads of run
``final-3`` are given below, from the clock arrivals of the sign-off's
timing runs (ps).

======= ========== ========= ========= ========= ========== ==================
Corner  All sinks  core_clk  half_clk  ca_clk_a  ca_clk_b   Earliest, latest
======= ========== ========= ========= ========= ========== ==================
SS      177.2      19.3      3.2       16.3      5.5        ca_clk_a, core_clk
TT      126.9      18.0      3.7       8.9       7.1        ca_clk_a, core_clk
FF      104.0      20.2      4.1       5.9       7.4        ca_clk_a, core_clk
======= ========== ========= ========= ========= ========== ==================

The buffers ahead of the scan_clk inputs of the half_clk and CA muxes (the
scan-branch buffers) are sized at the tree step, on estimated parasitics, to
bring each tree's registers level with the core_clk tree's in scan_shift. In
run ``final-3`` the tree step logged the trees within 5 ps of level, yet the
routed ca_clk_a registers arrive 180 ps before the core_clk registers in
scan_shift at SS (run ``balance-1``). Every shift path between the trees
passes a lockup latch, and shift hold is met at every corner (+10.5 ps at
FF). The figure was 85.3 ps at SS in run ``final-2`` and 81.1 ps in run
``chains-1``.

The balance was lost at global routing. At the tree step one port buffer
drove the scan_clk inputs of all four muxes over one long net, with an
estimated slew of 400 to 540 ps at SS, and the scan-branch buffers were
sized against the delay of that net. The repair after global routing then
split the net with two BUFx2 cells, one ahead of the core_clk and half_clk
muxes and one ahead of the ca_clk_b branch, and left the ca_clk_a branch on
the port buffer's net. The core_clk side gained a buffer of 91 ps, and the
ca_clk_a side lost the long wire that its buffers had been sized to follow.
The scan-branch buffers kept their type, count and place to the final
layout, the trees below the muxes kept their insertion within 11 ps, and
hold repair left the scan_clk path alone. The steps of the tree hook that
follow the sizing had already moved the branches about 31 ps early.

The mean scan_clk arrival of each tree's registers in scan_shift at SS is
given below for each stage of the 1.0 layout (run ``balance-1``, late
arrivals in ps, macros and clock gates left out).

============================ ========= ========= ========= ========= ==============
Stage, parasitics            core_clk  half_clk  ca_clk_a  ca_clk_b  ca_clk_a early
============================ ========= ========= ========= ========= ==============
Tree step, estimated         419.5     376.0     381.6     377.7     37.9
Routed, estimated            450.8     394.8     252.3     368.9     198.5
Routed, extracted            388.7     342.1     208.9     280.6     179.8
Final, sign-off extraction   390.1     341.8     210.3     277.4     179.8
============================ ========= ========= ========= ========= ==============

The 592 hold-repair cells on the FIFO read side are needed in scan_shift
alone, most at SS. In func, hold between each CA clock and core_clk is left
to the synchronizers, and the functional repair pass found hold met
(+10.9 ps) and inserted nothing. In scan_shift the early CA trees launch
into core_clk registers, and before the shift repair pass the routed layout
missed hold by 137.4 ps at SS, 101.4 ps at TT and 85.3 ps at FF. The pass
inserted 670 cells, of which 345 (ca_clk_a) and 247 (ca_clk_b) pad paths
into the taken_entry flops and 27 pad paths into the write-pointer
synchronizers.

For the next full implementation, the scan-branch step of
``flow/post_cts.tcl`` moves to the end of the hook, after the macro clock
branches and repair. It first repairs the slew of the net from the scan_clk
port buffer to the muxes, with scan_clk's case analysis released, then
sizes the buffers, and then marks every cell from the port buffer to the
mux inputs dont_touch, so that later repair leaves the branches as sized.
The routed trees are then expected within about 30 ps of level, and the
spread over all registers at about 50 ps at SS, against 192 ps by the
measure of run ``balance-1``. The CA launches move about 180 ps (ca_clk_a)
and 110 ps (ca_clk_b) later at SS, which leaves those shift paths about
+40 ps at SS and +10 ps at FF without padding, so most of the 619 cells
are expected to go. The derivation is in Scan clock balance of release 1.0,
section 4. The 1.0 layout stays as released.

5.10 Macro clock balance (next implementation)
----------------------------------------------

Each macro clock pin is driven by a clock gate of its own, and the gates of
one macro array (the bank tables, the histograms or the MR image of a unit)
hang on a branch buffer of their own, fed from the root buffer of the
core_clk tree. The tree step balances each gate as a register sink and then
pads a branch or a gate whose macro is early, so that the macro stands about
12 ps ahead of the mean register of its clock (section 8.5). Both are judged
on placement estimates, and no step moves a macro that is late.

In release 2.0 the latest core_clk sink after routing is the read clock of
u_bank_tracker_a.g_macro[1].u_histogram, and the earliest is a write clock
of tracker B's histograms, 15.0 ps ahead of the register mean. The core_clk
skew is therefore 40.7 ps at SS with the flow's extraction (41.3 ps by the
sign-off's parasitics, 27.0 ps in run ``s7200-r2``). The gate and the pin of
that read clock stand 36 um apart, where release 1.0 has them, but the
router took the net between them over the array on M7 and M6 for 114 um,
where 1.0 has 39 um on M6. The arrival of the read clock against the
register mean at SS is given below for each stage (run ``skew-trace-1``).

========================== ============= ================= ==============
Stage, parasitics          Gate-to-pin   Read clock after  core_clk
                           wire (ps)     the mean (ps)     spread (ps)
========================== ============= ================= ==============
Tree step, estimated       30.9          3.7               64.7
Global route, estimated    38.7          17.7              50.6
Routed, extracted          48.7          25.7              40.8
========================== ============= ================= ==============

At the tree step the spread came from other macros of the same unit, which
were late by up to 48.7 ps at SS, one of them with its gate placed 86 um
from its pin. The hold cells sized against those late clocks are surplus
once routed (Hold cells, core_clk skew and spare flops of 2.0, section 3).

For the next full implementation the macro clocks are balanced as follows.

* Before the tree step, each macro clock gate is placed in the row nearest
  its macro's clock pin, at most 10 um from it, and fixed there, so that the
  gate-to-pin net stays at the pin's edge of the array. The branch buffer
  then sits among the gates as now.
* After global routing, the grade's hook that rebuilds the scan_clk branches
  also times each macro clock pin against the mean register of its clock on
  global-route estimates at SS. A macro more than 20 ps ahead is padded as
  at the tree step, and a macro behind the mean stops the step with its
  name, so that a detour is mended before detailed routing rather than found
  at sign-off.

With every macro between 0 and 20 ps ahead of its register mean, the
core_clk skew is the register spread widened by at most 20 ps on the early
side. On the routed registers of 2.0 (235.3 to 256.6 ps around a mean of
244.7 ps at SS) that is about 32 ps. The 2.0 layout stays as released.

6. Floorplan
============

6.1 Arrangement
---------------

The outline is a rectangle of width to height 1.5:1 at 52% starting
utilization, sized in section 8.10. Data flows from the south edge to the
north edge, with subchannel A in the west half and B in the east half. The
final die, the macro positions, the pins and the supply landing points are
given in Typhoon-CST floorplan and power grid, which this section does not
repeat.

* CA capture and the FIFO sit against the south edge under their pins, with
  the decoder just north of them.
* Each subchannel's eight two-port macros form a 2 x 4 array in the outer
  north part of its half. Pairs face each other (MY beside R0), so two macros
  share one pin channel of about 7 um.
* The MR macro sits against the outer edge, south of the array.
* Rank state and the tracker pipelines fill the inner part of each half. The
  predictor, the half_clk logic and the engine port registers sit in the north
  centre, between the two arrays.
* The core_clk, reset and scan pins are on the west edge, with the scan ports
  near where the chains start and end.

6.2 Pins
--------

The pin groups are given below. Ports run in the order given from west to
east on the north and south edges (on M5), and from south to north on the west
edge (on M4). The final coordinates are in Typhoon-CST floorplan and power
grid, section 4.

====== ============================== ===================================================== =====
Edge   Place                          Ports, in order                                       Count
====== ============================== ===================================================== =====
South  West half, between the MR      ca_a_rst_n, ca_a_valid, ca_a_word[0:31], ca_clk_a,    67
       macro and the centre           ca_a_word[32:63]
South  East half, between the centre  ca_b_rst_n, ca_b_valid, ca_b_word[0:31], ca_clk_b,    67
       and the MR macro               ca_b_word[32:63]
North  Centre, between the arrays     half_clk_phase, eng_req_valid, eng_req_ready,         167
                                      eng_req_data[0:31], eng_rsp_valid, eng_rsp_ready,
                                      eng_rsp_data[0:63], eng_pred_valid, eng_pred_ready,
                                      eng_pred_data[0:63]
West   Between the MR macro and the   scan_in[0:15], scan_mode, scan_en, scan_clk,          37
       array of subchannel A          core_clk, rst_n, scan_out[0:15]
====== ============================== ===================================================== =====

Each CA clock pin sits near the middle of its 67 pins to keep the capture
branch short. The pin density is low on all edges (at most 167 pins on an edge
of well over 150 um).

6.3 Routing layers
------------------

Signals route on M1 to M7. The macros block M1 to M4. The top level reserves
every third M7 track over the block for the buffer's DQ and CA routes, so the
block routes M7 only on the other two (ASAP7 M7 runs north to south at a
64 nm pitch, so one track in every 192 nm is reserved). The reserved tracks
are routing blockages in the block's layout and stay open in its abstract,
where the block's own M7 wiring is obstructed. M5 and M6 therefore carry most
of the traffic over and between the macros, and the channels between macro
pairs must be sized for it. The layers that the router uses and its settings
are given in Typhoon-CST floorplan and power grid, section 8.

6.4 Power grid
--------------

The grid is M1 and M2 rails with M5 and M6 straps, which also cross the
macros' M4 supply pins. The supply pins are M7 straps at a fixed pitch, placed
on the block's own tracks, so that the top can land on them from M8 without
touching a reserved track. Sign-off feeds the grid at those landing points,
not over all straps. The strap widths, pitch and landing points are given in
Typhoon-CST floorplan and power grid, section 5. The wrappers gate each macro
clock by its access to keep the macros' clock power small.

7. Targets
==========

The targets of the specification are given below, unchanged. None is relaxed
anywhere in this plan.

========================= ==================================================== ========================
Target                    Value                                                Judged by
========================= ==================================================== ========================
Frequency                 core_clk and ca_clk 850 MHz, half_clk 425 MHz,       Sign-off timing
                          scan_clk 100 MHz
Setup                     SS (0.63 V, 100 C) with OCV, both modes              Sign-off timing
Hold                      SS, TT and FF, both modes                            Sign-off timing
Uncertainty               Setup 35 ps, hold 8 ps                               Sign-off timing
Skew                      80 ps within each domain and between core_clk and    Project script
                          half_clk sinks
Insertion delay           core_clk and ca_clk 350 ps, half_clk 420 ps          Project script
CA inputs                 Valid 620 ps after the ca_clk edge at the pin,       Sign-off timing
                          held 120 ps
Engine inputs             Input delay 940 ps, 60 ps minimum, on half_clk       Sign-off timing
Engine outputs            Output delay 1,060 ps, receiver hold 40 ps, on       Sign-off timing
                          half_clk
Hold buffers              Under 10% of standard-cell area                      Project script
Vt mix                    SLVT at most 25% of cells, LVT free                  Project script
Outline                   Rectangle 1.5:1, starting utilization 52%            Project script
Routing                   Signals on M1 to M7, every third M7 track reserved   Sign-off and project
                                                                               script
Static IR drop            2% per rail, with 1.5 mW per two-port macro and      Sign-off IR drop
                          1.0 mW per single-port macro
Throughput                Four CA slots per subchannel every core cycle,       Sign-off bench
                          never stalling
Query latency             At most 5 half_clk cycles without contention         Sign-off bench
Scan                      16 chains balanced within 10%, lockup latches the    Project script
                          only latches besides clock gates
Size                      About 50,000 instances and 18 macros (estimates)     Sign-off cell count
========================= ==================================================== ========================

The size estimate is not met. The block synthesizes to 81,499 standard cells
and the 18 macros at the setting nearest the estimate (section 1), 1.6 times
the estimated instances. Section 8.12 gives the cause and the corrected planned
size.

8. Derived sizes and margins
============================

The figures in this section are arithmetic on the targets and on cell figures
read from the ASAP7 libraries, and are estimates unless they name a run. The
areas come from the synthesis of the frozen RTL, 81,931 standard cells and
18 macros (run ``build/synth`` of run ``final-2``). The measured figures of the whole sign-off runs
are given in Release sign-off records and the integration notes, each with
its run.

8.1 Cell figures
----------------

The cell figures used below are given here. Macro figures come from a typical
view only.

=============================== ============= ============= =================================
Item                            SS            FF            Note
=============================== ============= ============= =================================
LVT flop clock-to-Q             50 to 60 ps   about 30 ps   FF read at light load
LVT flop setup                  20 to 30 ps
LVT flop hold                   as FF         10 to 20 ps   20 ps used at both
Buffer                          15 to 25 ps   6 to 10 ps    8 ps used at FF, ratio about 0.4
Macro clock-to-output           218 ps        218 ps        Typical view at all corners
Macro setup and hold            50 ps         50 ps         Typical view at all corners
Derate                          5%            5%            10% on the macros
=============================== ============= ============= =================================

8.2 CA input window
-------------------

The CA inputs are timed against ca_clk at the pin, so the capture branch's
insertion L counts against the 120 ps hold. The data is valid at the pin from
620 ps after one edge to 120 ps after the next, a window of
1,176 + 120 - 620 = 676 ps. The capture registers sit on a branch of about
L = 150 ps at SS, about 60 ps at FF. With d the pin-to-register delay, the
budget is given below.

======== ====== ==================================================== ===========================
Check    Corner Arithmetic                                           Result
======== ====== ==================================================== ===========================
Setup    SS     1,176 + 0.95 x 150 - 620 - 30 - 35                   d up to 633 ps (derated)
Hold     SS     1.05 x 150 + 20 + 8 - 120                            d at least 66 ps (derated),
                                                                     69 ps before derate
Hold     FF     1.05 x 60 + 20 + 8 - 120                             -29 ps, met by any path
======== ====== ==================================================== ===========================

Hold at SS binds, because the insertion grows faster than the 120 ps that the
pin gives. Each CA input therefore gets about 70 ps of delay at SS (the port
buffer and two or three buffers). That leaves about 560 ps of setup slack at
SS, and the same chain (about 28 ps at FF) leaves about 55 ps of hold slack at
FF. With the branch at the 350 ps ceiling instead, each input would need about
290 ps at SS, 12 or more buffers, which is why the capture branch is kept short.

8.3 Engine ports
----------------

The engine ports are timed against half_clk (2,352 ps) from the mean clock
arrival at the port registers, so insertion does not count. The port registers
are placed within 30 ps of that mean, and the budget below allows for it.

========= ====== ========================================================== ===========================
Port      Corner Arithmetic                                                 Left inside
========= ====== ========================================================== ===========================
Input     SS     2,352 - 940 - 30 (setup) - 35 - 30 (offset)                1,317 ps, pin to register
Input     FF     60 + d - 20 (hold) - 8 - 30 (offset)                       d >= -2 ps, met. The port
                                                                            buffer alone leaves +10 ps
Output    SS     2,352 - 1,060 - 35 - 30 (offset) - 63 (clock-to-Q)         1,164 ps, register to pin
Output    FF     40 + 8 (arrival needed) against 0.95 x (30 + 8) - 30       12 to 42 ps short with one
                                                                            buffer
========= ====== ========================================================== ===========================

Each output must reach the pin no earlier than 48 ps after the mean edge. A
register 30 ps early with one buffer gets there after about 6 ps, and one on
the mean after about 36 ps. Each of the 131 engine outputs is therefore
registered, driven through the port buffer and given 12 to 42 ps of extra
delay at FF (two to five buffers). That costs 30 to 105 ps at SS, well inside
the 1,164 ps. The three gated handshake outputs also pass an AND gate, which
helps hold.

half_clk_phase does not fall under the engine budgets. It is a core_clk output
under the default port rule (output delay up to 40% of 1,176 ps, 470 ps),
which leaves 1,176 - 470 - 35 - 63 = 608 ps for its path at SS.

8.4 Core and half_clk paths
---------------------------

The paths between core_clk and half_clk registers get one core cycle for
setup. Their hold is costed at the full 80 ps of skew between core_clk and
half_clk sinks, as given below.

====== ====== ============================================= ==========================================
Check  Corner Arithmetic                                    Result
====== ====== ============================================= ==========================================
Setup  SS     1,176 - 63 - 30 - 35 - 80                     968 ps for logic and hold delay
Hold   FF     80 + 20 + 8 - 0.95 x 30                       About 80 ps to add (84 ps before derate),
                                                            about ten buffers a bit
Hold   FF     The same at 40 ps of skew                     About 40 ps to add, about five buffers
====== ====== ============================================= ==========================================

About 700 bits cross. From core to half_clk these are five answers of 65 bits,
the prediction (65), the status counters (224) and three status bits. From
half_clk to core they are the query (33), the configuration (49), clear and
pred_take. Whatever skew the tree reaches below 80 ps at FF lowers the added
delay by the same amount. The half_clk tree starts at its clock gate next to
the core_clk root (section 5.2), so the two trees differ only below that
point. Ten FF buffers are about 200 ps at SS, inside the 968 ps.

8.5 Macro pins
--------------

A macro input needs 50 ps of hold at every corner, because its view is typical
only. With the 10% derate and 8 ps of uncertainty the data must arrive
50 x 1.1 + 8 = 63 ps after the macro's clock edge.

The macro clock pins are clocked at most 20 ps ahead of their flops at SS.
A lead made with buffers grows toward SS and shrinks toward FF (to about 8 ps),
and it must stay inside the 80 ps skew target to both the core flops and the
half_clk sinks. Where the half_clk sinks arrive after the core flops, a lead
of 20 ps leaves them 60 ps. The clock gate in each macro's clock path is part
of the branch whose arrival is set this way.

========================== ====== ======================================== ===============================
Path                       Corner Arithmetic                               Result
========================== ====== ======================================== ===============================
Flop to macro, hold        FF     63 - 8 (lead) - 0.95 x 30                About 27 ps to add (28 before
                                                                           derate), three or four buffers
Flop to macro, hold        SS     63 - 20 - 0.95 x 55                      Met
Flop to macro, setup       SS     1,176 - 20 - 63 - 55 - 35                1,003 ps for logic and delay
Macro to flop, setup       SS     1,176 + 20 - 240 - 30 - 35               891 ps for wire and logic
========================== ====== ======================================== ===============================

About 1,440 macro input nets need this delay, counting one driver per mask
field (83 nets on a bank-table macro, 78 on a histogram macro, 74 on an MR
macro).

8.6 Hold-buffer area
--------------------

The hold-buffer estimate is given below, costed at BUFx2 (0.073 um^2).

==================== ================== ============= ================ ==============
Cause                Nets               Buffers a net Buffers          Area (um^2)
==================== ================== ============= ================ ==============
Macro inputs         1,440              3 to 4        4,320 to 5,760   315 to 420
Core and half_clk    700                5 to 10       3,500 to 7,000   256 to 511
CA inputs            130                2 to 3        260 to 390       19 to 28
Engine outputs       131                2 to 5        262 to 655       19 to 48
Shift paths          about 16,400 flops 0.1 to 0.25   1,640 to 4,100   120 to 299
Total                                                 9,982 to 17,905  729 to 1,306
==================== ================== ============= ================ ==============

The standard-cell area is 11,133 um^2 at synthesis without the macros (run
``build/synth``). The swap of about 16,400 flops to scan flops adds 0.073 um^2
each, about 1,200 um^2, which gives about 12,300 um^2 before hold buffering.
Hold buffers then come to about 6% to 11% of standard-cell area against the
limit of 10%. The estimate exceeds the limit only at its upper end, with the
skew between core_clk and half_clk sinks near 80 ps at FF and many shift paths
needing a buffer. The crossings and the shift paths therefore decide this
target. The breakdown by cause from the routed database replaces this
estimate.

8.7 Vt
------

Synthesis maps flops and logic to LVT, and hold buffers are LVT as well. The
cells in ``clock_gate``, ``clock_mux`` and the half_clk buffer are RVT
(section 2.1), which the specification does not restrict. SLVT is used only
where a path misses setup at SS, chiefly in the rank-state loop and the
decoder, and on at most 25% of cells. Hold buffers stay LVT, because a faster
buffer gives less delay for its area. The clock trees and the Vt of the clock
cells are set in the layout (Typhoon-CST floorplan and power grid, section
7.1).

8.8 Query latency
-----------------

A query without contention must raise eng_rsp_valid at most 5 rising half_clk
edges after the edge that accepted it. With H0 the accepting edge (core edge
E0), the edges of a bank query are counted below.

========== ========== =============================================================
half_clk   Core edge  Event
========== ========== =============================================================
H0         E0         Request accepted. query_valid and query_data are loaded
           E1         The tracker takes the query (end of the half_first cycle)
H1         E2         Macro read in a read slot that no ACT takes
           E3         Read data registered
H2         E4         RAA correction and forwarding from entries in flight done
           E5         Answer register loaded (end of the half_first cycle)
H3         E6         engine_port registers the answer. eng_rsp_valid rises
========== ========== =============================================================

A bank query and an MR query (read, then forwarding from the last-written
word) take 3 half_clk cycles, a rank query 2, and a register access 1. The two
spare half_clk cycles absorb an extra stage in ``engine_port`` or a few core
cycles of waiting for a read slot. The testbench's latency run measures 3
half_clk cycles as the longest uncontended answer (sign-off bench check, run
``signoff_bench4``).

8.9 Prediction stream
---------------------

The engine stream carries at most one prediction per half_clk cycle, which is
0.5 per core cycle. After a take at H0, pred_take is seen in the half_first
cycle, the predictor advances at E1 and the next prediction is sampled at H1,
so the stream can run at that full rate. Closed-page traffic at full data rate
gives one column command, and so one close, every two core cycles on each
subchannel, 1.0 per core cycle for the block. That is twice what the stream
carries, so a programmable minimum length (PRED_MIN), one rank-level
prediction for each PREab and REFab, and the queue that drops the oldest event
keep the stream to the longest windows.

8.10 Outline
------------

The macro area is 16 x 8.36 x 28 + 2 x 16.72 x 42 = 3,745 + 1,404 =
5,150 um^2. Utilization counts the macros with the cells. With A the
synthesized standard-cell area, the floorplan script derives the outline by
the formulas below and then adjusts the core top to the macro arrays'
placement grid (Typhoon-CST floorplan and power grid, section 1).

::

    core area = (A + 5,150 um^2) / 0.52
    height    = sqrt(core area / 1.5)
    width     = 1.5 x height

For the 81,949-cell netlist (A = 11,133 um^2) the script gives a die of 218.1
x 145.4 um with 0.54 um margins around the core (run ``build/flow``). The
final die is given in Typhoon-CST floorplan and power grid, section 1. The
outer column holds the two-port array (two rows of 28 um) above the MR macro
(42 um), 98 um of macro before channels and the capture rows, so the
arrangement of section 6.1 needs a height of about 110 um, which that die
exceeds. The utilization and the ratio are not changed to fit the arrangement.

8.11 IR drop
------------

Static IR drop must stay under 2% per rail, 14 mV at the 0.7 V typical
supply. This is the block's own share, measured from its M7 landing points to
every cell. The drop of the top's grid down to those points adds to it and is
budgeted at the top level. The load is the workload's power, which includes
the macros' clock energy from Liberty, plus the specification's 1.5 mW for
each of the 16 two-port macros and 1.0 mW for each of the 2 single-port
macros (26 mW, 37 mA per rail at 0.7 V). The workload's own power comes from
the sign-off's power check, which takes its activity from the bench's
workload run (34.2 us). It gave 63.9 mW in run ``final-2``, 34.7 mW of it in
the macros, and a drop of 0.94% (6.5 mV).

8.12 Planned size
-----------------

The synthesized netlist (run ``build/synth`` of run ``final-3``, on the RTL
of commit ca23c4b) has 81,499 standard cells, 16,411 of them registers, and
the 18 macros. The specification estimates about 50,000 instances. This
plan therefore corrects the planned size to about 82,000 standard cells and
18 macros at synthesis, and about 90,000 cells after placement (89,396
placed in run ``final-3``). The netlist of the frozen RTL had 81,931
standard cells (run ``final-2``).
The targets of section 7 are unchanged, and the design was neither padded nor
cut to reach a size.

Registers and named cells count with the unit that their instance name
begins with. Synthesis flattens the block and numbers every combinational
cell, so such a cell counts with the unit of the nearest register, macro or
clock gate in its fan-out, by the number of cells between them. Where two
units are equally near, the one listed first in the table below takes the
cell. A cell whose fan-out reaches no register, because it drives output ports
only, counts with the nearest unit in its fan-in. The fan-out of 63,076 of the
65,044 numbered cells (97.0%) reaches a single unit, so the rule decides the
unit of the other 3% only. The layout picture colours the final netlist's
cells by the same rule.

The cells of each unit are given below. This table and the two that follow
are generated by ``scripts/size_by_unit.py`` from the netlist of run
``build/synth``, which also checks their totals against the synthesis report.

================ ========= =========== ====== ====== ======
Unit             Registers Logic cells  Cells  Share Macros
================ ========= =========== ====== ====== ======
u_ca_capture_a         575         749  1,324   1.6%
u_ca_capture_b         575         739  1,314   1.6%
u_ca_decoder_a         359         659  1,018   1.2%
u_ca_decoder_b         359         670  1,029   1.3%
u_rank_state         1,110       4,816  5,926   7.3%
u_bank_tracker_a     5,059      20,328 25,387  31.2%      8
u_bank_tracker_b     5,059      20,370 25,429  31.2%      8
u_mr_image_a           633       4,614  5,247   6.4%      1
u_mr_image_b           633       5,052  5,685   7.0%      1
u_idle_predictor     1,772       5,956  7,728   9.5%
u_engine_port          269       1,119  1,388   1.7%
u_clock_reset            7          15     22   0.0%
top                      1           1      2   0.0%
Total               16,411      65,088 81,499 100.0%     18
================ ========= =========== ====== ====== ======

The two bank trackers hold 50,816 cells, 62% of the block, and the rest of
the block alone is 30,683 cells. Each tracker keeps the per-bank flops of
section 3.3 for its 128 banks. They are counted by field below.

=========== =========== ===== =====
Field       Bits a bank Banks Flops
=========== =========== ===== =====
bank_open             1   128   256
act_age               2   128   512
epoch_age             2   128   512
close_time            8   128 2,048
close_age             2   128   512
close_valid           1   128   256
Total                16   256 4,096
=========== =========== ===== =====

Every core cycle, each bank's next state is chosen from the four commands of
the cycle. Each of the four entries is decoded against all 128 banks of its
tracker, the open bit passes through the entries in bus order, and the close
time, the ages and the valid bit take the last entry that hits the bank. The
read-modify-write pipeline carries up to four macro accesses a cycle, one for
each macro pair, and its stages hold a full access record for each of the
four. The cells of each tracker are split below by the register group that
the same rule reaches.

================================= =========== ======= =========== =======
Group                             Registers A Logic A Registers B Logic B
================================= =========== ======= =========== =======
Per-bank flops and their update         2,048   9,085       2,048   9,121
Read-modify-write pipeline              2,452   7,907       2,452   7,942
Macro inputs and clock gates                0     910           0     917
Queries, events, errors and sweep         559   2,426         559   2,390
================================= =========== ======= =========== =======

The per-bank flops and their four-entry update come to 22,302 cells in both
trackers, about 87 cells a bank (16 flops and 71 cells of update logic). The
four-access pipelines add 20,753 cells. These two parts alone are 43,055
cells, 86% of the estimate, which is why the block misses it at any
setting of LOGICAL_RANKS.

9. Speed grade DDR5-7200 (release 2.0)
======================================

Release 2.0 is the DDR5-7200 speed grade of the block. It has the function
of release 1.1, ERR_RANKS included, cycle for cycle, with core_clk at
900 MHz, a quarter of the 3,600 MHz DRAM clock. The block is synthesized and
laid out anew in the outline and with the pins of release 1.0, so that the
top takes it in place of release 1.0 or 1.1 without change. The PHY and the
engine keep their budgets in time, and the block absorbs the shorter period.

The targets of section 7 hold for release 2.0 apart from the clock rates
(section 9.1), the macro power (section 9.6) and the outline, which is given
rather than sized (section 9.7). The limits of the grade are locked in its
sign-off limits. The figures in this section are arithmetic on those limits
and on the cell figures of section 8.1, and are estimates unless they name a
run.

9.1 Clocks
----------

The periods of release 2.0 are given below. Each clock keeps the source,
insertion target and use of section 5.1.

================== ================= ================= =========
Clock              Releases 1.0, 1.1 Release 2.0       Frequency
================== ================= ================= =========
core_clk           1.176 ns          1.111 ns          900 MHz
half_clk           2.352 ns          2.222 ns          450 MHz
ca_clk_a, ca_clk_b 1.176 ns          1.111 ns          900 MHz
scan_clk           10 ns             10 ns             100 MHz
================== ================= ================= =========

half_clk is still core_clk divided by two on the block, by the clock gate of
section 5.2. The uncertainty stays at 35 ps for setup and 8 ps for hold on
every clock in both modes, and the derate at 5% (10% on the macros).

9.2 Behaviour at the ports
--------------------------

A user of release 1.1 sees no change at the ports of release 2.0 other than
the clock rate. The ports, the register map with its reset values, the
encodings, the ordering rules and the behaviour counted in core and half_clk
cycles are those of Typhoon-CST ports and register map, ERR_RANKS included
(section 9.1 there). The block takes four CA slots a core cycle on each
subchannel without stalling, and answers a query without contention within
5 half_clk cycles. The sign-off bench judges both at the grade's period.

Every time that the block keeps or reports is counted in core cycles, and
only its length in nanoseconds changes. The quantities that a user may hold
in nanoseconds are given below.

===================================== =========== ===========
Quantity                              Release 1.1 Release 2.0
===================================== =========== ===========
One count of TIME (core cycle)        1.176 ns    1.111 ns
TIME[15:0] wrap, 65,536 cycles        77.1 us     72.8 us
Sweep after a core reset, 256 cycles  301 ns      284 ns
Query latency limit, 5 half_clk       11.8 ns     11.1 ns
===================================== =========== ===========

TFAW, PRED_MIN and RANK_PRED_LEN are counted in core cycles as well, and
software programs them for the DRAMs' timing at 1.111 ns a count. Their reset
values are unchanged. The tracker's assumption of tRCD and tRAS of at least
four core cycles (section 3.6) means 4.4 ns at this grade. The ID register
reads 0x7C57 in both releases, so software cannot tell the grade from the
registers.

9.3 CA inputs
-------------

The CA inputs keep their budget at the pin. The data is valid 620 ps after
the forwarded ca_clk edge and is held 120 ps after the next. Derived as in
section 8.2, the window at the pin is 1,111 + 120 - 620 = 611 ps (676 ps in
release 1.0). Of that, 1,111 - 620 = 491 ps lie before the capturing edge,
against 556 ps in release 1.0, before uncertainty. With the capture branch at
about L = 150 ps at SS and 60 ps at FF, and d the pin-to-register delay, the
budget is given below.

======== ====== ==================================== ============================ ==============
Check    Corner Arithmetic                           Release 2.0                  Release 1.0
======== ====== ==================================== ============================ ==============
Setup    SS     1,111 + 0.95 x 150 - 620 - 30 - 35   d up to 568 ps (derated)     d up to 633 ps
Hold     SS     1.05 x 150 + 20 + 8 - 120            d at least 66 ps (derated),  The same
                                                     69 ps before derate
Hold     FF     1.05 x 60 + 20 + 8 - 120             -29 ps, met by any path      The same
======== ====== ==================================== ============================ ==============

The hold checks do not depend on the period, so each CA input keeps its
delay of about 70 ps at SS. The shorter period comes out of the setup slack,
which falls from about 560 ps to about 500 ps at SS. The capture branch is
kept short, as in release 1.0.

9.4 Engine ports
----------------

The engine ports keep their budgets in time on half_clk. Inputs have an
input delay of 940 ps with 60 ps minimum, and outputs an output delay of
1,060 ps with 40 ps of receiver hold. All of the 130 ps that the half_clk
cycle loses is therefore taken from the part inside the block. That part is
derived below as in section 8.3, first as the period less the outside budget
and then less setup, uncertainty, the 30 ps register offset and clock-to-Q.

====== ====== ========================================== ============== ================ ================
Port   Corner Arithmetic                                 Period less    Left inside      Release 1.0
                                                         outside budget
====== ====== ========================================== ============== ================ ================
Input  SS     2,222 - 940 - 30 (setup) - 35 - 30         1,282 ps       1,187 ps, pin    1,412 ps and
              (offset)                                                  to register      1,317 ps
Output SS     2,222 - 1,060 - 35 - 30 (offset) - 63      1,162 ps       1,034 ps,        1,292 ps and
              (clock-to-Q)                                              register to pin  1,164 ps
Input  FF     60 + d - 20 (hold) - 8 - 30 (offset)                      d >= -2 ps, met  The same
Output FF     40 + 8 (arrival needed) against                           12 to 42 ps      The same
              0.95 x (30 + 8) - 30                                      short with one
                                                                        buffer
====== ====== ========================================== ============== ================ ================

An input thus leaves about 1,280 ps of the 2,222 ps cycle to the block, and
1,187 ps from pin to register once the register's own terms are taken off.
An output leaves about 1,160 ps, and 1,034 ps from register to pin. The hold
delay of two to five buffers on each of the 131 outputs (section 8.3) costs
30 to 105 ps at SS and stays well inside the 1,034 ps.

9.5 Core-cycle paths
--------------------

Paths between core_clk and half_clk registers keep one core cycle for setup,
now 1,111 ps, under the two rules of section 5.3, and need no exception. The
core_clk budgets of sections 2.2 and 8.3 to 8.5 are derived again at
1,111 ps below. Their hold costs do not depend on the period and are
unchanged.

==================== ===================================== ========================== ===================
Path (SS)            Arithmetic                            Release 2.0                Release 1.0
==================== ===================================== ========================== ===================
Core and half_clk    1,111 - 63 - 30 - 35 - 80             903 ps for logic and hold  968 ps
                                                           delay
Rank-state loop      1,111 - 63 - 30 - 35                  983 ps, about 930 ps after 1,048 ps, about
                                                           the 5% derate              1,000 ps
Flop to macro        1,111 - 20 - 63 - 55 - 35             938 ps for logic and delay 1,003 ps
Macro to flop        1,111 + 20 - 240 - 30 - 35            826 ps for wire and logic  891 ps
half_clk_phase       1,111 - 444 (40%) - 35 - 63           569 ps                     608 ps
==================== ===================================== ========================== ===================

Every core_clk path loses 65 ps. The routed layout of release 1.0 had
34.7 ps of setup slack at SS (run ``final-4``), so at 1,111 ps it would miss
by about 30 ps, and release 2.0 must gain at least that on its worst paths.
The ten FF hold buffers that a crossing bit may need (about 200 ps at SS) fit
within the 903 ps.

9.6 Macro power and IR drop
---------------------------

The macro power that the IR-drop check adds to the workload's power scales
with frequency from the figures of section 8.11. It is given below.

================= ===== ========== ========== =========
Master            Count At 850 MHz At 900 MHz Total
================= ===== ========== ========== =========
fakeregfile_64x64 16    1.5 mW     1.59 mW    25.44 mW
fakeram_256x64    2     1.0 mW     1.06 mW    2.12 mW
Total             18                          27.56 mW
================= ===== ========== ========== =========

That is 39.4 mA per rail at 0.7 V, against 37 mA for release 1.0. The limit
stays at 2% per rail (14 mV), measured as in section 8.11, and the grid,
its supply pins and its landing points are those of release 1.0. Run
``final-4`` gave 0.95% (6.6 mV) at 62.6 mW, and the same grid with the whole
load scaled by 900/850 gives about 1.0%.

9.7 Outline and pins
--------------------

Release 2.0 takes the outline of release 1.0 as it is and does not derive it
again from its cell area (section 8.10). The rules below make it a drop-in
for releases 1.0 and 1.1.

============ ==================================================================
Item         Rule for release 2.0
============ ==================================================================
Die          0, 0 to 225.666, 150.412 um (33,943 um^2, width to height 1.500)
Core         0.540, 0.540 to 225.126, 149.872 um
Signal pins  The 338 ports of release 1.0, with their names, directions, edges,
             layers, order and positions (section 6.2, and Typhoon-CST
             floorplan and power grid, section 4)
Abstract     Every pin equal to release 1.0's in name, layer and shape, the 84
             M7 supply pin shapes included (340 pins in the abstract of run
             ``final-4``)
M7           Every third track reserved over the block and left open in the
             abstract, as in section 6.3
Supply       Straps, supply pins and landing points of release 1.0
             (Typhoon-CST floorplan and power grid, section 5)
============ ==================================================================

The pin positions are those of the pin order of release 1.0, and the
sign-off compares the ports, pins, pin order and outline with the final
layout of release 1.0. The outline is not sized again from the cell area,
so the starting utilization is what the 2.0 netlist gives in the fixed core.
It is still held to the 52% target of section 7 within one point, and is
given with and without the spare cells.

9.8 Spare cells
---------------

Release 2.0 carries spare cells for later metal-only changes. They stand in
groups on a regular grid over the core rows. The grid pitch is halved in
both directions over the rank state, the two tracker pipelines and the
engine port. A grid point on a macro, its halo or a pin channel gets no
group. Each group is one run of 90 sites in a row and holds the cells below,
as the 2.0 layout has them.

============ =========================================== ===== ==========
Function     Cells                                       Count Width (um)
============ =========================================== ===== ==========
Flop         DFFHQNx1_ASAP7_75t_R, without scan          2     2.160
NAND2        NAND2x1_ASAP7_75t_L                         1     0.324
NOR2         NOR2x1_ASAP7_75t_L                          1     0.324
Inverter     INVx2_ASAP7_75t_L                           2     0.432
2:1 mux      AO22x1_ASAP7_75t_L with INVx1_ASAP7_75t_L   2     0.648
             on the select
AOI22        AOI22x1_ASAP7_75t_L                         1     0.540
Buffer       BUFx2_ASAP7_75t_L                           1     0.270
Tie-off      TIELOx1_ASAP7_75t_L                         1     0.162
Total                                                    11    4.860
============ =========================================== ===== ==========

The spare script places the x1 sizes of the NAND2, NOR2 and AOI22 and LVT
flops. The repair of the tree step then swapped the flops to RVT, so the
flops of the 2.0 layout are RVT and every other spare is LVT. A metal-only
change must map its logic to exactly these masters, since a spare given
another master or Vt counts as a removed and an added cell and changes the
base layers. Before release 2.1 this table gave NAND2xp5, NOR2xp67 and
AOI22xp5 and LVT flops, which the layout never had.

A group covers 1.31 um^2 (132.53 um^2 for the 101 groups of run
``s7200-r2``). The groups come to about 1% of the standard-cell
area, and the grid pitch is set to meet that share. At the 12,954 um^2 of
run ``final-4`` that is about 106 groups and 1,170 cells, which the cell
ceiling of 100,000 easily takes.

Spare cells are placed by the layout flow and are not in the RTL or the
synthesized netlist. Their instance names begin with ``spare_``. The
gates are marked dont_touch and the flops are not (see below), and the scan swap, the chain stitching and every step that
removes cells driving nothing must leave them alone, because the swap
otherwise rebuilds a DFFHQNx1 as a scan flop and a spare cell drives nothing
by design. They are on no scan chain and are not reached by scan test. The
hand-off views list every spare cell by instance name, master and placed
location.

In release 2.0 the spare flops are the one kind left free of dont_touch, so
that the tree builder can pass them, and the repair of the tree step changed
all 202 of them from LVT to RVT, because that repair resizes every free cell,
cells on no timed path included (run ``spare-vt-1``). In a later
implementation the grade's tree-step hook marks the spare flops dont_touch
as its first command, after the tree is built and before any repair, and
the spare list fails on a spare whose master differs from the table above.
A replay of the 2.0 tree step with that change kept all 202 flops LVT.

9.9 Scan
--------

Release 2.0 keeps the 16 chains of section 5.8, balanced within 10% and
stitched by location and again by clock leaf. The eight ERR_RANKS flops,
which release 1.1 left off the chains, are scan flops on them in release
2.0, so the flags and their set logic are reached by scan test. With the
16,359 scan flops of release 1.0 (run ``final-4``) the chains hold 16,367,
1,022 or 1,023 a chain. The spare flops and the synchronizer flops with an
asynchronous reset stay off the chains. The spare flops are also the one
exception to the rule of section 5.8 that every flop is clocked by scan_clk
in scan_shift, since their clock pins are tied low.

10. Metal-only ECO (release 2.1)
================================

Release 2.1 adds CTRL bit 2, pred_err_stop, to the routed layout of release
2.0 in metal only. Every cell of 2.0, its master, Vt, place and orientation,
fill included, stays as it is, and the new logic is built from the spare
cells of section 9.8. The base layers of 2.0 are therefore reused and only
metal and via masks change. Releases 1.0, 1.1 and 2.0 stay buildable and
signed off from the same checkout.

10.1 Function
-------------

While pred_err_stop is 1, a subchannel with any ERR_RANKS flag set makes no
prediction event (Typhoon-CST ports and register map, section 9.2). A
protocol error most often means a lost CA word, so the whole subchannel's
tracked state is suspect until the engine clears the flag. The subchannel is
gated as a whole, because a flag select for each rank on each of the eight
lanes would take about twice the spare cells.

The term is taken in the event's arrival cycle (C4). Each subchannel gets an
enable of its own, pred_enable and not (pred_err_stop and any flag of the
subchannel), which replaces pred_enable at that subchannel's lane inputs. No
gate is put in series on the eight lane D nets, which have the least margin
of the paths the change touches, and no core_clk register is added, so the
core_clk tree stays as in 2.0. The bit is a plain synchronous-reset register
on half_clk, because the spare flops have no reset pin.

10.2 Source
-----------

The 2.1 source is the 2.0 source with one RTL patch and one testbench patch
in eco/pred_err_stop/, applied after the 1.1 patches. The 1.1 and 2.0 builds
never read that folder, so their netlists, DEFs and GDS stay equal to their
release manifests. The locked testbench and the 1.1 testbench patch are not
edited. The bit is read back beside the released response path, as ERR_RANKS
is, so that the response path of 2.0 keeps its gates.

10.3 Implementation
-------------------

The ECO starts from the final database of 2.0, which must equal its release
manifest. The patched copy is synthesized whole, and the changed cones are
taken from it against the final 2.0 netlist. Every net of 2.0 that a cone
reuses is proved equal by an SMT solver first. For the lanes, the cut is the
input of the lane gate that takes the new enable, found by simulation of
both netlists, so the lane gates keep their places on the D nets. The cones
are mapped by synthesis with every cell but the spare gates set dont_use,
and each gate takes the nearest free spare of its master. The spare flop
joins the half_clk net that clocks CTRL's register nearest to it.

A used spare leaves dont_touch and its group's tie, and unused spares stay
tied. Routing is incremental: global routing is opened on the routed
database, the touched nets lose their wires, and detailed routing reconnects
them. No step places, moves, sizes, buffers or removes a cell, and fill is
not touched. A timing miss is to be mended by another spare or by the route,
never by a new cell.

10.4 Targets
------------

Setup and hold must hold at every corner in both modes at the 2.0 clocks.
The sign-off reports only the worst slack of each mode and corner, so one
set of goals covers the change's own paths and the rest alike: each worst
slack is at least that of the 2.0 sign-off less 5 ps, and hold is never
below 0. The change's own paths are reported by a path script. Skew and
insertion with the new sink must meet the targets of section 7. Cells added,
removed, moved and resized are all 0.

The count of rerouted nets is bounded by a goal derived from the patch
before the first layout: its new nets, the nets of 2.0 that gain or lose a
pin, one tie net for each spare used (an upper bound on the groups used),
the half_clk net that gains the flop, and 15% for neighbours that the router
moves and for untouched nets that lose their wires after a pin-access
failure. The new flop is on no scan chain, because spare flops have no scan,
and every scan connection of 2.0 stays.

The sign-off names of release 2.1 are given below.

============== ===============================================================
Item           Name
============== ===============================================================
Configuration  ``signoff/typhoon_cst_7200_eco1.toml``, typhoon_cst_7200-eco1,
               including the 2.0 limits unchanged
[frozen]       Start at the final 2.0 DEF; keep base_layers, ports, pins,
               pin_order, outline and clock_tree; except the spare flop that
               joins the tree; layers holds every layer the change leaves
Goals          cells_added, cells_removed, cells_moved, cells_resized at most
               0; nets_rerouted at most the derived figure; each worst slack
               at least 2.0's less 5 ps
Make targets   ``make signoff`` signs off 2.1, building 1.0 and 2.0 first;
               ``make signoff-2.0``, ``signoff-1.1`` and ``signoff-1.0`` stay
============== ===============================================================

11. Low-power implementation (release 3.0)
==========================================

Release 3.0 is a new implementation of the release 2.1 function at
1.111 ns in the outline of release 1.0. Register clock gates are inferred by
synthesis from the kit's ICG cell (ICGx1 to ICGx5, LVT), with the test
enable on scan_en. Synthesis can gate only registers that the RTL loads under
an enable, and about half of the 16,411 registers of 2.1 are assigned in
every cycle. The 3.0 source therefore gives each large group of such
registers the load enable that its function implies. The function at the
ports is that of release 2.1, cycle for cycle, and every register keeps its
name and width, so that the sign-off and the equivalence check pair the
registers of both releases. The only new registers are the reset copies
(reset_seen_n) of section 11.1, one in each of five modules.

11.1 Load enables
-----------------

An enable is built from decoded command registers, valid bits and timebase
bits, so that it settles early in the cycle. A register with a synchronous
reset in 2.1 keeps a reset as its first branch, from core_rst_n or from a
registered copy of it, as given at the end of this section. No gated group
has a CTRL.clear or subchannel reset term in 2.1. The valid bits of the
pipelines stay loaded in every cycle, and the CA capture and FIFO, the
decoders, the timebase, the synchronizers and reset synchronizers, the clock
divider, the lockup latches and the spare flops are left as in 2.1.

The groups with an enable and their class are given below. A
register-equivalent group has the next-state function of 2.1, because it is
loaded in every cycle in which its 2.1 value could change. A group held while
unused may keep an old value where 2.1 would load a new one, as section 11.2
explains. The bank tracker groups are in both trackers and the MRW groups in
both mode-register images.

=================== ================================ ======================================== ===================
Group               Registers                        Loaded when                              Class
=================== ================================ ======================================== ===================
Per-bank state      bank_open, close_valid,          Reset; an ACT, PREpb or column command   Register-equivalent
                    close_time, close_age, act_age,  with auto-precharge to the bank, a PREsb
                    epoch_age of one bank            to its BA, or a PREab or REFab to its
                                                     rank; TIME[9:0] or TIME[13:0] all ones;
                                                     the epoch of its rank and BA passing a
                                                     multiple of 16 in the cycle
Held ACT            held[m]                          The next held_valid[m] is 1              Held while unused
C4 access           data_access[m] but kind          held_valid[m], any ACT lane, a pending   Held while unused
                                                     bank query, a histogram request, or
                                                     half_first
C5 operands         modify_access[m] but kind,       data_access[m].kind is not none          Held while unused
                    modify_bank, modify_hist,
                    modify_distance,
                    modify_distance_forward,
                    modify_forward, modify_bin
Macro write         write_word, write_bank,          modify_access[m].kind is ACT             Held while unused
                    write_hist, write_hist_enable
Last write          last_word, last_bank, last_hist  write_valid[m]                           Held while unused
MRW queue entry     queue[e] of mr_image             Reset; a pop of entry e; either MRW      Register-equivalent
                                                     lane valid
MRW active entry    active of mr_image               Reset; a pop; the macro write; either    Register-equivalent
                                                     MRW lane valid
Event queue entry   queue[s][e] of idle_predictor    Reset; a push lands on entry e of        Register-equivalent
                                                     subchannel s; a histogram result of s
                                                     names entry e
Rank counters       refreshes, rfms, epoch of one    Reset; a refresh or RFM to the rank      Register-equivalent
                    rank
Error counts        errors of one rank               Reset; own_errors or bank_errors of the  Register-equivalent
                                                     rank not zero
Activate times      history_time of one rank         Reset; act_accepted of the rank          Register-equivalent
=================== ================================ ======================================== ===================

The per-bank hit is taken from the command decode alone, without the open
bits, so a bank may load when its value does not change. A query is taken on
query_valid, which is a half_clk register, and half_first stands in for that
term in the C4 enable, because synthesis does not gate on an enable from
half_clk. Every epoch step of the rank state is a refresh or an RFM, so the
rank counters share one enable. The event queue's result term leaves out
the test that the named event is still queued.

core_rst_n and half_rst_n come from a ``reset_sync``, where scan_mode enters
both the asynchronous clear and the output. Synthesis therefore keeps a
multiplexer instead of a clock gate for any register whose enable or next
state reaches either reset. A group that is to be gated takes its reset
from reset_seen_n instead, a flop without reset in the same module that
loads core_rst_n at every core_clk edge. No term of the enable or next
state of such a group may read core_rst_n, because synthesis narrows the enable of
each bit to the condition under which the bit can change, and a reset term
anywhere in that logic comes back into the enable. The ``reset_sync`` is
not changed, so scan-mode behaviour stays that of 2.1.

core_rst_n is low at two or more rising core_clk edges after every
assertion of rst_n, so reset_seen_n is low at the second edge and every such
register is reset before the release. At the first edge after the release
reset_seen_n is still low and loads the reset values once more. The 2.1 next
state at that edge equals the reset value for every such group, because
every command term is qualified by sweep_done, which is 0 during the sweep,
the timebase restarts at 0 and so gives no age tick, and the lanes, arrival
bits, histogram results, error sources, half_first and capture stages that
load the other groups are all in their reset state. After that edge these
registers load exactly as in 2.1. The one difference is that such a
register takes the reset at the second edge of a core reset instead of the
first, while the block is in reset and no port can observe it.

The groups with the registered reset are listed below. Only registers that
synthesis then gates take it. The other per-bank fields (bank_open,
close_valid and the three ages) get enables of one or two bits each, too few
for a gate, and keep core_rst_n, as do the valid, pointer and state bits of
every unit. The engine port's configuration registers, which run on
half_clk, keep half_rst_n too: half_clk stands still during the core reset,
so a registered copy would let a register write that was pending at the
reset reach them, and the gates would save about 0.04 mW.

=================== ============================================= ===========================================
Group               Registers                                     Loaded when
=================== ============================================= ===========================================
Per-bank close time close_time of each bank, both trackers        The per-bank enable and a close of the bank
Tracker answer      answer_data of both trackers                  half_first with a query result or a held
                                                                  answer
MRW queue entry     queue[e] of both mode-register images         As in the table above
MRW active entry    active of both mode-register images           As in the table above
MR answer           answer_data of both mode-register images      half_first
Event queue entry   queue[s][e] of idle_predictor                 As in the table above
Rank counters       refreshes, rfms, epoch of rank_state          As in the table above
Error counts        errors of rank_state                          As in the table above
Activate times      history_time of rank_state                    As in the table above
Rank answer         answer_data of rank_state                     half_first with capture_second
=================== ============================================= ===========================================

11.2 Registers held while unused
--------------------------------

In 2.1 each pipeline payload of the trackers is loaded in every cycle, with
zero when its stage is empty. In 3.0 it is loaded only under the valid bit of
its stage, so it keeps the last payload while that bit is 0. The ports cannot
see the difference, because every read of such a payload is qualified by its
valid bit. The held ACT is read only under held_valid, a C4 or C5 access only
in a cycle whose kind is not none, the C5 operands only under the kind of
modify_access, the write stage only under write_valid (which also forms the
macro write enables), and the last write only under last_valid. These
payloads have no reset in 2.1 either. After a reset they are unknown in a
four-state simulation until their first load, and no control term or port
reads them before it.

The package of the 3.0 source holds one constant, POWER_HOLD, which is 1 in
the release. Every enable of a held group and every registered reset of
section 11.1 reads it. With POWER_HOLD at 0 each held payload loads in every
cycle, zero when its stage is empty, and every group with the registered
reset takes its reset from core_rst_n, both as in 2.1. Synthesis folds the
constant away, so it adds no logic to the 3.0 netlist.

The register-equivalent enables are shown by two comparisons of the
synthesized 2.1 netlist with scan_en held at 0, made by the target
equivalence-2.1 of the Makefile with RELEASE=3.0. The required results are
given below.

================================== ===============================================
RTL compared with the 2.1 netlist  Required result
================================== ===============================================
3.0 RTL with POWER_HOLD at 0       Equivalent
3.0 RTL                            Not equivalent, and every register named as
                                   differing is in one of the five held groups or
                                   the groups with the registered reset
================================== ===============================================

At POWER_HOLD 0 the only enables that 2.1 does not have are those of the
register-equivalent groups, the per-bank state included, so the first
comparison proves all of them. The second shows that the constant takes
effect. Any other verdict, a report that cannot be read or a differing
register outside those groups fails the target. Its selftest must refuse a
proof copy whose per-bank enable misses ACT commands, and the report of the
second comparison when no group is allowed to differ.

The equivalence checker stops at the first difference and reports only the
points near it, so the second comparison names a few held registers and
does not resolve the rest. The next state of a register with the registered
reset differs from that of 2.1 whenever reset_seen_n and core_rst_n differ,
which only a sequential check could resolve. The held and registered-reset
groups are therefore not proved against 2.1, and their effect at the ports
is covered by the testbench and the four-state reset test.

11.3 Source
-----------

The 3.0 source is the 2.1 source with the power patch power/rtl.patch and
the testbench patch power/tb.patch applied after the patches of release 2.1.
The power patch changes only how registers are loaded and reset, in
bank_tracker.sv, mr_image.sv, idle_predictor.sv and rank_state.sv, adds
reset_seen_n to each of these modules, and adds the constant POWER_HOLD to
typhoon_pkg.sv (section 11.2). The locked
testbench and the testbench patches of 1.1 and 2.1 are not edited.

RTL freeze
==========

The RTL was frozen at commit e030d79, on which the whole sign-off runs
``final-1`` and ``final-2`` were made. Later RTL changes need a reason from
a report, a review or a failing test, entered in the RTL change log. One
has been made since, in commit ca23c4b, for the failing subchannel reset
with the CA clock stopped (section 5.6).
