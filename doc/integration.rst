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

The views delivered with the block are given below. ``make views`` builds
them from the final layout in build/final and the sign-off's extraction in
build/signoff/parasitics into build/views. It needs the sign-off's
extraction, so ``make signoff`` runs it after the sign-off. They are not kept in the repository. They are
built with LOGICAL_RANKS at 4, the value set in the RTL (Typhoon-CST design
plan, section 1).

================ ============================ =================================================
View             File                         Contents
================ ============================ =================================================
Routed database  typhoon_cst.odb              The routed block as an OpenROAD database
DEF              typhoon_cst.def              The routed block, with the reserved M7 tracks as
                                              routing obstructions
GDS              typhoon_cst.gds              The layout, merged with the kit's cell layouts
LEF              typhoon_cst.lef              Abstract with outline, signal pins, M7 supply
                                              pins and obstructions, the reserved M7 tracks
                                              left open (section 3)
Liberty          typhoon_cst_SS.lib,          Timing model of the block in func mode, one file
                 typhoon_cst_TT.lib,          a corner, written from that corner's SPEF
                 typhoon_cst_FF.lib
Netlist          typhoon_cst.v                Verilog of the routed block, with scan chains,
                                              clock trees and hold buffers
Supply netlist   typhoon_cst_pg.v             The same with VDD and VSS connections and the
                                              tap and decap cells, for LVS of the top
SPEF             typhoon_cst_SS.spef,         Parasitics of the routed block that the sign-off
                 typhoon_cst_TT.spef,         extracted and timed, one file a corner
                 typhoon_cst_FF.spef
SDC              typhoon_cst_func.sdc,        Constraints of each mode, reading no other file
                 typhoon_cst_scan_shift.sdc
================ ============================ =================================================

The logs of the build and of the read-back of each view are kept in
build/views/logs.

In the LEF, M1 to M6 are obstructed over the whole block. On M7 each
reserved track is left open 0.096 um wide, its wire and one spacing on
either side, and the supply pins are left as pins. Every other part of M7
is obstructed.

Each Liberty view is written in a session with its corner alone, because a
view written with several corners loaded takes the slow clock-to-output and
hides hold at the top. The views are written without the SDC's input
drivers, because the model writer adds the clock port's driver to every
arc. The SPEF views are the sign-off's own extraction of the final layout,
on which its timing rests. ASAP7 has one set of extraction rules, so the
three files are identical. They are kept one a corner for flows that read
parasitics by corner.

The SDC views are the project's constraints for the routed block, with the
clocks propagated. Port delays count from the arrival of their clock at the
block's registers. In the views each is written with -reference_pin on the
register whose arrival is nearest the mean at SS, named in the file's
header. That register lies within 0.6 ps of the mean at TT and FF (run
views-2). In flat timing of the top, these pin names take the block's
instance path.

The netlist instantiates fakeregfile_64x64 (16) and fakeram_256x64 (2), whose
LEF and Liberty are the kit's own. The kit has no layout of either, so their
cells in the GDS are empty. Both have a typical view only, and the block is
timed with a 10% derate on them at every corner. The repository holds
simulation models of both that match the kit's pins, because the kit's
model of fakeregfile_64x64 has the wrong ports.

The Liberty model leaves out the paths inside the block. Boundary hold is best
judged flat, from the netlist and SPEF, because the block's own hold margins
are measured with the block alone.

A top that times the block through its Liberty views adds the following.
The engine ports are registered on half_clk, which the model folds into
core_clk. Every engine input and output therefore takes a two-cycle relation
on core_clk (set_multicycle_path 2 -setup and 1 -hold), on the edges that
half_clk_phase marks (section 5.3). The port budgets of section 6.1 count
from the mean arrival at the block's registers, so the top adds the block's
insertion of section 5.2. The model's clock-to-output and clock-tree arcs
carry no derate, while its setup and hold arcs carry the block's, so the
top's own derates and clock uncertainty must reach the model cell. The CA
crossing bounds are not applied to the model cell. The only port path they
touch is scan_in[0] into chain 0, which carries scan data only. With these
additions the model's arcs lie within 1.3 ps of flat timing at every corner,
apart from eng_req_valid (4.1 ps pessimistic in setup, 3.6 ps optimistic in
hold) and scan_in (6.7 ps and 3.5 ps). The model's minimum period leaves out
paths through latches and the half_clk paths (run views-2, Hand-off views in
final-4).

The pin order is the generated file ``doc/typhoon_cst_pins.txt``
(section 2). The hold-buffer area by cause is not a view. The metrics step
of ``make signoff`` takes it from the routed layout (section 9).

2. Pins and placement
=====================

The pins lie on the south, north and west edges, and each edge faces the
blocks given below. The pin-order file ``doc/typhoon_cst_pins.txt`` gives
every port with its edge, layer, centre and direction in order along its edge,
and every M7 supply strap. It is generated from the final DEF, and
``make pin-order`` (also run by ``make signoff``) writes it again and fails if
the committed file differs from the layout.

The pin groups are given below. South and north run from west to east and
west from south to north. The spans are the first and last pin centres in the
final DEF of run final-4.

====== ===== ========================================= ================ ===== ========================
Edge   Layer Ports, in order                           Span (um)        Count Faces
====== ===== ========================================= ================ ===== ========================
South  M5    ca_a_rst_n, ca_a_valid, ca_a_word[0:31],  x 20.604 to      67    CA PHY, subchannel A
             ca_clk_a, ca_a_word[32:63]                109.500
South  M5    ca_b_rst_n, ca_b_valid, ca_b_word[0:31],  x 116.172 to     67    CA PHY, subchannel B
             ca_clk_b, ca_b_word[32:63]                204.684
North  M5    half_clk_phase, eng_req_valid,            x 52.668 to      167   Near-memory engine
             eng_req_ready, eng_req_data[0:31],        172.668
             eng_rsp_valid, eng_rsp_ready,
             eng_rsp_data[0:63], eng_pred_valid,
             eng_pred_ready, eng_pred_data[0:63]
West   M4    scan_in[0:15], scan_mode, scan_en,        y 44.844 to      37    Clock, reset and test
             scan_clk, core_clk, rst_n, scan_out[0:15] 91.500
====== ===== ========================================= ================ ===== ========================

Each pin is 0.024 um wide and reaches 0.084 um in from the die edge. The south
pins stand 1.248 um apart and the north pins 0.672 um apart, and further where
a track under a supply strap is skipped. The west pins stand 1.296 um apart.
The CA clock pins sit near the middle of their groups (ca_clk_a at x 66.492
um, ca_clk_b at x 161.676 um). The die is 225.666 x 150.412 um (run final-4).

The block is placed in R0. Any other orientation moves the pin edges, and a
mirror in x also moves the reserved M7 set of section 3.

3. M7 reservation
=================

Every third M7 track over the block is reserved for the top's DQ and CA
routes. ASAP7 M7 runs north to south at a 64 nm pitch. Track k lies at
x = 0.016 + 0.064 k um from the block's origin and is reserved where k mod 3
is 0, so one track in every 192 nm is reserved. The block treats the
reservation as follows.

* In the block's layout the reserved tracks are routing blockages over the
  die height. The block's M7 signal wires and supply straps lie only on the
  other two tracks.
* In the LEF, M7 is obstructed over the block except on the reserved tracks,
  which stay open, and on the supply pins. The top's router may use the
  reserved tracks over the block and no other M7 track there.
* The reserved set is fixed relative to the block's origin, with the first
  reserved track 0.016 um east of it. The block must therefore be placed with
  its x origin 0.016 um west of an M7 track that the top reserves, so the
  allowed positions repeat every 0.192 um.

The project's layout check, run on the final DEF of run final-4, found all
1,176 reserved tracks blocked over the die height and all 23,579 M7 shapes of
the block (signal wires, vias and supply straps) clear of them.

M8 and above are free over the block apart from the landing vias of section 4.
The block's parasitics are extracted without the top's wires, so coupling
between the top's routes on reserved tracks and the block's M7 wires on the
next tracks shows only in a flat extraction.

4. Power
========

4.1 Supply pins
---------------

VDD and VSS are brought out as 42 M7 straps each, one track (0.032 um) wide,
from y 0.531 to 149.859 um. A VSS strap and a VDD strap take the two tracks
between a pair of reserved tracks, and the pair repeats every 5.376 um. The
VSS straps lie at x = 1.616 + 5.376 n um and the VDD straps at
x = 1.680 + 5.376 n um, for n from 0 to 41 (final DEF of run final-4). The
pin-order file lists each strap. The top lands on them from M8, with V7 vias
where its M8 straps cross them.

4.2 Landing points
------------------

The block's IR-drop sign-off feeds each rail only at its landing points, 588 a
rail in run final-4, listed in ``signoff/power_sources.toml``. That file is
generated from the final DEF, and ``make power-sources`` writes it again and
fails if the committed file differs. A landing point lies on each M7 strap
over every second M6 strap of the same net, 14 points a strap in steps of 10.8
um, from y 1.437 um on VDD and from y 1.053 um on VSS. Each point models one
V7 via from an M8 strap of the top, and the sign-off holds it at the ideal
supply voltage. The top must land on at least those points, or the block's
drop of section 4.3 does not hold.

4.3 IR-drop share
-----------------

The static drops of the top's grid, from the bumps to the landing points, and
of the block, from the landing points to every cell, add at the cells. The
block's own drop must stay within 2% per rail (14 mV at 0.7 V), and the
sign-off judges it at the workload power of section 4.4. The block's share of
a 2% budget at the cells, and what it leaves for the top's grid, are given
below for run final-4.

==== ================ ================================================= ========================
Rail Block's drop     Worst point                                       Left for the top's grid
==== ================ ================================================= ========================
VDD  5.99 mV, 0.86%   u_bank_tracker_b.g_macro[1].u_histogram.u_macro   8.01 mV, 1.14%
VSS  6.62 mV, 0.95%   u_bank_tracker_b.g_macro[0].u_histogram.u_macro   7.38 mV, 1.05%
==== ================ ================================================= ========================

The block therefore uses 0.95% of the 2% on its worse rail, and the top's grid
must keep its own drop to the landing points within 1.05% (7.4 mV). The drop
rests on the macros' power, which is an estimate (section 4.4).

4.4 Power at the workload
-------------------------

The block's power is measured by the sign-off's power check on the routed
netlist with its extracted parasitics, at TT, in mode func and at the
signed-off period of 1.176 ns. The activity comes from the bench's workload
run (test=workload), 34.2 us of simulated time. The figures of run final-4 are
given below.

=================== ============
Part                Power (mW)
=================== ============
Clock network       6.90
Registers           17.83
Logic               3.14
Macros              34.68
Total               62.56
=================== ============

The total is 89.4 mA a rail at 0.7 V. Leakage is 2.41 mW of it. The macro
figure is what the macros' Liberty gives (8.7 mW) plus the specification's
1.5 mW for each two-port macro and 1.0 mW for each single-port macro (26 mW),
so it is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out.

5. Clocks
=========

5.1 Clock sources
-----------------

The clocks and their sources are given below.

================== =================================== ====== ==============================================
Clock              Source                              Edge   Notes
================== =================================== ====== ==============================================
core_clk           Buffer PLL, 850 MHz                 West   Insertion in section 5.2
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
a drift past its range, which takes the subchannel out of sync (section 11).

5.2 Insertion delay
-------------------

The insertion of each clock root at SS, TT and FF is given below for the top's
tree. Every figure counts from the clock edge at the block's clock port, and
the half_clk figures count from the core_clk port. The block's insertion for
the top's tree is the mean arrival at its port registers, which the sign-off
reports and from which the port budgets of section 6 count. The earliest, mean
and latest sink come from the project's skew metric, over all sinks of the
clock with the macro clock pins, without the constraints' derates. All figures
are from the routed layout of run final-4 with the sign-off's extracted
parasitics.

========= ====== ============== ========== ========== ==========
Clock     Corner Port registers Earliest   Mean       Latest
                 mean (ps)      sink (ps)  sink (ps)  sink (ps)
========= ====== ============== ========== ========== ==========
core_clk  SS     246.1          234.3      253.3      263.8
core_clk  TT     189.0          177.8      193.7      203.4
core_clk  FF     159.4          148.7      163.1      173.5
half_clk  SS     249.3          254.1      255.9      257.1
half_clk  TT     191.2          193.8      195.5      197.5
half_clk  FF     160.1          161.7      163.3      165.9
ca_clk_a  SS     100.5          103.8      104.8      105.6
ca_clk_a  TT     77.0           79.1       79.9       80.6
ca_clk_a  FF     64.5           65.7       66.7       67.5
ca_clk_b  SS     101.1          103.4      104.9      106.4
ca_clk_b  TT     77.5           79.0       80.0       81.4
ca_clk_b  FF     64.9           65.6       66.7       68.1
scan_clk  SS     357.0
scan_clk  TT     258.2
scan_clk  FF     205.3
========= ====== ============== ========== ========== ==========

The port-register means are taken over 32 core_clk, 172 half_clk and 65
registers of each CA clock in mode func, and over 332 scan_clk registers in
mode scan_shift, for which the skew metric gives no figures. The sinks are
15,499 on core_clk (34 of them macro clock pins), 271 on half_clk and 339 on
each CA clock. The skew within each domain is at most 29.5 ps at SS
(core_clk), against 80 ps (Typhoon-CST floorplan and power grid, section 7.2).

5.3 half_clk and half_clk_phase
-------------------------------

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

6. Boundary timing
==================

6.1 Budgets
-----------

The budgets outside the block are given below. The CA inputs are timed against
their forwarded clock at the block's pin, so the top routes each CA clock with
its data. The engine ports and half_clk_phase are timed from the mean arrival
of their clock at the block's port registers (section 5.2), so flat timing of
the top adds the block's insertion.

===================== ================ ============================================================
Ports                 Clock            Outside the block
===================== ================ ============================================================
ca_a_word, ca_a_valid ca_clk_a, at the Valid by 620 ps after the rising edge, held until 120 ps
                      pin              after the next one
ca_b_word, ca_b_valid ca_clk_b, at the The same
                      pin
eng_* inputs          half_clk         Valid by 940 ps after the edge, held until 60 ps after it
eng_* outputs         half_clk         1,060 ps of the 2,352 ps cycle, receiver hold up to 40 ps
half_clk_phase        core_clk         470 ps (40% of the period), receiver hold up to 0 ps
rst_n, ca_a_rst_n,    None             Asserted asynchronously. The path to each synchronizer is
ca_b_rst_n                             bounded at 1,176 ps and has no hold check
===================== ================ ============================================================

6.2 Results
-----------

The worst slack of the paths through each port group in mode func is given
below, searched port by port in the sign-off's timer on the layout of run
final-4 with the sign-off's parasitics of each corner (run ports-1). The CA
figures are the worse of the two subchannels. Releases 1.0 and 1.1 have the
same figures.

=============== ========== =========== =========== ===========
Ports           Check      SS (ps)     TT (ps)     FF (ps)
=============== ========== =========== =========== ===========
CA inputs       Setup      492.2       512.4       522.5
CA inputs       Hold       66.3        69.7        70.3
eng_* inputs    Setup      956.2       1,092.8     1,162.2
eng_* inputs    Hold       92.8        77.3        69.4
eng_* outputs   Setup      895.6       1,018.9     1,086.7
eng_* outputs   Hold       100.1       54.3        27.4
half_clk_phase  Setup      288.4       404.4       468.0
half_clk_phase  Hold       162.8       107.7       74.9
Reset inputs    Recovery   893.4       980.2       1,029.6
=============== ========== =========== =========== ===========

These figures are measured with the block alone. Hold across the boundary is
best judged in flat timing of the top (section 1).

An earlier edition gave 1,039.4, 1,149.6 and 1,207.9 ps of engine input
setup. Those figures came from the sign-off's table of endpoints, which keeps
each register's own worst path only, so the worst input path, which ends at
a register whose worst path starts elsewhere, was left out. Flat timing in
the router reads the engine inputs 18.7 ps worse at SS (937.5 ps of setup,
74.5 ps of hold, run views-2), because it counts the budget from the
reference register's late arrival for setup and its early arrival for hold. The project's port search (``make port-figures``, run ports-3) runs in
the router and so reads the engine ports and half_clk_phase 5 to 22 ps
lower than the table above, and the CA inputs and resets within 1.6 ps.

In releases 1.0 and 1.1, three clock-tree leaf buffers drive nothing:
clkbuf_leaf_15__017585_, clkbuf_leaf_16__017584_ and
clkbuf_leaf_71__017565_. The chain restitch after the tree replaced the
lockup latches that they clocked. They load their parent nets and use
power, and they are harmless otherwise. Release 2.0 has none (section 14).

6.3 Estimates
-------------

No path through a port reaches a macro, so none of the figures of section 6.2
rests on the macros' typical-only views. The paths inside the block into and
out of the macros do. The sign-off times them with the typical view and a 10%
derate at every corner and marks them as estimates. Their worst slack in run
final-4 is 124.1 ps of setup at SS and 20.7 ps of hold at FF. The block's
power and IR drop are estimates as well, because the macros' power comes from
the same views (section 4.4).

7. Resets
=========

7.1 Reset inputs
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
ca_a_rst_n   CA PHY, subchannel A   Restarts FIFO A on both of its sides. A's       core_clk running. FIFO A
                                    ranks become unknown, and A's bank, rank and    restarts once ca_clk_a
                                    MR state is kept                                runs, which it need not
                                                                                    do during the reset
ca_b_rst_n   CA PHY, subchannel B   The same for B                                  The same with ca_clk_b
============ ====================== =============================================== ===========================

7.2 Sequencing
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
subchannel are not affected. Words around a CA reset can be lost, and a
two-slot command that waits for its second half is dropped. A CA reset may be
asserted and released while its CA clock is stopped, because the write side of
the FIFO is cleared asynchronously. The FIFO then restarts once the CA clock
runs, and the subchannel stays out of sync until it has. The offset between a
command's bus position and its time is fixed only between FIFO restarts, so
the engine learns it again after each restart (Typhoon-CST ports and register
map, sections 2.5 and 8.2).

After scan shift, rst_n must be asserted before functional use, because shift
leaves the flops and the macros with the chains' contents.

In run final-4 the bench's block-reset and subchannel-reset runs
(test=reset_core and test=reset_ca) passed on the RTL and on the routed netlist
(sign-off bench and gate-level simulation checks). The subchannel-reset run
includes reset pulses of 0.1 to 0.5 ns, a reset while core_clk is paused and a
reset while the CA clock is stopped with core_clk running. The project's
four-state reset simulation of the routed netlist found every control output
known through 400 core cycles after release.

8. Scan
=======

The block has 16 scan chains, from scan_in[i] to scan_out[i]. The top holds
scan_mode and scan_en low in functional operation. In scan shift both are
high and scan_clk runs at up to 100 MHz. scan_mode selects scan_clk at every
clock root inside the block (core_clk, half_clk, ca_clk_a and ca_clk_b), so
the functional clocks are not used, and it holds the reset synchronizers
inactive so that a reset input cannot disturb the shift. The macro clock gates
take their test enable from scan_en, so the macros are written during shift.

The chains of the routed netlist of run final-4 are given below, from the
project's chain trace. ASAP7's scan flop has only an inverted output, so a
chain may invert the data that passes through it.

========================== ============ ============== =========================
Chains                     Scan flops   Lockup latches scan_out against scan_in
========================== ============ ============== =========================
0                          1,022        2              Not inverted
1, 3, 5, 7, 8, 10, 12, 14  1,022 each   0              Not inverted
2, 4, 6, 9, 11, 13         1,023 each   0              Inverted
15                         1,023        1              Inverted
========================== ============ ============== =========================

The chains hold 16,359 scan flops, 1,022 to 1,023 a chain, in release 1.0
and in release 1.1. The synchronizer flops with an asynchronous reset have
no scan twin and are not on a chain, and neither are the CA FIFOs' write
pointers with their Gray copies (six flops a FIFO), which the CA side's
synchronizer reset clears, nor the eight ERR_RANKS flops of release 1.1
(section 12). The chains are stitched
by location after placement and stitched again by clock leaf once the clock
trees are built. They cross between clock trees only through the three lockup
latches. The test program takes each chain's length and polarity from the
stitched netlist.

Shift is timed in mode scan_shift, in which every data input and output is
given 40% of the 10 ns period against the mean arrival of scan_clk at the port
registers (section 5.2). The worst slacks of run final-4 are given below.

=============================== =========== =========== ===========
Path                            SS (ps)     TT (ps)     FF (ps)
=============================== =========== =========== ===========
Setup, inside the block         4,745.4     4,797.9     4,827.3
Hold, inside the block          26.5        17.7        10.5
scan_in, hold                   64.7        46.5        31.0
scan_out, hold                  177.8       117.1       83.1
=============================== =========== =========== ===========

The project's shift simulation of the routed netlist passed 96 bits through
each chain in run final-4. The sign-off's equivalence checks compare the
netlist with scan_en at 0 and leave scan_out out. The bench's scan-mode
capture run (test=scan) passed on the RTL and on the routed netlist in run
final-4 (sign-off bench and gate-level simulation checks). Capture with
scan_mode high is not timed at sign-off.

9. Hold buffers
===============

The hold-repair cells of the routed layout are given below by cause, from the
project's hold metric on the final DEF of run final-4. Release 1.0 restates
them from its own run.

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

The limit is 10% of the standard-cell area (12,954 um2). A cell is counted
once, under the first of macro inputs, shift paths, CA inputs and core_clk to
half_clk that its loads or its source show, and under other if none does, so
a cell that serves two causes adds to the first of them only. The groups of
other are 345 cells on logic that ca_clk_a and core_clk both launch and
core_clk registers capture, 247 on the same logic of ca_clk_b, 180 on the
engine outputs, 25 on core_clk paths, 27 on the CA write pointer
synchronizers and 2 on the capture_valid registers. The engine-output cells
pad the output hold. In func this is the 40 ps receiver hold, and in
scan_shift the offset between the half_clk tree and the mean scan_clk
arrival. Without them no engine output misses hold in func (+2.4 ps at FF),
while in scan_shift 45 of the 62 padded eng_pred_data ports miss by up to
3.8 ps at FF (run ``hold-trace`` on the layout of ``final-4``).

The shift-path cells are given below by what the chain step that holds them
joins, summed over the 16 chains, with the number of steps of each kind.

======================= ======= ==========
Step joins              Cells   Steps
======================= ======= ==========
A scan port             28      32
A lockup latch          0       6
Two flops on one leaf   2       15,862
Two clock leaves        6       478
Two clock trees         0       0
Total                   36      16,378
======================= ======= ==========

The stitch by clock leaf cannot remove the cells at the scan ports, the cells
between two flops of one leaf with no wire between them, or the cells on steps
between leaves whose routed clock arrivals came out in the other order than
the tree step estimated.

10. Command decode
==================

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

11. Known limitations
=====================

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
  on that view with a derate, and the macros' power and the IR drop are
  estimates.
* Only func and scan_shift are timed.

12. Release 1.1
===============

Release 1.1 adds the ERR_RANKS register at address 0x07, a flag per logical
rank that a new protocol error sets and the engine clears with a write of 1
(Typhoon-CST ports and register map, section 9.1). Before it, address 0x07
answered the error response. Software that polled the rank counts can read
ERR_RANKS instead, clear the bits it has seen, and read the counts of the
ranks that it shows. A flag is set only while its rank is known, so the legal
commands counted as errors just after a reset do not set it.

The change was made as a functional ECO on the routed layout of release 1.0.
Every cell of 1.0 keeps its place, and the pins, the pin order, the outline,
the M7 reservation, the supply grid and the landing points are those of 1.0.
The ECO adds 119 cells, among them eight flops on existing core_clk leaves of
the rank-state area, and reroutes 298 nets. The new flops are on no scan
chain, since joining one would move a scan input of 1.0, so they and their
set logic are not reached by scan test. They are reset by rst_n and can be
read and cleared through the register.

The hand-off views of release 1.1 are built by ``make signoff`` from the
ECO's final layout into build/eco1/views, with the same names and contents
as section 1 gives. The views of release 1.0 are built by ``make
signoff-1.0`` into build/views. The boundary timing, insertion delay and
skew of release 1.1 are those of release 1.0 within the figures of
Release sign-off records, sections 1 and 2, which give the sign-off of both.

13. Status
==========

Release 1.1 is signed off by run final-5, the whole sign-off of its own
configuration on the ECO layout, made by ``make signoff`` from a clean
checkout: SIGNOFF PASS with 29 checks passed, the frozen check among them,
and every project metric passed on the 1.1 netlist, DEF and parasitics.
Its figures equal those given in these notes for release 1.0 within 0.1 ps
of skew and 0.5 ps of setup, apart from the cell counts (Release sign-off
records, section 2). The
rest of this section is the status of release 1.0.

Every figure in these notes that names a run is from run final-4, the whole
sign-off of the routed layout of release 1.0 (Release sign-off records,
section 1). Run final-4, the same
command on the commit before, built the same layout and gave the same
figures. The verdict of run final-4 is SIGNOFF PASS. Its 28 sign-off checks
that apply all passed, the mutant check among them with 26 of 30 mutants
caught (86.7% against 85%), and frozen, antenna, rebuilt, levels, faults and
record do not apply. The project's metrics (clock tree, utilization, hold
buffers, Vt, scan chains, shift and reset simulation), the landing-point
check and the pin-order check all passed. The netlist synthesizes to 81,499
standard cells and the 18 macros (sign-off size check). Typhoon-CST design
plan, section 8.12, corrects the planned size to about 82,000 standard
cells, against the specification's estimate of about 50,000 instances. The
routed layout holds 89,396 placed cells at 54.2% utilization. The testbench
passes its 12 runs at 4 ranks, with 4.0 CA slots per core cycle on each
subchannel and a longest uncontended query of 3 half_clk cycles.

Run final-4 built the views of section 1 and read each of them back, and the
read-back passed. The views have not been checked against the layout in a
flat run of the top.

14. Release 2.0
===============

Release 2.0 (the DDR5-7200 speed grade, specification section 9) takes the
place of release 1.0 or 1.1 at the top with the same die, core, pins, pin
order, LEF pin shapes, supply straps and M7 landing points. The top changes
only its clock rate: core_clk and the CA clocks at 1.111 ns and half_clk at
2.222 ns, with the port budgets of the speed grade's limits, which keep the
1.0 budgets in time. The register map, the reset values and the behaviour
in core and half_clk cycles are those of release 1.1.

The block carries 1,111 spare cells in 101 groups, named ``spare_<group>_<kind>``
and listed with type and place in ``typhoon_cst_spares.txt`` of the views
(``make SPEED=7200 spares-list``). Their inputs are tied to a TIELO cell of
their group and their outputs are open. The spare gates are dont_touch and
must be released before a metal-only change reconnects them. The eight
ERR_RANKS flops are on the scan chains, which hold 16,367 flops.

The views of release 2.0 are made by ``make SPEED=7200 views`` in
build/7200/views, from the sign-off's parasitics, as for 1.0. The layout of
run ``r20-2.0-rel`` is signed off (Release sign-off records, section 3). No clock buffer in
it drives nothing.

The worst slack through each port group in mode func is given below, with
the budgets of section 6.1 kept in time at the grade's periods. It was
searched port by port in the router (``make SPEED=7200 port-figures``, run
``ports-2``) on the views of run ``r20-2.0-rel`` with the sign-off's
parasitics of each corner. The CA figures are the worse of the two
subchannels. On the 1.0 layout the router reads the engine ports and
half_clk_phase 5 to 22 ps lower than the sign-off's timer does (section
6.2). The same comparison was not made on the 2.0 layout.

=============== ========== =========== =========== ===========
Ports           Check      SS (ps)     TT (ps)     FF (ps)
=============== ========== =========== =========== ===========
CA inputs       Setup      377.2       417.1       435.5
CA inputs       Hold       93.0        85.2        79.7
eng_* inputs    Setup      713.1       884.1       979.2
eng_* inputs    Hold       103.4       84.8        73.3
eng_* outputs   Setup      731.4       852.5       923.7
eng_* outputs   Hold       90.4        46.3        21.2
half_clk_phase  Setup      214.8       355.2       428.8
half_clk_phase  Hold       139.0       90.2        61.4
Reset inputs    Recovery   909.3       973.2       1,009.9
=============== ========== =========== =========== ===========

Most setup figures are lower than those of 1.x by more than the 65 ps and
130 ps taken from the core and half_clk periods. The worst engine input
path runs from eng_req_valid through eight gates (436 ps at SS) to
u_engine_port.request_ready. Its path in 1.x was not compared, so the cause
of the larger drop has not been traced. As for 1.x, hold across the boundary
is best judged in flat timing of the top.

The hold-repair cells of the 2.0 layout are given below by cause, from the
project's hold script on run ``r20-2.0-rel`` (1,783 cells, 145.4 um2, 1.10%
of the standard-cell area, against 1,921 in 1.x). The growth of each group
from 1.x was traced in run ``hold-trace-2`` (Runs of the DDR5-7200 speed
grade, section 6).

===================== ======= ======== ======= =================================
Cause                 Cells   um2      1.x     Why it differs from 1.x
===================== ======= ======== ======= =================================
Macro inputs          1,024   84.71    776     One bank table clocked late at
                                               the tree step, and shorter
                                               write-data cones from synthesis
CA inputs             353     28.02    256     scan_clk of the CA trees padded
                                               to the core trees, so the CA
                                               inputs need hold in shift
Other                 360     28.64    826     The 592 shift-only cells on the
                                               CA to core paths are gone;
                                               137 core_clk cells pad paths
                                               near the repair margin
core_clk to half_clk  12      0.98     27      Not traced
Scan shift            34      3.03     36      Not traced
===================== ======= ======== ======= =================================

15. Release 2.1
===============

Release 2.1 takes the place of release 2.0 at the top with nothing changed
but the use of CTRL bit 2, pred_err_stop (Typhoon-CST ports and register
map, section 9.2). Its reset value is 0, and with the bit at 0 the block
behaves as release 2.0 in every cycle, so a top that never writes the bit
sees release 2.0. The die, core, ports, pins, pin order, supply straps,
landing points and clock periods are those of 2.0, and the LEF of the 2.1
views equals the abstract of the 2.0 database byte for byte (``make
SPEED=7200 spare-eco-lef``).

The change was made in metal only from the spare cells of 2.0 (design plan,
section 10). Every cell of 2.0 keeps its master, Vt and place, so the base
layers of 2.0 are reused and the masks of M1 to M7 and V1 to V6 change.
The hand-off views of 2.1 are made by ``make signoff`` in build/7200/eco1/
views: ODB, DEF, GDS, LEF, Liberty at SS, TT and FF from the sign-off's
parasitics, netlist and supply netlist, SPEF for each corner, SDC for each
mode, the pin order and the spare list with each spare marked used or free.
Of the 1,111 spares, 39 are used (38 gates and one flop) and 1,072 stay
tied for a later change.

The flop that holds pred_err_stop is the spare flop spare_75_flop_b
(DFFHQNx1, RVT), clocked from the half_clk leaf of pred_enable, which adds
one sink to half_clk (272 sinks, skew 3.1 ps at SS). It is on no scan
chain, because the spare flops have no scan input, so the bit is not
reached by scan test. The 16 chains and every scan connection of 2.0 are
unchanged (16,367 flops). The hold-repair cells are those of 2.0 (1,783),
and the insertion delay and skew equal those of 2.0 within 0.1 ps (Runs of
the metal-only ECO (release 2.1), section 7).

The Liberty views of 2.1 differ from those of 2.0 where a port path shares
a net that the change loads or reroutes. ``make SPEED=7200
spare-eco-views-compare`` compares every table of the two views at each
corner, and a table on another index grid is compared on the 2.0 grid by
interpolation. Run ``r22-views`` read the views that runs ``r22-rel`` and
``r22-2.0`` made from their sign-off's parasitics. Its counts are given
below.

====== ====== =========== =========== ============ ===============================
Corner Tables Within 1 ps Differ more Another grid Largest change
====== ====== =========== =========== ============ ===============================
SS     1,939  1,866       73          478          +110.6 ps, eng_pred_valid rise
TT     1,939  1,890       49          477          +67.4 ps, eng_pred_valid rise
FF     1,939  1,899       40          477          +44.1 ps, eng_pred_valid rise
====== ====== =========== =========== ============ ===============================

Apart from the two eng_pred_valid arcs, no table moves by more than 10.2 ps
at any corner. The differences that matter to a top are given below at SS,
each at the point of its table where the change is largest.

================ ============================= ========== ========== ==========
Port             Arc                           2.0 (ps)   2.1 (ps)   Cause
================ ============================= ========== ========== ==========
eng_pred_valid   clock to output, rise         715.6      826.2      The ECO
                                                                     loads the
                                                                     inverted
                                                                     half reset
                                                                     net
eng_pred_valid   clock to output, fall         688.8      782.2      as above
eng_req_ready    clock to output, fall         660.4      670.6      not traced
eng_rsp_valid    clock to output, fall         795.6      802.8      not traced
eng_rsp_data[2]  output transition, rise       779.2      771.4      response
                                                                     bit net
                                                                     rewired
================ ============================= ========== ========== ==========

The eng_pred_valid path runs from the half_clk reset synchronizer through
INVx1 _101769_, whose net the change loads with spare gates (3.2 fF to
15.5 fF, slew 240 ps at SS). It keeps 656.5 ps of slack against
the output budget at SS, and is taken only as the block leaves reset. A top
that times the block from its views should use the 2.1 views.

16. Release 3.0
===============

Release 3.0 is a drop-in for release 2.1. It has the outline, pins, pin
order and supply landing points of release 1.0 (held by the sign-off's
frozen check against the final 1.0 DEF), the port budgets of the DDR5-7200
grade and the function of 2.1 at the ports, cycle for cycle (Typhoon-CST
ports and register map). The layout is new: register clock gates inferred
by synthesis, split by place, with each gate's test enable on scan_en.

16.1 What the top sees
----------------------

The figures below are those of run ``r30-rec`` (Releases and sign-off
runs, section 5), the deciding sign-off of the 3.0 layout.

========================== ========================= =========================
Item                       Release 2.1               Release 3.0
========================== ========================= =========================
Workload power             66.98 mW                  56.82 mW
IR drop, each rail         1.00%                     1.00% (6.99 mV)
core_clk insertion, SS     277 ps                    310.7 ps
Skew, core_clk, SS         41.3 ps                   46.8 ps
Scan chains                16 of 1,022 to 1,023      16 of 1,023 to 1,024
pred_err_stop on a chain   no                        yes
========================== ========================= =========================

The IR drop is the sign-off's static drop at the 3.0 workload power with the
supplies at the points of signoff/power_sources.toml, so a top grid that
served 2.1 serves 3.0 with about a sixth less current. In scan shift every
gate passes its clock, because its test enable follows scan_en, so the
shift program of 2.1 holds. The core_clk insertion is 34 ps longer than in
2.1, and a top that balances its clocks against the block should take the
3.0 timing views (``make RELEASE=3.0 views``, each corner in a session of
its own).

16.2 Reset
----------

The registers that 3.0 gates take the block reset from a registered copy
of core_rst_n, one core cycle after the other registers (Typhoon-CST design
plan, section 11.1). core_rst_n is low at two or more core_clk edges after
any assertion of rst_n, so every register is reset before the release. The
reset requirements of the top are those of 2.1.

16.3 Timing views
-----------------

``make RELEASE=3.0 views-compare-2.1`` compares every Liberty table of the
3.0 views with the table of the same arc in the 2.1 views, at each corner,
after both sign-offs have written their views (``make signoff``, ``make
signoff-2.1``). Run ``r30-views`` ran it on the views of run ``r30-rec``
against those of run ``r30-2.1`` (Release sign-off records, section 5),
with VIEWS_DIR and LP_BASE_VIEWS_DIR set to those runs' view folders. Each view has 1,939
tables, all in both; at SS, 4 are within 1 ps and 1,373 of the 3.0 tables
are on another index grid, so they are compared on the 2.1 grid by
interpolation. The largest change of each group over its table points, at
SS, is (``groups.txt`` of the target):

====================== ============ ================ ==========================
Ports                  Clock        Table            Largest change (ps)
====================== ============ ================ ==========================
ca_a_word, ca_a_valid  ca_clk_a     setup / hold     +71.5 / -66.6
ca_b_word, ca_b_valid  ca_clk_b     setup / hold     +89.8 / -78.8
ca_clk_a, ca_clk_b     own          minimum period   +124.0 / +41.1
rst_n                  ca_clk_a     setup            +79.7
eng_req_data           core_clk     setup / hold     -136.6 / -63.4
eng_req_valid          core_clk     setup / hold     +44.9 / -94.2
eng_rsp_ready          core_clk     setup / hold     -78.3 / +71.5
eng_pred_ready         core_clk     setup / hold     +95.7 / -57.6
eng_rsp_data           core_clk     clock to output  -107.5
eng_rsp_valid          core_clk     clock to output  -100.8
eng_pred_data          core_clk     clock to output  -95.6
eng_pred_valid         core_clk     clock to output  -249.1
eng_req_ready          core_clk     clock to output  -210.8
half_clk_phase         core_clk     clock to output  +137.4
scan_in                core_clk     setup / hold     -107.2 / +106.4
scan_out               core_clk     clock to output  +332.8
====================== ============ ================ ==========================

The largest changes lie at the tables' corners (the largest load or input
slew); the report of each corner in build/lp/views_compare lists every
table. The outputs of the engine port leave earlier in 3.0, by up to
249 ps at the largest load, so a top must take the 3.0 views for its hold
checks at those ports; it loses no setup there. The CA inputs need up to
90 ps more setup and up to 79 ps less hold at the table corners, and the
CA clocks' minimum period at SS grows to 663.5 ps, well inside 1.111 ns;
the port budgets of the specification hold in the sign-off of both
releases. scan_in and scan_out are timed in shift only. The changes at TT
and FF are smaller, and their reports list them.
