.. ==========================================================================
.. changes.rst
.. Changes of the frozen RTL, and releases
.. ==========================================================================

=================
RTL change log
=================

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

Releases
========

Release 1.1 leaves ``rtl/`` as it is. Its RTL change is eco/rtl.patch,
made for the ERR_RANKS register (Typhoon-CST ports and register map,
section 9.1) and applied by make to a copy, and its layout is a functional
ECO on that of release 1.0 (Release 1.1 functional ECO, in runs/).

The releases of the block are given below.

======= =============== ===================================================
Release Commit          Contents
======= =============== ===================================================
1.0     6db3ae2         RTL of commit ca23c4b (the frozen RTL with the CA
                        FIFO write pointers cleared asynchronously), scan
                        chains stitched again by clock leaf after the tree,
                        hand-off views (``make views``), pin order, outline
                        goals in the limits. Signed off by run ``final-4``
                        and run ``release-1.0`` (README, runs/signoff.rst)
1.1     421b64a         ERR_RANKS at 0x07 (eco/rtl.patch, eco/tb.patch), by
                        a functional ECO of 119 cells on the routed
                        database of 1.0 (eco/functional_eco.tcl), signed
                        off by its own configuration
                        (signoff/typhoon_cst_eco1.toml) in run ``final-5``
                        (README, runs/signoff.rst)
2.0     565cbd5         DDR5-7200 speed grade: the 1.1 source unchanged (no
                        patch in speed/), laid out anew at 1.111 ns in the
                        1.0 outline and pin order with spare cells, the
                        scan_clk branches built after global routing, the
                        ERR_RANKS flops on the chains
                        (signoff/typhoon_cst_7200.toml). Signed off with
                        the release bars in run ``r20-2.0-rel`` (README,
                        runs/speed_7200.rst)
======= =============== ===================================================
