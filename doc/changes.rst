.. ==========================================================================
.. changes.rst
.. Changes of the frozen RTL, and releases
.. ==========================================================================

=================
RTL change log
=================

1. Changes of the frozen RTL
============================

The RTL (``rtl/``, ``macros/``) is frozen at commit e030d79 (LOGICAL_RANKS
= 4, REFab closes the banks of its rank). Each later change to it is
entered here with the report, review finding or failing test that calls
for it, and the run that shows its effect.

The changes are given below.

=========== ============================================ =============================
Commit      Reason                                       Runs
=========== ============================================ =============================
ca23c4b     Failing test: reset_ca, reset of a           ``tb5/bench`` fails (FIFO_ERR
            subchannel with its CA clock stopped and     up, subchannel out of sync
            core_clk running. The FIFO write pointer     after the clock resumes);
            and its Gray copy were cleared by a          ``fix/bench`` passes 18 of 18
            synchronous reset, so without a CA edge the  with the write pointers
            reader took the old pointer and flagged an   cleared asynchronously
            underflow (ports and register map, section   (rtl/ca_capture.sv)
            8.3: the FIFO restarts once both sides have
            left reset)
=========== ============================================ =============================

2. Releases
===========

Release 1.0 is the frozen RTL with the one change of section 1. Release 1.1
leaves ``rtl/`` as it is. Its RTL change is eco/rtl.patch, made for the
ERR_RANKS register (Typhoon-CST ports and register map, section 9.1) and
applied by make to a copy, and its layout is a functional ECO on that of
release 1.0. Release 2.0 lays the source of 1.1 out anew at the DDR5-7200
speed grade, and release 2.1 is a metal-only ECO on the layout of 2.0.

The releases of the block are given below. The figures of each deciding run
are in Release sign-off records.

======= =============== ===================================================
Release Commit          Contents
======= =============== ===================================================
1.0     6db3ae2         RTL of commit ca23c4b (the frozen RTL with the CA
                        FIFO write pointers cleared asynchronously), scan
                        chains stitched again by clock leaf after the tree,
                        hand-off views (``make views``), pin order, outline
                        goals in the limits. Signed off by run ``final-4``
                        and run ``release-1.0`` (section 3)
1.1     421b64a         ERR_RANKS at 0x07 (eco/rtl.patch, eco/tb.patch), by
                        a functional ECO of 119 cells on the routed
                        database of 1.0 (eco/functional_eco.tcl), signed
                        off by its own configuration
                        (signoff/typhoon_cst_eco1.toml) in run ``final-5``
                        (section 4)
2.0     565cbd5         DDR5-7200 speed grade: the 1.1 source unchanged (no
                        patch in speed/), laid out anew at 1.111 ns in the
                        1.0 outline and pin order with spare cells, the
                        scan_clk branches built after global routing, the
                        ERR_RANKS flops on the chains
                        (signoff/typhoon_cst_7200.toml). Signed off with
                        the release bars in run ``r20-2.0-rel`` (section 5)
2.1     559f75d         CTRL bit 2, pred_err_stop (eco/pred_err_stop/), by
                        a metal-only ECO of 39 spare cells on the routed
                        database of 2.0 (eco/spare_eco.tcl), signed off
                        by its own configuration
                        (signoff/typhoon_cst_7200_eco1.toml) with the
                        release bars in run ``r21-rel`` (section 6)
======= =============== ===================================================

3. Release 1.0
==============

Release 1.0 is the first release of the block. It is one flat ASAP7 block
with core_clk at 850 MHz (1.176 ns), half_clk at half that rate for the
engine port, one CA clock a subchannel, scan_clk for 16 scan chains, and 18
SRAM macros (16 fakeregfile_64x64, 2 fakeram_256x64). Its RTL is the frozen
RTL of commit e030d79 with the change of commit ca23c4b (section 1).

The layout changed after the first whole sign-off runs for the following
reasons:

* The scan chains were stitched again by clock leaf after the tree, because
  chains stitched by location alone needed 764 shift-path hold cells in run
  ``final-2``. Run ``final-4`` has 36.
* New reset tests raised the mutants caught from 25 to 26 of 30, after a
  failing test led to the change of section 1.
* The planned size was corrected in the design plan, section 8.12, to about
  82,000 standard cells and the 18 macros (81,499 at synthesis).
* The outline goals were added to the limits and are judged in CI on the
  placed DEF, and the hand-off views and the pin order were added.

Release 1.0 is built from commit 6db3ae2, which brought the pin order, the
count by unit and the picture to the layout of the changed RTL. The
deciding runs are ``final-4`` (``make signoff SIGNOFF_FLAGS=--record``) and
``release-1.0`` (the same layout with ``--release``), both SIGNOFF PASS of
configuration typhoon_cst (signoff/typhoon_cst.toml). Run ``final-3`` on
commit 82ba38c had failed only its pin-order check. ``make signoff-1.0``
rebuilds and signs off release 1.0 from later commits, and did so in
run ``r20-1.0`` at commit 99e0cbd and in run ``r20b-1.0`` at commit 565cbd5.

4. Release 1.1
==============

Release 1.1 adds the ERR_RANKS register, a flag per logical rank that a new
protocol error sets (Typhoon-CST ports and register map, section 9.1).
Address 0x07, which answered the error response in 1.0, becomes ERR_RANKS.
The change is made as a functional ECO, so that the placement, clock tree,
pins, pin order and outline of 1.0 stay as released.

The RTL, testbench and scripts of release 1.0 are unchanged, so ``make
signoff-1.0`` still rebuilds and signs off the 1.0 layout. The change is
eco/rtl.patch and eco/tb.patch, applied by make to a copy under
build/eco1/src. The 1.1 layout is a functional ECO on the final database of
1.0 (``make eco-gds``, eco/functional_eco.tcl), which takes its cells from
the synthesized copy (scripts/eco_patch.py), and the patch is proved with
the SMT solver z3. The configuration ``signoff/typhoon_cst_eco1.toml``
(typhoon_cst-eco1) includes the locked limits unchanged, freezes ports,
clock tree, placement, pins, pin order and outline against the 1.0 DEF, and
holds the ECO's goals. The 1.1 views are built by ``make views
VIEWS_FROM=build/eco1/final VIEWS_DIR=build/eco1/views
SIGNOFF_DIR=build/eco1/signoff``, as ``make signoff-1.1`` builds them.

Release 1.1 is built from commit 421b64a. The deciding run is ``final-5``
(``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout, SIGNOFF PASS
of typhoon_cst-eco1), and run ``final-5-1.0`` signed off release 1.0 on the
same build. ``make signoff-1.1`` rebuilds and signs off release 1.1, and did
so in run ``r20-1.1`` at commit 99e0cbd and in run ``r20b-1.1`` at commit
565cbd5.

5. Release 2.0
==============

Release 2.0 is the DDR5-7200 speed grade (specification, section 9), with
core_clk and the CA clocks at 900 MHz (1.111 ns), half_clk at 450 MHz and
scan_clk at 100 MHz. It is the function of release 1.1, cycle for cycle,
laid out anew in the die, core, pins and pin order of release 1.0, so that a
top takes it in place of 1.0 or 1.1 with nothing changed but the clock rate.
It is built by ``make SPEED=7200`` in build/7200 as a variant of its own
(``scripts/speed.mk``, the speed grade's block of ``flow/config.mk`` and
``flow/speed/``), so the 1.0 and 1.1 targets build what they built before.
Its configuration is ``signoff/typhoon_cst_7200.toml`` (typhoon_cst_7200).

The layout steps that 2.0 adds to the 1.0 flow are given below with their
reasons (Runs of the DDR5-7200 speed grade (2.0), sections 1 to 4).

=============================== ===========================================
Step                            Reason
=============================== ===========================================
Spare cells after the scan      Metal-only changes after release, such as
stitch (1,111 cells in 101      release 2.1
groups)
scan_clk balance after the      The scan_clk spread between trees of 1.0
repair that follows global      came from that repair, and the shift-mode
routing                         repair paid for it in func setup
Removal of empty clock buffers  The tree step gave three lockup latches of
after the tree                  placement leaves of their own, which the
                                chain restitch left empty
Shift repair that pads only the The repair kept padding ends that already
ends under its margin           met the margin, so 2.0 had more hold cells
                                than 1.0 before this step
ERR_RANKS flops on the chains   The 1.1 ECO could not move a scan input of
                                1.0, and 2.0 is laid out anew
=============================== ===========================================

Release 2.0 is built from commit 565cbd5. The deciding run is
``r20-2.0-rel`` (``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS of
typhoon_cst_7200), after run ``r20-2.0-rec`` wrote its rows of
runs/signoff.csv. It is built by ``make signoff`` until release 2.1 takes
that target, and by ``make signoff-2.0`` from then on.

6. Release 2.1
==============

Release 2.1 adds CTRL bit 2, pred_err_stop (Typhoon-CST ports and register
map, section 9.2). While the bit is 1, a subchannel whose ERR_RANKS flags
hold any 1 makes no prediction event, because a protocol error most often
means a lost CA word and the subchannel's tracked state is suspect until
the engine clears the flag. The bit resets to 0, and with it at 0 the block
behaves as release 2.0.

The change is a metal-only ECO on the routed database of release 2.0 from
its spare cells (design plan, section 10): 38 spare gates and one spare
flop in 16 groups, 100 rerouted nets, no cell of 2.0 added, removed, moved
or resized. It is made from the 2.0 source with the RTL and testbench
patches of eco/pred_err_stop/, which the 1.1 and 2.0 builds do not read.
Release 2.0 was given a manifest (runs/manifest_2.0.txt) before the change,
and ``make signoff`` checks the 2.0 files against it before the ECO.

The reason for the change is to keep predictions from a subchannel whose
command stream has lost a word, without the engine having to stop
predictions for both subchannels with CTRL.pred_enable. A metal-only change
was chosen so that the base layers of 2.0 are reused.

Release 2.1 is built from commit 559f75d. The deciding run is ``r21-rel``
(``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, SIGNOFF PASS of
typhoon_cst_7200-eco1, 30 passed), after run ``r21-rec`` wrote its rows of
runs/signoff.csv. Its runs are recorded in Runs of the metal-only ECO
(release 2.1). From release 2.1 on, ``make signoff`` builds 2.1 and ``make
signoff-2.0`` builds 2.0.

7. Repair of release 3.0
========================

Release 3.0 takes the source of release 2.1 with the power patches of
power/ and the repair patch repair/rtl.patch on top, applied to a copy by
``make RELEASE=3.0 lp-source``. The repair mends six faults that releases
1.0 to 2.1 share. Those releases are not repaired, and their bench checks
fail on the locked testbench (tb/pending). Each fault, the test that shows
it and the unit that carries the mend are given below. The tests are in
repair/tb.patch (Typhoon-CST verification plan, section 10).

=============================== ============================== ================
Fault                           Failing test                   Unit
=============================== ============================== ================
Auto-precharge decoded at       repair_precharge, and 10 of    ca_decoder
S.CA10 = H, where JESD79-5      the 18 runs on the locked
gives L                         testbench
ACT, MRW and WRP applied with   repair_select, and the locked  ca_decoder
their own chip select low in    testbench
the second half
MRW engine retires one MRW to a repair_mrw (MRW_DROP 32 of     mr_image
new word in three cycles        120 at one MRW every two
                                cycles)
A RD, WR or WRP with            repair_trackers                bank_tracker,
auto-precharge in the cycle of                                 rank_state
the ACT to its closed bank
closes it
A REFab with open banks and a   repair_trackers                rank_state
fifth ACT inside TFAW in its
cycle count one error
A subchannel reset asserted     make RELEASE=3.0               ca_capture
asynchronously into the CA      reset-assertion (91 bits of
FIFOs' synchronously reset      10 flops before, none after)
flops
=============================== ============================== ================

The closing set of commands is one definition in typhoon_pkg, which both
trackers read. The layout of the repaired source and its sign-off are in
Layout runs of release 3.0, section 10.
