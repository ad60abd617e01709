.. ==========================================================================
.. interface.rst
.. Ports, encodings, registers and ordering rules
.. ==========================================================================

=====================================
Typhoon-CST ports and register map
=====================================

Typhoon-CST watches the DDR5 command bus of one RDIMM, two subchannels (A and
B) of four CA slots per core cycle each, and keeps the state of every bank and
logical rank behind it. It offers the near-memory engine a stream of predicted
idle windows and answers its state queries. This document gives everything
that is seen at the ports and in the registers. The testbench and the
reference model are written from it. Release 3.0, the clock-gated
implementation of the DDR5-7200 grade, has the ports, timing and registers
of release 2.1 exactly, so nothing here changes for it.

1. Ports
========

All ports are listed below. Engine ports are registered on half_clk. The
phase output is registered on core_clk.

=================== ====== ===== =========== ==========================================
Port                Dir    Width Clock       Function
=================== ====== ===== =========== ==========================================
core_clk            in     1                 Core clock, 850 MHz
rst_n               in     1     async       Block reset, active low
half_clk_phase      out    1     core_clk    High in the core cycle that ends on a
                                             rising half_clk edge (section 6)
ca_clk_a            in     1                 Forwarded CA clock of subchannel A
ca_a_word           in     64    ca_clk_a    Four CA slots of subchannel A
ca_a_valid          in     1     ca_clk_a    ca_a_word holds bus data
ca_a_rst_n          in     1     async       Subchannel A reset, active low
ca_clk_b            in     1                 Forwarded CA clock of subchannel B
ca_b_word           in     64    ca_clk_b    Four CA slots of subchannel B
ca_b_valid          in     1     ca_clk_b    ca_b_word holds bus data
ca_b_rst_n          in     1     async       Subchannel B reset, active low
eng_req_valid       in     1     half_clk    Request valid
eng_req_ready       out    1     half_clk    Request accepted when both are high
eng_req_data        in     32    half_clk    Request (section 4)
eng_rsp_valid       out    1     half_clk    Response valid
eng_rsp_ready       in     1     half_clk    Response taken when both are high
eng_rsp_data        out    64    half_clk    Response (section 4)
eng_pred_valid      out    1     half_clk    Prediction valid
eng_pred_ready      in     1     half_clk    Prediction taken when both are high
eng_pred_data       out    64    half_clk    Prediction (section 5)
scan_clk            in     1                 Scan shift clock, 100 MHz
scan_mode           in     1     static      Selects scan_clk on every clock root
scan_en             in     1     scan_clk    Shift enable
scan_in             in     16    scan_clk    Chain inputs
scan_out            out    16    scan_clk    Chain outputs
=================== ====== ===== =========== ==========================================

scan_mode and scan_en must be low in functional operation. Before scan
insertion scan_out is driven low.

2. CA word and commands
=======================

2.1 CA word
-----------

Each rising edge of a CA clock delivers one word of four slots. Slot 0 is the
earliest on the bus and lies in the low 16 bits. The slot layout is given
below.

=========== ================================================
Bits        Field
=========== ================================================
16s+13:16s  CA[13:0] of slot s
16s+14      cs_n[0] of slot s
16s+15      cs_n[1] of slot s
=========== ================================================

A word with valid low is taken as four slots with both chip selects high.

2.2 Command starts
------------------

A slot in which exactly one chip select is low starts a command on that chip
select (cs). A slot with both chip selects low is ignored. A command is one
slot long when CA0 and CA1 are both high, and two slots long otherwise. The
slot after the start of a two-slot command is its second half, whatever its
chip selects are. An ACT, MRW or WRP whose second half has its own chip select
low is ignored, as the DRAMs ignore it. RD, WR and MRR are taken whatever
their second half's chip selects are, because the DRAMs use them there for the
termination of other ranks. A start in slot 3 takes slot 0 of the next word as
its second half. If that next word has valid low, or its subchannel is reset
or leaves synchronization in between, the command is dropped.

2.3 Decode table
----------------

The first slot of a command is decoded as below (H is 1, L is 0, x is either).
F is the first slot and S the second. BA is F.CA[7:6], BG is F.CA[10:8] and CID
is F.CA[12:11] wherever they apply. CA13 (CID2) is not used.

======== ===== ===== ===== ===== ===== ====== ===== ===============================================
Command  CA0   CA1   CA2   CA3   CA4   CA10   Slots Fields
======== ===== ===== ===== ===== ===== ====== ===== ===============================================
ACT      L     L     x     x     x     x      2     row = {S.CA[13:0], F.CA[5:2]}
(none)   L     H     x     x     x     x      2     reserved, ignored
WRP      H     L     L     H     H     x      2     column command, auto-precharge when S.CA10 is L
(none)   H     L     L     L     x     x      2     reserved, ignored
(none)   H     L     L     H     L     x      2     reserved, ignored
MRW      H     L     H     L     L     x      2     MR address F.CA[12:5], value S.CA[7:0]
MRR      H     L     H     L     H     x      2     ignored
WR       H     L     H     H     L     x      2     column command, auto-precharge when S.CA10 is L
RD       H     L     H     H     H     x      2     column command, auto-precharge when S.CA10 is L
PREpb    H     H     L     H     H     x      1     one bank
PREab    H     H     L     H     L     L      1     every bank of the rank
PREsb    H     H     L     H     L     H      1     bank BA of every bank group
REFab    H     H     L     L     H     L      1     all-bank refresh
REFsb    H     H     L     L     H     H      1     same-bank refresh of BA
RFMab    H     H     L     L     L     L      1     all-bank RFM
RFMsb    H     H     L     L     L     H      1     same-bank RFM of BA
(other)  H     H     H     x     x     x      1     SRE, PDE, MPC, NOP and the like, ignored
======== ===== ===== ===== ===== ===== ====== ===== ===============================================

Note that the table is the decoder's own. Integration must hold it against the
command truth table of the DRAMs in use.

2.4 Logical ranks
-----------------

A logical rank is the pair of chip select and chip ID. Its number within the
subchannel is lrank = {CID[1:0], cs}, and its number in the block is
{subchannel, lrank} (subchannel A is 0). LOGICAL_RANKS, from 4 to 8, sets the
ranks tracked per subchannel. A command whose lrank is LOGICAL_RANKS or more is
ignored. MRW carries no chip ID, so it writes the mode-register byte of every
logical rank on its chip select.

2.5 Order and time
------------------

Commands of one subchannel take effect in bus order, one after another, even
when several complete in one core cycle. Up to four commands can complete in
one cycle, and all of them take effect in that cycle. The two subchannels are
independent.

Times count core_clk cycles. A 32-bit counter (TIME) starts at 0 when the
core reset ends. A command's time is the counter's value a fixed number of
cycles after the word holding its last slot is captured, so the difference of
two commands' times equals the number of words between their last slots. The
offset is fixed between restarts of a subchannel's FIFO, but can differ by a
few cycles between subchannels, clock phases and restarts. It is found by
reading back a time. Stored 16-bit times are TIME[15:0].

3. Tracked state
================

3.1 Bank state
--------------

Each of the 512 banks (two subchannels, eight logical ranks, eight bank groups,
four banks) holds the fields below.

=============== ====== =====================================================
Field           Bits   Meaning
=============== ====== =====================================================
open            1      Set by ACT, cleared by PREpb, PREsb, PREab and by a
                       column command with auto-precharge
row             18     Row of the last accepted ACT
act_time        16     TIME[15:0] at the last accepted ACT
act_age         2      Cleared by ACT, counts up to 3 each time TIME[13:0]
                       rolls over
col_time        16     TIME[15:0] at the last column command (best effort,
                       section 7)
raa             8      Rolling accumulated ACT count, saturating at 255
epoch_snap      6      Epoch of the bank's BA at its last ACT
epoch_age       2      Cleared by ACT, counts up to 3 each time the epoch of
                       its rank and BA passes a multiple of 16
close_time      8      TIME[11:4] when the bank was last closed
close_age       2      Cleared at close, counts up to 3 each time TIME[9:0]
                       rolls over
close_valid     1      Set when an open bank is closed, cleared by ACT
histogram       8 x 8  Idle-gap counts, bins 0 to 7
=============== ====== =====================================================

A roll-over happens at the end of the cycle in which the counter bits are all
ones. Each age moves once for each roll-over, and a roll-over at the end of the
cycle that clears an age counts, so that age becomes 1. Every age is 0 after the
core reset.

3.2 Rank state
--------------

Each of the 16 logical ranks holds the fields below.

=============== ====== =====================================================
Field           Bits   Meaning
=============== ====== =====================================================
known           1      The tracked state follows the DRAMs (section 3.5)
errors          8      Protocol errors, saturating at 255
refreshes       16     REFab and REFsb commands, wrapping
rfms            16     RFMab and RFMsb commands, wrapping
epoch[BA]       6 x 4  Refresh epochs, wrapping
act_history     4 x 16 Times of the last four accepted ACTs, for tFAW
=============== ====== =====================================================

3.3 Command effects
-------------------

Each command acts as below, in the order given in section 2.5. An ACT that is
refused (first row) changes nothing but the error count.

============== =================================================================
Command        Effect
============== =================================================================
ACT, refused   When an accepted ACT to the same rank took effect in the same
               or the previous core cycle, errors + 1 and nothing else
ACT            errors + 1 when the bank is open, or when it is the fifth ACT to
               the rank within TFAW cycles (times of this and the fourth
               latest accepted ACT differ by less than TFAW). An ACT that
               breaks both rules counts once. Then open = 1,
               row, act_time, act_age = 0, raa and epoch_snap (section 3.4),
               histogram update (section 3.6), close_valid = 0
RD, WR, WRP    When the bank is closed: errors + 1, nothing else. Otherwise
               col_time = time, and with auto-precharge the bank closes
PREpb          An open bank closes
PREsb          Every open bank with that BA closes
PREab          Every open bank of the rank closes
REFab          errors + 1 when any bank of the rank is open. Every open bank
               of the rank closes as with PREab. Every epoch of the rank + 1.
               refreshes + 1
RFMab          errors + 1 when any bank of the rank is open. Every epoch of
               the rank + 1. rfms + 1
REFsb, RFMsb   errors + 1 when any bank with that BA is open. epoch[BA] + 1.
               refreshes or rfms + 1
MRW            Mode-register bytes written (section 3.7)
others         None
============== =================================================================

A column command finds its bank open only when the bank was open at the start
of the cycle and no earlier command of the cycle closed it. A column command in
the same cycle as the ACT to its bank (which breaks tRCD) therefore counts as an
error and, with auto-precharge, leaves the bank open.

Closing a bank sets close_time = TIME[11:4], close_age = 0 and
close_valid = 1. Every closing by PREpb or by auto-precharge raises a bank
prediction event, and every PREab and REFab raises a rank prediction event
(section 5). PREsb raises none, and REFab raises no bank event for the banks it
closes.

The tracker assumes tRCD and tRAS of at least four core cycles. With shorter
spacing the bank's col_time and its next prediction are undefined.

3.4 RAA count
-------------

REF and RFM lower a bank's RAA count by RAA_DEC each, through the epochs. The
corrected count of a bank is 0 when epoch_age is 3, and otherwise

    max(0, raa - ((epoch[BA] - epoch_snap) mod 64) * RAA_DEC)

An accepted ACT stores raa = min(255, corrected + 1) and epoch_snap =
epoch[BA][5:0]. Queries return the corrected count. The rule is exact for
RAA_DEC of 8 and above, which covers the DDR5 RAA decrement values.

3.5 Known flag
--------------

The known flag of a rank is cleared by rst_n, by the reset of its subchannel
and when its subchannel leaves synchronization. It is set by the first PREab or
REFab to the rank that takes effect after the sweep (section 8), since all
banks of the rank are then closed. Bank queries return it, and predictions are
made only for known ranks. The PREab or REFab that makes a rank known raises
its own rank prediction event. Events of commands in the core cycle of the
PREab or REFab that makes a rank known are made. Known covers the open bits and
rows. While a rank is unknown its error count can include legal commands (a RD
to a bank that was opened before a reset, say), and after a reset its RAA
counts start at zero and can lie below the DRAMs' own counts until they reach
zero.

3.6 Idle-gap histogram
----------------------

An accepted ACT to a bank with close_valid = 1 adds one sample to its
histogram. The gap is d = (time[11:4] - close_time) mod 256, in units of 16
cycles. The bin is 7 when close_age is 3, and otherwise

====== ======== ======== ======== ======== ======== ======== ======== ========
Bin    0        1        2        3        4        5        6        7
====== ======== ======== ======== ======== ======== ======== ======== ========
d      0 to 1   2 to 3   4 to 7   8 to 15  16 to 31 32 to 63 64-127   128+
Edge   0        32       64       128      256      512      1024     2048
====== ======== ======== ======== ======== ======== ======== ======== ========

The edge is the bin's lower bound in cycles. When the chosen bin already holds
255, every bin is first halved (rounded down). The bin then gains 1.

3.7 Mode-register image
-----------------------

Each subchannel keeps 256 words of 8 bytes. The image is zero after the core
reset and follows only the MRWs that it sees, so a word is exact once an MRW
to it has been taken with none lost since. Byte r of word a is mode register a
of logical rank r. An MRW on chip select c writes its value into every byte r
with r[0] = c and r < LOGICAL_RANKS. Bytes of ranks at or above LOGICAL_RANKS
stay 0.

4. Requests and responses
=========================

Every accepted request gets exactly one response, in request order. One
request is handled at a time, so eng_req_ready is low from the acceptance of a
request until its response has been taken. eng_req_ready is also low while
rst_n is low and until the sweep ends.

4.1 Request format
------------------

The request word is given below. Bits not named must be 0, and are ignored.

======== ============== ===============================================
Opcode   Request        Fields
[31:29]
======== ============== ===============================================
000      Bank query     [28] subchannel, [27:25] lrank, [24:22] BG,
                        [21:20] BA
001      Rank query     [28] subchannel, [27:25] lrank
010      MR query       [28] subchannel, [27:20] MR address
011      Register read  [20:16] address
100      Register write [20:16] address, [15:0] value
others   Invalid
======== ============== ===============================================

A query to an lrank of LOGICAL_RANKS or more, an access to an unused register
address and an invalid opcode get the error response, all ones. From release
1.1, address 0x07 is used (ERR_RANKS, section 9.1), and its read and write
get a normal response.

4.2 Response format
-------------------

The response words are given below. Bits not named are 0.

============== ==============================================================
Request        Response
============== ==============================================================
Bank query     [63] known, [62] open, [61:44] row, [43:28] act_time,
               [27:12] col_time, [11:4] corrected raa, [3:2] act_age
Rank query     [63] known, [62:55] errors, [54:39] refreshes, [38:23] rfms,
               [22:17] open banks of the rank (0 to 32)
MR query       [63:0] the word
Register read  [15:0] value
Register write [15:0] the register's value after the write
============== ==============================================================

4.3 Latency
-----------

A query without contention is answered within 5 half_clk cycles: eng_rsp_valid
rises at most 5 rising half_clk edges after the edge that accepted the
request. A bank query contends with ACT reads of the same macro and then
waits for a free read. An MR query goes ahead of queued MRWs, but waits for an
MRW access already under way.

4.4 Queries against traffic
---------------------------

A query returns the state of its bank, rank or MR word as it stood after the
commands of some one core cycle between the acceptance of the request and the
response. With commands to that bank, rank or word in that window, either the
older or the newer state can be returned, never a mix of the two. Column times
and MRWs still queued count as taken effect.

5. Predictions
==============

5.1 Prediction events
---------------------

A bank prediction event comes from each bank closed by PREpb or by
auto-precharge, and a rank prediction event from each PREab and REFab. Events
are made only while CTRL.pred_enable is 1 and the rank is known. From
release 2.1, while CTRL.pred_err_stop is 1, no event of a subchannel is made
while one of its ERR_RANKS flags is set (section 9.2). Each subchannel queues
up to eight events. An event that arrives at a full queue
pushes out the oldest, which is counted in PRED_DROP of the subchannel.

5.2 Predicted length
--------------------

A rank event predicts RANK_PRED_LEN cycles. A bank event predicts from the
bank's histogram as the predictor reads it, which is after the event and no
later than the bank's next ACT takes effect, or at that ACT. With n the total
of the eight counts, the predicted bin is the highest bin b for which sixteen
times the sum of the counts below b is at most n, and the length is b's edge.
No prediction is sent when n is 0, or when the length is 0 or below PRED_MIN.
CTRL.pred_enable, PRED_MIN and RANK_PRED_LEN are read as events and
predictions pass, so they must be changed only while no event is queued.

5.3 Prediction word
-------------------

The prediction word is given below.

========= =============================================================
Bits      Field
========= =============================================================
[63]      Subchannel
[62:60]   lrank
[59]      1 for a rank prediction
[58:56]   BG (0 for a rank prediction)
[55:54]   BA (0 for a rank prediction)
[47:32]   Predicted length in cycles
[31:0]    Time of the closing command
========= =============================================================

Bits not named are 0.

Predictions of one subchannel leave in event order. The order between the two
subchannels is free.

6. Clocks and phase
===================

half_clk is core_clk divided by 2 inside the block. half_clk_phase is high
during the core cycle that ends on a rising half_clk edge, so the engine,
sampling it on core_clk, sees 1 at exactly the core edges that are also half_clk
edges. It is timed against core_clk. It is 0 while rst_n is low and until half_clk
starts after the core reset.

7. Shared resources
===================

Each case below is one where two requests can meet on one address or
resource. The outcome is fixed by the rule given.

======================================= ================================================
Case                                    Outcome
======================================= ================================================
Two commands to one bank or rank in one Applied in bus order (section 2.5)
cycle
Two ACTs of one cycle to two ranks of   Both applied; the second waits one cycle in a
one bank-table macro                    holding register, with no visible effect
An ACT less than two cycles after an    The later one is refused and counted
accepted ACT to its rank
Column command and ACT write to one     The column time is queued (four entries per
macro in one cycle                      subchannel) and written later. A later ACT to
                                        the bank sees it. With the queue full the new
                                        column time is dropped and COL_DROP counts it
MRWs to one MR word in one cycle or     Applied in bus order. Queued MRWs to one word
while queued                            are merged. With the eight-entry queue full the
                                        new MRW is dropped and MRW_DROP counts it
Query and ACT on one macro in one cycle The ACT goes first, the query waits
Query and prediction read on one macro  The query goes first
Query and MRW on one MR macro           The query goes first
Query and commands to its bank          Section 4.4
Prediction events beyond eight queued   Oldest dropped and counted (section 5.1)
Register write and a count in one cycle The write (clear) wins
Write of 1 to an ERR_RANKS bit and a    The bit stays set, so that no error is lost
new error on its rank in the core       (from release 1.1, section 9.1)
cycle of the write
Predictions of A and B ready together   Order free
======================================= ================================================

8. Resets
=========

8.1 Block reset
---------------

rst_n resets everything. While it is low, eng_req_ready, eng_rsp_valid and
eng_pred_valid are low, half_clk stops, and CA words are lost. After it rises
the core side sweeps every macro to zero, 256 core cycles in all. Commands
that complete during the sweep are counted in SLOTS but change no state, and
eng_req_ready stays low until the sweep ends. Every rank is unknown until its
first PREab or REFab after the sweep.

8.2 Subchannel reset
--------------------

ca_a_rst_n (or ca_b_rst_n) resets that subchannel's capture FIFO on both of
its sides. Words that arrive while it is low are lost, and so can up to six
words captured just before it falls and the first four words after it rises.
A two-slot command that was waiting for its second half is dropped. The
subchannel's ranks become unknown. Its bank, rank and MR state is kept, its
queued prediction events are kept, and its commands take effect again from
the first whole word after the FIFO restarts. The other subchannel and the
engine ports are not affected.

8.3 Synchronization
-------------------

The FIFO restarts once both of its sides have left reset, and STATUS then shows
the subchannel in sync. If the FIFO later overflows or underflows, the
subchannel leaves sync and FIFO_ERR counts each loss of sync once. Out of sync,
its words are not decoded and its ranks are unknown, until the next reset of
the subchannel or of the block.

9. Registers
============

Registers are 16 bits wide. Counters saturate at their top value, and a write
of 1 to CTRL.clear clears the counters at 0x08 to 0x13 in the cycle of the
write. TIME and the rank counts are not cleared. The register map
is given below.

======= ============== ==== ======= =========================================
Address Name           Type Reset   Contents
======= ============== ==== ======= =========================================
0x00    ID             RO   0x7C57  Block identifier
0x01    CTRL           RW   0x0001  [0] pred_enable, [1] clear (reads 0),
                                    [2] pred_err_stop (from release 2.1,
                                    section 9.2)
0x02    TFAW           RW   0x000C  [7:0] four-activate window, core cycles
0x03    RAA_DEC        RW   0x0020  [7:0] RAA decrement per REF or RFM
0x04    PRED_MIN       RW   0x0040  Minimum predicted length, cycles
0x05    RANK_PRED_LEN  RW   0x0000  Length of rank predictions, cycles
0x06    STATUS         RO   0x0000  [0] A in sync, [1] B in sync,
                                    [2] sweep done
0x07    ERR_RANKS      RW1C 0       Error flag of each logical rank, bit
                                    8s + r for rank r of subchannel s
                                    (A = 0). From release 1.1 (section 9.1)
0x08    FIFO_ERR_A     RO   0       Losses of sync, A
0x09    FIFO_ERR_B     RO   0       The same, B
0x0A    COL_DROP_A     RO   0       Dropped column times, A
0x0B    COL_DROP_B     RO   0       The same, B
0x0C    MRW_DROP_A     RO   0       Dropped MRWs, A
0x0D    MRW_DROP_B     RO   0       The same, B
0x0E    PRED_DROP_A    RO   0       Dropped prediction events, A
0x0F    PRED_DROP_B    RO   0       The same, B
0x10    SLOTS_A_LO     RO   0       Slots decoded on A, bits 15:0
0x11    SLOTS_A_HI     RO   0       Slots decoded on A, bits 31:16
0x12    SLOTS_B_LO     RO   0       Slots decoded on B, bits 15:0
0x13    SLOTS_B_HI     RO   0       Slots decoded on B, bits 31:16
0x14    TIME_LO        RO   0       TIME[15:0]
0x15    TIME_HI        RO   0       TIME[31:16]
======= ============== ==== ======= =========================================

SLOTS counts four for every word with valid high that its decoder takes while
in sync, and is a 32-bit counter that wraps. A read of SLOTS_x_LO or TIME_LO
holds the upper half, which the next read of the _HI register returns. A _HI
read returns the half held at the latest read of its _LO register, 0 after
rst_n. Writes to read-only registers change nothing and return the value.
Bits that a register does not name read 0, and writes to them are ignored.

9.1 ERR_RANKS (from release 1.1)
--------------------------------

Before release 1.1, address 0x07 was unused and its read and write got the
error response. From release 1.1 it holds one error flag per logical rank, so
that the engine can see a new protocol error without comparing rank counts,
which only rst_n clears.

The flag of rank r of subchannel s is bit 8s + r. It is set at the end of a
core cycle in which the rank's error count is raised (section 3.3), when the
rank's known flag is 1 in that cycle. The count's saturation at 255 does not
stop it. Counts are raised one core cycle after their command, so a PREab or
REFab that makes its rank known and is itself counted as an error sets the
flag. Errors counted while the rank is unknown never set it.

A write of 1 to a bit clears the flag at the end of the first core cycle
after the half_clk edge that accepts the write. When the rank's count is
raised in that same core cycle, the flag stays set. Bits written 0 are left as
they are. Bits of ranks at LOGICAL_RANKS or above read 0 and are never set.

rst_n clears every flag. A subchannel reset leaves its flags as they are,
because it keeps rank state (section 8.2), and its ranks are unknown after it,
so errors counted then do not set them. CTRL.clear does not touch the
register.

A read returns the flags, and a write returns them after the write. Against
traffic the value is that after some one core cycle between the acceptance of
the request and the response, as in section 4.4, never a mix of two cycles.

9.2 CTRL.pred_err_stop (from release 2.1)
-----------------------------------------

Before release 2.1, CTRL bit 2 read 0 and a write to it had no effect. From
release 2.1 it is pred_err_stop, reset 0, read and written like
pred_enable. While it is 1, a subchannel whose ERR_RANKS flags hold any 1
makes no prediction event. A protocol error most often means a lost CA word,
so all of the subchannel's tracked state is suspect until the engine clears
the flag. The queues, PRED_DROP and ERR_RANKS behave as before, and with the
bit at 0 the block behaves as release 2.0 in every cycle.

The bit is applied in the event's arrival cycle, which is C4 of the command
that makes the event (the core pipeline of the design plan, section 2.2). An
event is not made when, in that core cycle, pred_err_stop holds 1 and any
ERR_RANKS flag of the event's subchannel holds 1. Both values are taken as
the registers hold them in that cycle, so the outcome of every case below
follows from the cycle rules and no order is free.

The rules of the three registers, in the core cycles that follow the
half_clk edge that accepts a request (cycle 1 is the first), are given below.

==================== ====================================================
Event                Value seen by arriving events
==================== ====================================================
CTRL write           New pred_err_stop from cycle 3, the first core cycle
                     after the half_clk edge that ends the write
ERR_RANKS write of 1 Flag 0 from cycle 2, unless the flag is set again in
                     cycle 1 (section 9.1)
Flag set             Flag 1 from the cycle after the one in which the
                     rank's error count is raised
==================== ====================================================

Error counts are raised in C4 of the command, so the flag holds 1 from C5 of
that command. Events of commands in the same core cycle as the command whose
error sets the flag, its own event included, are therefore made, and events
of commands in any later cycle are not, until the flag is cleared. Once it is
cleared, events of commands whose C4 falls in cycle 2 of the ERR_RANKS write
or later are made again. A CTRL write that sets pred_err_stop stops events
arriving from cycle 3 of the write on, and one that clears it lets them be
made from that cycle. Where a flag is set in the same core cycle as
pred_err_stop changes, both new values apply to the events of that cycle.

rst_n clears the bit. A subchannel reset leaves it as it is, and CTRL.clear
does not touch it. A read of CTRL returns the bit, and a write returns it
after the write, as for pred_enable.
