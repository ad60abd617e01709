.. ==========================================================================
.. integration.rst
.. Notes for integrating the block into the buffer
.. ==========================================================================

=============================
Typhoon-CST integration notes
=============================

Typhoon-CST is the DDR5 command-bus snooper and bank-state tracker of the
near-memory RDIMM buffer. It sits between the buffer's CA PHY on its south
edge and the near-memory engine on its north edge, and is delivered as one
hardened block in ASAP7 with core_clk at 850 MHz. Its ports and registers are
given in Typhoon-CST ports and register map, and its clocking, floorplan and
budgets in Typhoon-CST design plan. These notes give what the chip team needs
to place, connect, power, clock, reset and test it.

1. Hand-off views
=================

The views delivered with the block are given below. They are built from the
repository by its Makefile and are not kept in the repository. They are built
with LOGICAL_RANKS at 4, the value set in the RTL (Typhoon-CST design plan,
section 1).

==================== =============================================================== ====================
View                 Contents                                                        Per
==================== =============================================================== ====================
Routed database      The routed block, as an OpenROAD database and as DEF            One
GDS                  The layout with the macros' layouts merged                      One
LEF                  Abstract with outline, signal pins, M7 supply straps and        One
                     obstructions, the reserved M7 tracks left open (section 3)
Liberty              Timing model of the block                                       SS, TT and FF
Netlist              Verilog of the routed block, with scan chains, clock trees      One
                     and hold buffers
SPEF                 Parasitics of the routed block                                  One
SDC                  Constraints of the block                                        func, scan_shift
Hold-buffer record   Hold-buffer area by cause, taken from the routed database       One
Pin order            Typhoon-CST design plan, section 6.2, with the coordinates in   One
                     Typhoon-CST floorplan and power grid, section 4
==================== =============================================================== ====================

Each Liberty view is written in a session with its corner alone, because a
view written with several corners loaded takes the slow clock-to-output and
hides hold at the top. ASAP7 has one set of extraction rules, so one SPEF
serves all three corners.

The netlist instantiates fakeregfile_64x64 (16) and fakeram_256x64 (2), whose
LEF, Liberty and GDS are the kit's own. Both have a typical view only, and the
block is timed with a 10% derate on them at every corner. The repository
holds simulation models of both that match the kit's pins, because the kit's
model of fakeregfile_64x64 has the wrong ports.

The Liberty model leaves out the paths inside the block. Boundary hold is best
judged flat, from the netlist and SPEF, because the block's own hold margins
are measured with the block alone.

2. Pins and placement
=====================

The pin groups and their order are given in Typhoon-CST design plan, section
6.2, and the final die, coordinates and layers in Typhoon-CST floorplan and
power grid, sections 1 and 4. The edges face the blocks below.

====== ================================ ============================================
Edge   Faces                            Ports
====== ================================ ============================================
South  CA PHY, subchannel A to the west ca_clk_a and ca_clk_b, ca_a_* and ca_b_*,
       and B to the east                each subchannel's clock near the middle of its
                                        group
North  Near-memory engine               eng_* and half_clk_phase
West   Clock, reset and test            core_clk, rst_n, scan_clk, scan_mode,
                                        scan_en, scan_in[15:0], scan_out[15:0]
====== ================================ ============================================

The block is placed in R0. Any other orientation moves the pin edges, and a
mirror in x also moves the reserved M7 set of section 3.

3. M7 reservation
=================

Every third M7 track over the block is reserved for the top's DQ and CA
routes. ASAP7 M7 runs north to south at a 64 nm pitch, so one track in every
192 nm is reserved. The block treats the reservation as follows.

* In the block's layout the reserved tracks are routing blockages. The block's
  M7 signal wires and supply straps lie only on the other two tracks.
* In the LEF, M7 is obstructed over the block except on the reserved tracks,
  which stay open, and on the supply pins. The top's router may use the
  reserved tracks over the block and no other M7 track there.
* The reserved set is fixed relative to the block's origin (Typhoon-CST
  floorplan and power grid, section 5.2, gives it). The block must therefore
  be placed with its x origin on the top's M7 grid at a multiple of 0.192 um
  from that position.

M8 and above are free over the block apart from the landing vias of section 4.
The block's parasitics are extracted without the top's wires, so coupling
between the top's routes on reserved tracks and the block's M7 wires on the
next tracks shows only in a flat extraction.

4. Power
========

4.1 Supply pins
---------------

VDD and VSS are brought out as M7 straps at a fixed pitch. Each lies on the
block's own tracks, never on a reserved one. The top lands on them from M8,
with V7 vias where its M8 straps cross them. Typhoon-CST floorplan and power
grid, section 5, gives the strap width, pitch and positions and the landing
points used in the block's IR-drop sign-off. The top must land on at least
those points, or the block's share below does not hold.

4.2 IR-drop budget
------------------

Static drops at the two levels add, so each level's share must be fixed. The
shares are given below.

========= ===================================== ========================== ====================================
Level     From, to                              Share per rail             Checked by
========= ===================================== ========================== ====================================
Block     M7 landing points to every cell       2% (14 mV at 0.7 V)        Block sign-off, fed at the landing
                                                                           points
Top       Bumps to the M7 landing points        The chip's total less 2%   The chip team's analysis
========= ===================================== ========================== ====================================

The block's load is its workload power, which includes the macros' clock
energy, plus 1.5 mW for each two-port macro and 1.0 mW for each single-port
macro. The macro part alone is 26 mW, 37 mA per rail at 0.7 V. The workload
power has not been measured yet, and the block's run records will give it.

5. Clocks
=========

The clocks and their sources are given below.

================== =================================== ====== ==============================================
Clock              Source                              Edge   Notes
================== =================================== ====== ==============================================
core_clk           Buffer PLL, 850 MHz                 West   About 350 ps of insertion inside the block
ca_clk_a           CA PHY, subchannel A, forwarded     South  850 MHz, asynchronous to core_clk and to
                   with its data                              ca_clk_b
ca_clk_b           CA PHY, subchannel B, forwarded     South  The same for B
                   with its data
half_clk           Clock gate on core_clk inside the   None   425 MHz, not a port. The engine finds its
                   block                                      phase from half_clk_phase
scan_clk           Test controller, 100 MHz            West   Scan shift only
================== =================================== ====== ==============================================

The CA clocks are frequency-locked to core_clk through the DRAM clock, with a
phase that need not be known. The capture FIFO absorbs any fixed phase but not
a drift past its range, which takes the subchannel out of sync (section 9).
The CA data is timed against the clock at the block's pins. It must be valid
by 620 ps after the rising ca_clk edge and held 120 ps after the next one, so
the top routes each CA clock with its data.

The engine ports are registered on half_clk, which the engine does not
receive. half_clk_phase is a core_clk register that is high in the core cycle
that ends on a rising half_clk edge. The engine samples it on core_clk, and the
edges at which it reads 1 are the rising half_clk edges at which the block
launches and samples eng_*. The engine runs its side of the ports on those
edges. half_clk_phase has meaning only once the core reset has ended.

half_clk is made by a clock gate just after the block's core_clk root, which
passes every second core_clk pulse, so it is high for the first half of every
second core cycle. The block's SDC defines it as a generated clock of core_clk
with the edges 1, 2 and 5 on ``u_clock_reset.u_half_buffer/Y``, the buffer
behind the gate. Flat timing of the top must keep that definition.

The port budgets outside the block are given below. They count from the mean
arrival of half_clk at the block's port registers, so flat timing of the top
includes the block's half_clk insertion (at most 420 ps, balanced to its
core_clk flops).

================= ================ ============================================================
Ports             Clock            Outside the block
================= ================ ============================================================
eng_* inputs      half_clk         Valid by 940 ps after the edge, held until 60 ps after it
eng_* outputs     half_clk         1,060 ps of the 2,352 ps cycle, receiver hold up to 40 ps
half_clk_phase    core_clk         470 ps (40% of the period), receiver hold up to 0 ps
================= ================ ============================================================

6. Resets
=========

6.1 Reset inputs
----------------

There are three reset inputs, all active low and asserted asynchronously.
What each does alone is given below, and in full in Typhoon-CST ports and
register map, section 8.

============ ====================== =============================================== ===========================
Reset        Source                 Alone, it                                       Release needs
============ ====================== =============================================== ===========================
rst_n        Buffer reset           Resets the whole block, stops half_clk, and     core_clk running
                                    lowers eng_req_ready, eng_rsp_valid and
                                    eng_pred_valid at once
ca_a_rst_n   CA PHY, subchannel A   Restarts FIFO A. A's ranks become unknown,      ca_clk_a and core_clk
                                    and A's bank, rank and MR state is kept         running
ca_b_rst_n   CA PHY, subchannel B   The same for B                                  ca_clk_b and core_clk
                                                                                    running
============ ====================== =============================================== ===========================

6.2 Sequencing
--------------

The resets need no order between them and may be asserted alone at any time.
Release is synchronized inside the block. The sequence after rst_n rises is as
follows.

1. The core is released through its synchronizer, and half_clk starts.
2. The half_clk logic is released two half_clk edges later. The handshake
   outputs stay low.
3. Every macro is swept to zero, 256 core cycles in all. Commands that
   complete meanwhile are counted and change no state.
4. eng_req_ready rises. The engine waits for it and needs no cycle count.
5. Each rank becomes known at its first PREab or REFab, and bank queries and
   predictions are valid for it from then on.

eng_req_ready, eng_rsp_valid and eng_pred_valid fall with rst_n through the
half_clk reset synchronizer, not on a clock edge. A request that was accepted
and not yet answered is lost. After a CA reset, STATUS shows the subchannel in
sync again once its FIFO has restarted, and the engine and the other
subchannel are not affected. A few words around a CA reset can be lost, and
the offset between a command's bus position and its time is fixed only
between FIFO restarts, so the engine learns it again after each restart
(Typhoon-CST ports and register map, sections 2.5 and 8.2).

After scan shift, rst_n must be asserted before functional use, because shift
leaves the flops and the macros with the chains' contents.

7. Scan
=======

The block has 16 scan chains, from scan_in[i] to scan_out[i], balanced within
10%. The top holds scan_mode and scan_en low in functional operation. In scan
shift both are high and scan_clk runs at up to 100 MHz. scan_mode selects
scan_clk at every clock root inside the block (core_clk, half_clk, ca_clk_a
and ca_clk_b), so the functional clocks are not used, and it holds the reset
synchronizers inactive so that a reset input cannot disturb the shift.

Chains cross between clock trees only through lockup latches. ASAP7's scan flop
has only an inverted output, so a chain may invert the data that passes
through it, and the test program takes each chain's length and polarity from
the stitched netlist. Only shift is a timed mode. Capture with scan_mode high
is not timed at sign-off.

8. Command decode
=================

The decoder's command table is in Typhoon-CST ports and register map, sections
2.1 to 2.4. It is the block's own and must be checked against the command truth
table of the DRAMs in use, as follows.

* The CA0 to CA4 and CA10 codes of every tracked command (ACT, RD, WR, WRP,
  MRW, PREpb, PREab, PREsb, REFab, REFsb, RFMab and RFMsb).
* The field positions: BA, BG and CID in the first slot, the row split over
  both slots, the MR address and value of MRW, and the auto-precharge bit.
* The one-slot rule (CA0 and CA1 both high) and the pairing of a two-slot
  command across words.
* The chip IDs in use. CA13 (CID2) is not decoded, so a stack with more than
  four chip IDs aliases onto the tracked ranks.
* The logical ranks in use. At LOGICAL_RANKS 4 the block tracks lrank 0 to 3,
  which are chip IDs 0 and 1 on both chip selects. Commands to other ranks are
  ignored (MRW excepted), and queries to them get the error response.
* The commands that are ignored (MRR, reserved codes, MPC, SRE, PDE, NOP and
  the like). A DRAM command that changes bank state and is not in the table
  makes the tracked state diverge.
* The CA word as the PHY delivers it: slot 0 earliest and in the low 16 bits,
  and the chip-select bits of each slot.

TFAW and RAA_DEC must be programmed from the DRAMs' tFAW, in core cycles of
four DRAM clocks, and their RAA decrement. The RAA rule is exact for RAA_DEC of
8 and above. Command times have a resolution of one core cycle, so the tFAW
check is exact only to that resolution. CTRL.pred_enable, PRED_MIN and
RANK_PRED_LEN are read as events pass and must be changed only while no event
is queued, and CTRL.clear clears only the counters at 0x08 to 0x13
(Typhoon-CST ports and register map, sections 5.2 and 9).

9. Known limitations
====================

The known limitations of the block are listed below.

* Column times are kept best effort. A column time that finds its queue full is
  dropped and counted in COL_DROP.
* The prediction stream carries at most one prediction per half_clk cycle,
  half of what closed-page traffic at full data rate can raise. Short
  predictions are filtered by PRED_MIN, and the oldest queued event is dropped
  and counted in PRED_DROP.
* Sustained MRWs to different MR addresses faster than one every two core
  cycles fill the MRW queue, and the excess is dropped and counted in
  MRW_DROP.
* The 5 half_clk cycle query latency holds only without contention. A bank
  query waits while ACTs hold the read port of its macro.
* act_time is exact only while act_age is 2 or less. At 3 the ACT is at least
  32,769 core cycles old, and the engine must not difference the time.
* A subchannel that leaves sync stays out of sync until its own reset or the
  block reset.
* Ranks are unknown after a reset or a loss of sync until their first PREab or
  REFab. The tracker closes every open bank of a rank at a REFab, as at a
  PREab. Known covers the open bits and rows only. After a reset the RAA
  counts are a lower bound of the DRAMs' own, and an MR word is exact only once
  an MRW to it has been taken (Typhoon-CST ports and register map, sections
  3.5 and 3.7).
* The tracker assumes tRCD and tRAS of at least four core cycles. With
  shorter spacing a bank's col_time and its next prediction are undefined
  (Typhoon-CST ports and register map, section 3.3).
* A query counts column times and MRWs that are still queued as taken effect
  (Typhoon-CST ports and register map, section 4.4).
* The macros have a typical view only, so all macro timing at SS and FF rests
  on that view with a derate.
* Only func and scan_shift are timed.

10. Status
==========

The netlist of this revision synthesizes to 81,949 cells with the 18 macros
(run ``build/synth``), 1.6 times the planned 50,000 instances (Typhoon-CST
design plan, section 1). The testbench passes its runs at 4 ranks, with 4.0
CA slots per core cycle on each subchannel and a longest uncontended query of
3 half_clk cycles (sign-off bench check, run ``signoff_bench4``). No routed
layout of this netlist and no whole sign-off run has been made yet. Every
other figure in these notes and in Typhoon-CST design plan, section 8, is an
estimate until those runs give the measured one.
