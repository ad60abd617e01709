.. ==========================================================================
.. pnr_routed.rst
.. Routed layouts and the sign-off checks on them
.. ==========================================================================

==============================
Routed layouts and sign-off
==============================

Each layout below went from the floorplan (or, for ``w5``, from the clock
tree on the placement of ``w3``) to the GDS with the flow's settings, and
was judged by the sign-off's slack, clocks and electrical checks through a
scratch copy of the sign-off configuration whose files point at the run.
``w2`` to ``w6`` used the netlist of 116,184 cells and ``w7`` the netlist of
81,949 cells and 16,411 registers that replaced it.

1. First routed layout (w2)
===========================

The first layout to route without a violation met the functional mode at
every corner, and the clock checks passed. Two checks failed::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
               ca_b_valid, scan_in[0], scan_out[11], scan_out[8]
    FAIL  slack        39 of 42 items passed
          fail hold/scan_shift/SS: -0.14012 ns, u_ca_capture_a.write_gray[2]
               to u_ca_capture_a.u_write_pointer_sync.first_stage[2]; 176 of
               44620 endpoints miss
    PASS  clocks       19 of 19 items passed

Placement repair had removed the buffers of ca_b_valid and scan_in[0], and
the scan stitch had joined two chain ends to nets that also feed logic. The
hold misses are the CA synchronizers in scan shift: there every mux passes
scan_clk, the CA trees (about 130 ps deep) launch and the core_clk tree
(about 270 ps) captures.

2. Fixes (w4 to w6)
===================

* Every port without a buffer of its own gets a BUFx4 after the tree, and
  all port buffers are kept from then on.
* The scan_clk inputs of the half_clk and CA muxes get BUFx2 chains that
  bring those trees to core_clk's depth in shift mode (5, 9 and 4 cells in
  ``w5``).
* A scripted ECO on the routed database repairs shift-mode hold between two
  functional passes. A first try that repaired shift-mode hold alone broke
  functional setup by 262 ps; the functional pass that follows restores it.
* The scan_en tree is kept as built, because repair rebuilt it with
  inverters that the scan checks cannot follow. Kept as a two-level tree,
  its port net then drove 63 trunk buffers across the die with a 1.7 ns
  slew, which failed the electrical check in ``w5``. Two more levels (one
  BUFx16f at the port, BUFx16f roots in 86.4 um bins) cleared it in ``w6``.

3. Results
==========

The figures are the sign-off's where it ran, and otherwise the flow's own
timing on its extracted parasitics, one corner a session.

=============================== ============ ============ ============
Figure                          w2           w5           w7
=============================== ============ ============ ============
Netlist cells                   116,184      116,184      81,949
Die (um)                        244.8x163.3  244.8x163.3  218.1x145.4
Router violations               0            0            0
Setup slack, sign-off (ps)      +27.6        +41.0        +14.9
Hold slack, sign-off (ps)       -140.1       +9.9         +10.0
Port buffers                    4 missing    pass         pass
Slew                            pass         1.7 ns       pass
Clock checks                    pass         pass         pass
Hold buffers (share of cells)   2.2%         2.1%         4.2%
=============================== ============ ============ ============

On ``w7`` the sign-off's slack, clocks and electrical checks all passed
(SIGNOFF PARTIAL, the other checks not run). Its hold slack was +28.0,
+17.1 and +10.0 ps at SS, TT and FF in both modes. The flow's own timing
of the same layout read functional setup +1.5 ps at SS, functional hold
+28.6, +17.6 and +10.5 ps, and shift-mode hold +28.6, +17.6 and +6.4 ps.
``w9`` ran the final scripts on the same netlist and gave the same DEF as
``w7``, line for line below the header. No macro is clocked ahead of its
registers, so the 20 ps bound on the macros' lead is met, but counted with
the macros, which come up to 63 ps late, core_clk spreads over 81 ps
against the 80 ps target, and the sign-off's clock_skew figure reads 90 ps.

4. Not checked
==============

Only the sign-off's slack, clocks and electrical checks were run, not its
routing, DRC, antenna, IR or LVS checks. Shift-mode timing in the flow's
own sessions uses the layout tool's reading of the scan_shift constraints,
which found about twice as many hold misses as the sign-off before the
fixes.
