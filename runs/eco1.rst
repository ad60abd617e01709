.. ==========================================================================
.. eco1.rst
.. Functional ECO of release 1.1 on release 1.0
.. ==========================================================================

==============================
Release 1.1 functional ECO
==============================

Release 1.1 adds the ERR_RANKS register (Typhoon-CST ports and register map,
section 9.1) by a functional ECO on the routed database of release 1.0. The
RTL and testbench changes are eco/rtl.patch and eco/tb.patch, applied to a
copy under build/eco1/src, and ``make eco-gds`` builds the 1.1 layout from
that copy and the final database of 1.0. The figures below are from run
``eco1-w2`` in the workspace. Run ``final-5``, the sign-off of release 1.1
from a clean checkout, rebuilt the same ECO layout byte for byte and gave
the same figures (Whole sign-off runs, section 8).

1. The patch
============

The RTL change keeps the release 1.0 response path as a net of its own
(``response_next``, kept through synthesis) and answers address 0x07 beside
it, so that the patched netlist holds the 1.0 logic unchanged in front of the
new choice. An earlier form, which answered 0x07 inside the register
multiplexer, gave a patch of 447 cells, because synthesis built the whole
multiplexer anew and only a few of its nets matched the 1.0 netlist.

``scripts/eco_patch.py`` compares the patched netlist with the final netlist
of 1.0. Registers are paired by name. Each net of the patched netlist is
simulated on 512-bit random words, and a net whose word some net of 1.0 also
has is proved equal to it by the SMT solver before the patch uses it. The
registers that the change alters are listed in eco/registers.txt, because
random words can miss a difference under one register address. The ECO's
goals in signoff/typhoon_cst_eco1.toml were set from the patch's count below
and the 143 released nets that gain a pin, after the first layout trial
(``eco1-w1``) and before any sign-off check of the ECO.

=========================== =====
Cell                        Count
=========================== =====
AND2x2_ASAP7_75t_L          57
AND4x1_ASAP7_75t_L          12
AO32x1_ASAP7_75t_L          16
AO331x1_ASAP7_75t_L         8
DFFHQNx1_ASAP7_75t_L        8
INVx1_ASAP7_75t_L           16
INVx2_ASAP7_75t_L           1
OR2x2_ASAP7_75t_L           1
Total                       119
=========================== =====

The 8 flops are the flags. Most AND2x2 cells form the choice in front of the
eng_rsp_data inputs, and the rest is the decode of address 0x07, the flags'
set and clear and the error-raised signals. The patch took 270 proofs, none
undecided.

The patch rewires the D inputs of the 64 eng_rsp_data registers and adds
loads to 143 released nets. It adds no load to a scan net and moves no scan
input. The ECO script compares the 32,788 scan inputs, scan enables and scan
ports of 1.0 before and after and found none changed.

2. Placement and clocks
=======================

Each new cell was put at the mean of the cells that it connects to and then
into the nearest run of fill wide enough, which the script took out and
logged (126 fill and decap cells, in build/eco1/eco_record.txt). The cells
landed a median of 1.6 um and at most 4.5 um from their estimates, between
x 99 and 127 um and y 56 and 100 um. No released cell moved.

The picture below (doc/typhoon_cst_eco1.png, ``make eco-picture``) shows the
window around the change.

.. image:: ../doc/typhoon_cst_eco1.png
   :width: 700
   :alt: Window around the ECO cells of release 1.1

Most of the new cells, the response choice and the flag logic, form a block
of 8 by 15 um around the rewired eng_rsp_data registers in the engine port's
area, because the 64 rewired D inputs pull the choice there and the flags
feed it. The eight flags sit at its south end, 1.7 um on average from their
nearest eng_rsp_data register and on the border of the rank-state area. The
two groups of eight cells that form the error-raised signals sit 22 um south,
beside the rank-state error counters and the bank trackers' error registers
that they read, so the eight long nets of the change run from those groups to
the flags (up to 37.5 um). The register read path therefore crosses the gap
between rank state and engine port once, on the flag outputs' side.

The flags were not put on a scan chain. Inserting them would move a scan
input of 1.0, which the ECO must keep. They are reset by rst_n and are read
and cleared through the register, and neither they nor their set logic are
reached by scan test. Chain lengths and balance are unchanged (1,022 to
1,023 flops). Each flag joined the clock leaf of the nearest released
u_rank_state register: seven joined clknet_leaf_133__017565_ and one
clknet_leaf_129__017565_, at 0.7 to 3.7 um.

3. Routing
==========

The script destroyed the wires of the 262 nets with a new pin, the 119 new
nets among them, and the router rerouted them incrementally. Detailed
routing took 3 s and ended with no violation. The sign-off counts 298
rerouted nets, since it also counts nets whose wires changed beside them.

4. Timing
=========

The worst slack of the block at each mode and corner is that of release 1.0,
because no path of the change is near it. The sign-off's figures of run
``eco1-w2`` (frozen, slack, clocks, electrical and parasitics checks) are
given below (ps).

=================== ======== ======== ======== ======== ======== ========
Slack               func SS  func TT  func FF  shift SS shift TT shift FF
=================== ======== ======== ======== ======== ======== ========
Setup, 1.0          34.7     385.6    439.7    4,745.4  4,797.9  4,827.3
Setup, 1.1          34.7     385.6    439.7    4,744.9  4,797.6  4,827.0
Hold, 1.0           26.5     17.7     10.5     26.5     17.7     10.5
Hold, 1.1           26.5     17.7     10.5     26.5     17.7     10.5
=================== ======== ======== ======== ======== ======== ========

The worst paths into and out of the new logic (``make eco-paths``, one mode
and corner a session on the same parasitics) are given below (ps).

======================== ======== ======== ======== ======== ======== ========
Path                     func SS  func TT  func FF  shift SS shift TT shift FF
======================== ======== ======== ======== ======== ======== ========
Setup into the flags     667.1    820.9    903.8    9,531.6  9,678.0  9,757.7
Hold into the flags      73.4     50.4     36.5     73.4     41.7     19.7
Setup into eng_rsp_data  446.2    664.9    784.5    8,499.4  8,986.7  9,260.1
Hold into eng_rsp_data   67.6     41.6     24.9     108.1    74.8     51.5
======================== ======== ======== ======== ======== ======== ========

No repair was needed, so the ECO added no buffer. The tightest hold is
19.7 ps at FF in scan_shift, into a flag from its own set logic.

5. Runs that failed
===================

Run ``eco1-w1`` created the new registers with unescaped brackets in their
names, so the DEF and the parasitics named them differently from the
netlist, and the sign-off's timer warned ``instance
u_rank_state.error_flags\[1\]$_DFF_P_:QN not found``. The script now
escapes brackets as the released registers have them.

The first bench run of the patched copy failed the sign-off's design check
with ``bench/runs: 13 runs (at most 12)``. The err_ranks test now runs after
latency in the same simulation.

6. Not checked
==============

The fill that the ECO took out is logged by name, and the frozen check
leaves cells without signal pins out of its comparison, so nothing outside
this script compares the refill with the fill of 1.0. The ECO script has
no repair step: a miss on the paths of the change stops it, because a
repair there would also reach released paths. No miss occurred.
