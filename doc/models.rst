.. ==========================================================================
.. models.rst
.. Murphi models of the bank protocol and tracker pipeline
.. ==========================================================================

==============================
Typhoon-CST protocol models
==============================

The bank tracker's protocol is checked by two explicit-state Murphi models
before its RTL is trusted. ``formal/ddr5_commands.m`` holds the DRAM bank and
rank state against the tracker's view of it, with one message per command.
``formal/tracker_pipeline.m`` holds the tracker's C3 to C6 pipeline cycle by
cycle, with its macros, holding register, queues and forwarding. Both are
compiled by rumur into C verifiers, built with ``-O2 -mcx16`` and run by
``make model`` (``formal/formal.mk``), which is not part of CI. Rumur comes
from the Debian package ``rumur`` (``make model-install``).

1. Command model
================

1.1 Contents
------------

The model keeps the DRAM's state as the reference and the tracker's state
as the design under check. Every legal command is applied to both, and a
command that the DRAM's bank state does not expect is never applied. The
contents are listed below.

=================== ==========================================================
Item                Modelled as
=================== ==========================================================
Commands            ACT, RD, RDA, WR, WRA, PREpb, PREsb, PREab, REFab, REFsb,
                    RFMab, RFMsb and MRW, each enabled only where the DRAM's
                    bank state allows it
DRAM state          Open bit and row per bank, RAA count, MR value
Tracker state       Open bits and rows, stored RAA, epoch snapshot, epoch
                    age, the epoch of the rank, known flag, MR image
RAA rule            Corrected count of the Typhoon-CST ports and register
                    map, section 3.4, with the age rule of section 3.1
Core reset          Clears the tracker, starts the sweep, resets the FIFO
Sweep               Commands complete but change no tracker state
Subchannel reset    Commands are lost until release, known flags clear
Loss of sync        Commands are lost until the next reset
Unexpected commands Offered to a known rank's tracker without being applied,
                    and must be counted as errors
=================== ==========================================================

1.2 Checks
----------

The properties checked in every reachable state are given below.

=================================== ==================================================
Property                            Meaning
=================================== ==================================================
known rank matches the DRAM         A known rank's open bits equal the DRAM's, and
                                    every open bank's row too
known only while tracking           No rank is known during the sweep, a subchannel
                                    reset or a loss of sync
legal command counted as error      A known rank never counts an error for a legal
                                    command (assertion)
unexpected command not counted      A known rank counts every illegal ACT, column
                                    command, REF and RFM (assertion)
RAA exact                           The corrected count equals the DRAM's count until
                                    a command is lost, and again once both are zero
RAA lower bound after core reset    After a core reset the corrected count never
                                    exceeds the DRAM's, until a REF or RFM is lost
MR image exact                      The image equals the DRAM's MR value since the
                                    last MRW seen with none lost
=================================== ==================================================

1.3 Size
--------

The model holds one subchannel with one rank of two bank groups of two banks,
two rows, one chip select and two MR values. The epoch is cut from 6 bits
with an age step of 16 to 2 bits with an age step of 1, RAA saturates at 3
and RAA_DEC is 1. The correction is exact when (2 x step + 1) x RAA_DEC is at
least the RAA top, which holds here with equality as 33 x 8 >= 255 holds at
full size. The RAA count is followed for one bank (BG 0, BA 0), because every
command treats bank groups and BAs alike. Commands to the other BA and group
must leave that count alone, which the planted REFsb fault in section 5 shows
is checked.

Fields that no property can read are undefined, so that equal behaviour gives
one state. An unknown rank's open bits and rows and the DRAM's rows are
undefined, because every way to become known closes all banks. A stored RAA
and its snapshot are undefined once the epoch age reaches 3.

2. Pipeline model
=================

2.1 Contents
------------

The model holds one subchannel at the size where requests meet: two ranks
with one bank each on one bank-table macro and one histogram macro (as ranks 0
and 4 share macro 0), two lanes of commands a cycle, one MR macro with two
addresses and two chip selects. Its parts are listed below.

==================== =========================================================
Part                 Modelled as
==================== =========================================================
ACT pipeline         Read at C3, data at C4, modify at C5, write at C6, on a
                     1R1W bank-table macro and a 1R1W histogram macro
Holding register     One per macro, read in the cycle after a same-cycle pair
ACT forwarding       An ACT in C3, C4 or C5 takes the C6 write of its bank
Column-time queue    Two entries, FIFO, written through the mask in cycles
                     without a C6 write, new time dropped when full
Bank query           Takes a read slot left by ACTs, reads open bit and entry
                     together, takes the C6 write of its bank in its read
                     cycle and the two after, and the newest queued column
                     time of its bank
MRW queue            Two entries, merged by MR address, one read-modify-write
                     at a time, write ahead of read, dropped when full
Last-written word    Skips the read of an MRW to the same address
MR query             Ahead of MRW accesses, uses the last-written word, and
                     merges queued MRWs of its address
Predictor            Two-entry event queue, oldest dropped when full, one
                     tagged histogram read at a time behind queries, and an
                     ACT's histogram read given to waiting events of its bank
Engine               Takes a prediction at any time, sends one query at a time
==================== =========================================================

RAA and histogram words are counters modulo 3 and column times toggle, so
that a lost or doubled update always shows. ACTs to one rank are two cycles
apart (refused ACTs never reach the tracker) and column commands two cycles
apart. ACTs may break tRC and go to an open bank. Column commands and
precharges keep tRCD and tRAS, which the model takes as more than four cycles.

2.2 Checks
----------

The properties below are checked in every cycle or every state.

======================================== ================================================
Property                                 Meaning
======================================== ================================================
Port limits                              One read and one write a cycle on each two-port
                                         macro, one access a cycle on the MR macro
Holding register taken twice             A second pair never arrives while the register
                                         is full
ACT modified a state that never existed  The entry and histogram an ACT modifies in C5
                                         equal the reference before that ACT
Bank query returned a state that never   Open bit, RAA and column time equal the
existed                                  reference after the cycle before the query's read
MR query returned a word that never      The word equals the reference at the query's
existed                                  read
Prediction from a stale histogram        A bank prediction carries the histogram as it
                                         stood at its event
Event leaves out of order                Predictions and drops leave in event order
Macros equal the sequential reference    Whenever the pipeline and queues are empty
Queues drain on an idle bus              Every queue and stage is empty within twelve
                                         cycles without commands or queries
Last-written word matches the MR macro   Always
======================================== ================================================

2.3 Size
--------

``MR_SIDE`` selects the bank side (bank-table and histogram macros, column
queue, predictor, bank queries) or the MR side (MR macro, MRW queue, MR
queries). The two share no macro, queue or port, and run together their
states multiply past the five-minute limit, so ``make model`` runs the model
once with each setting. The column-time queue is cut from four entries to two,
and the MRW and event queues from eight to two.

3. Runs
=======

The figures below are from one ``make model`` run with rumur v2025.02.02-1,
gcc 12.4.0 and eight verifier threads on the 15-core build machine. The whole
target took 199 s.

======================= ========================= ========= ====== ===================
Run                     Model                     States    Time   Result
======================= ========================= ========= ====== ===================
ddr5_commands           Command model             146,106   5 s    No error
tracker_pipeline_bank   Pipeline, bank side       1,174,308 120 s  No error
tracker_pipeline_mr     Pipeline, MR side         34,675    6 s    No error
======================= ========================= ========= ====== ===================

The sizes were reached by cutting down. The tries that ran past the limit are
listed below, each stopped at the time given.

==================================================== ========== ==============
Try                                                  Stopped at States seen
==================================================== ========== ==============
Command model, two ranks                             300 s      2.4 million
Command model, RAA followed for four banks           300 s      10.8 million
Pipeline, four banks, four-entry column queue        300 s      7.6 million
Pipeline, bank and MR sides together                 300 s      4.0 million
==================================================== ========== ==============

4. Findings and decisions
=========================

4.1 Findings
------------

The models found the faults below, each with the counterexample listed in
section 5.

#. A REFab makes a rank known without closing the tracker's banks. When a
   PRE was lost in a subchannel reset, the rank is known with a bank open that
   the DRAM has closed (case M1).
#. A bank query that does not look in the column-time queue returns the old
   col_time after the column command took effect (case M4).
#. An MR query that does not merge queued MRWs returns the MR word from before
   an MRW that took effect (case M5).
#. Forwarding from C6 into C3 and C4 alone misses a held ACT. The held ACT
   writes one cycle late, so an ACT to the same bank two cycles after the pair
   meets that write in C5 (case M3). Forwarding into C5 closes it.

Two further points were found by reasoning and were not run. An unknown
rank counts errors for legal commands to banks that were open before a reset
(case M7), because the model checks error counts only for known ranks. The
Typhoon-CST design plan, section 3.6, forwards a queued column time into a
later ACT's read. An ACT that wrote the whole word would then overwrite a
column time that drains between its read and its write, unless tRCD covers the
pipeline. The model masks col_time out of ACT writes instead, which needs no
forwarding.

4.2 Decisions for the specification
-----------------------------------

The model fixes the rules below. Each is needed to verify the tracker and
should be stated in the Typhoon-CST ports and register map, in the section
named.

=== ========================= ===================================================
No  Section                   Rule
=== ========================= ===================================================
D1  3.3, 3.5                  A REFab closes every open bank of its rank in the
                              tracker, as PREab does but without bank prediction
                              events, and sets the known flag
D2  3.2, 3.5                  Before a rank is known, its error count can include
                              legal commands to banks that were open at the
                              reset. Known covers open bits and rows only
D3  3.4                       After a core reset the corrected RAA is a lower
                              bound of the DRAM's count. After a REF or RFM is
                              lost in a subchannel reset or loss of sync it can
                              be higher. It is exact again once both counts
                              reach zero
D4  3.7, 8.1, 8.2             The MR image is exact for a word only after an MRW
                              to it is taken with none lost since. An MR query
                              carries no known bit
D5  4.4                       A bank query returns the state after the commands
                              of the cycle before its macro read, including the
                              newest queued column time of its bank
D6  4.4                       An MR query returns the word after all MRWs taken
                              before its read, queued ones included
D7  3.3, 7                    An ACT to a bank whose previous ACT is still in the
                              pipeline (tRC broken) is counted and applied, and
                              its RAA and histogram count both ACTs
D8  3.3, 5.2                  Column commands and precharges are assumed to keep
                              tRCD and tRAS of at least four core cycles after an
                              ACT to their bank. Otherwise that bank's col_time
                              and next prediction are not defined
D9  5.1, 5.2                  A bank prediction uses the histogram as the
                              predictor reads it, after the event and no later
                              than the bank's next ACT, or at that ACT. A dropped
                              event's pending histogram read is discarded
D10 7                         An ACT write never carries col_time. A queued
                              column time is written after any ACT of its bank
=== ========================= ===================================================

5. Counterexamples and testbench cases
======================================

Each counterexample below is to become a testbench case. The ranks named are
logical ranks of one subchannel, and ranks 0 and 4 share bank-table macro 0.
Cases M1 to M6 are kept as planted faults in ``tests/cases/``, and ``make
model`` passes only when each still fails with its own message.

== ==================================== =============================================== ===================================
ID Patch                                Sequence                                        Expected at the ports
== ==================================== =============================================== ===================================
M1 model_refab_keeps_open               Rank 0 known. ACT to BG 0 BA 1. Subchannel      Rank query: known 1, open banks 0.
                                        reset. PREab to rank 0 while in reset.          Bank query BG 0 BA 1: open 0
                                        Release. REFab to rank 0
M2 model_query_no_c6_forward            In one cycle ACT to rank 4 (lane 0) and rank 0  Response carries the new RAA and row
                                        (lane 1), same BG and BA. Bank query to the     of the rank 4 bank
                                        rank 4 bank accepted so that its read falls
                                        two cycles after the pair
M3 model_act_no_c5_forward              In one cycle ACT to rank 0 (lane 0) and rank 4  RAA of the rank 4 bank is two above
                                        (lane 1), same BG and BA. Two cycles later a    its value before the pair, and its
                                        second ACT to the rank 4 bank (tRC broken)      histogram gains two samples
M4 model_query_no_column_forward        ACT to the rank 0 bank. Bank query to it. In    Response col_time is the column
                                        one cycle ACT to rank 4 (lane 0) and a column   command's time
                                        command to the rank 0 bank (lane 1)
M5 model_mr_query_no_mrw_merge          In one cycle MRW to MR 0 and MRW to MR 1 on     Response byte of every cs 0 rank is
                                        cs 0. MR query of MR 0 in the next cycle        the new value
M6 model_refsb_every_ba                 ACT to BG 0 BA 0. REFsb to BA 1. Bank query of  Corrected RAA is 1
                                        BG 0 BA 0
M7 (reasoning, not run)                 Bank open in the DRAMs. Core reset. After the   Error count as D2 decides
                                        sweep, RD to that bank
== ==================================== =============================================== ===================================

Cases M2 and M4 need the query's read to meet the ACT or column write in the
same core cycle, so the testbench should step the request's acceptance over
four consecutive half_clk edges around the commands.

6. Not checked
==============

The models leave out the items below, which other tests must cover.

* Times, ages other than the epoch age, tFAW, the close time and the
  histogram bins. The histogram is a counter in the pipeline model.
* Refused ACTs, which the decoder removes before the tracker.
* The second subchannel, more than one rank in the command model, and more
  than one bank per rank in the pipeline model.
* Full queue depths: four column-time entries, eight MRWs and eight events.
* Bank-side and MR-side traffic at the same time.
* The core-reset sweep inside the pipeline model, which starts swept.
* Prediction length, PRED_MIN, pred_enable and the known filter at push.
* The half_clk crossing and the five-cycle query latency.
