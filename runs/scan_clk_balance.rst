.. ==========================================================================
.. scan_clk_balance.rst
.. Scan clock balance of the 1.0 layout
.. ==========================================================================

=================================
Scan clock balance of release 1.0
=================================

Run ``balance-1`` timed the stage databases of the 1.0 build (run
``final-4``, the layout of ``final-3``) in the router, read-only, to find
where the scan_clk trees lost their balance and which mode needs the 592
hold-repair cells on the FIFO read side. Each session read one corner's
Liberty, one stage database, one mode's constraints and either the
placement estimate, the flow's extracted SPEF of that stage or the
sign-off's SPEF of the final layout. Arrivals are late arrivals at register
clock pins, with the derates of the constraints. Each register is given to
the tree whose mux its clock net traces back to, and macros and clock gates
are left out of the register figures. The layout was not changed.

1. Cause
========

The scan-branch buffers were sized in ``flow/post_cts.tcl`` on a scan_clk
net that no longer existed after global routing. At the tree step the port
buffer (BUFx4, LVT, at the west edge) drove the scan_clk inputs of all four
muxes and the first scan-branch buffers over one net. In the estimate the
slew at its loads was 400 ps (core_clk mux) to 540 ps (ca_clk_b branch) at
SS, and the CA branches came late on that long wire, so few buffers were
needed::

    post_cts: 3 buffers ahead of the half mux's scan_clk input, 4.3 ps short of core_clk
    post_cts: 3 buffers ahead of the ca_a mux's scan_clk input, -0.4 ps short of core_clk
    post_cts: 1 buffers ahead of the ca_b mux's scan_clk input, 5.1 ps short of core_clk

The tree step's own repair left that net as it was. The repair after global
routing reported three slew violations and inserted 8 buffers in 6 nets,
two of them on this net. ``load_slew10504`` (BUFx2, RVT, at x 59.8 um) now
drives the core_clk mux and the half_clk branch over 103 um, and
``load_slew10505`` (BUFx2, RVT) drives the ca_clk_b branch over 115 um. The
first ca_clk_a branch buffer stayed on the port buffer's net, beside
``load_slew10505``. The core_clk side gained about 90 ps of buffer delay and
the ca_clk_a side lost the wire delay that its buffers had been sized to
follow. On placement estimates the ca_clk_a registers went from 37.9 ps to
198.5 ps ahead of the core_clk registers between the two databases.

Two smaller effects came before and after it. The hook's own measure,
repeated on the tree-step database, gives shortfalls of 34.6 ps (half_clk),
30.5 ps (ca_clk_a) and 36.3 ps (ca_clk_b), so the steps of the hook that
follow the sizing (macro clock branches, chain reordering and repair) had
already moved all three branches about 31 ps early. Timed in scan_shift,
the same database puts ca_clk_a 37.9 ps early. The hook takes each tree's
depth through the functional mux input, and the 7 ps between the two
measures was not traced. After routing, extraction put the ca_clk_a
registers 18.7 ps nearer to core_clk than the estimate did, and ca_clk_b
26.2 ps further away.

What did not change is listed here. The scan-branch buffers kept their type
(BUFx2, LVT), count and place from the tree step to the final layout. The
trees below the muxes kept their insertion within 11 ps, and the two repair
passes after routing left the scan_clk path alone (the same arrivals within
0.1 ps before and after the shift pass). The hook's clock wire setting for
the estimate (M5) had no effect on these arrivals, which came out the same
with the platform's values.

2. Stages
=========

The cells ahead of the mux scan_clk inputs at each stage are listed below.
``5_route`` and ``5_4_eco_func`` are the same file, as are ``5_5_eco_shift``
and ``6_1_fill``.

==================== ============================ ==================================
Stage                Scan-branch buffers          Other cells ahead of the muxes
==================== ============================ ==================================
4_cts                half 3, ca_a 3, ca_b 1,      port buffer BUFx4 (LVT)
                     BUFx2 (LVT) at their muxes
5_1_grt              same cells and places        port buffer, load_slew10504,
                                                  load_slew10505 (BUFx2, RVT)
5_route to 6_final   same cells and places        same as 5_1_grt
==================== ============================ ==================================

The scan_clk arrival at each mux's scan input and the delay of the buffers
in each branch are given below (ps, SS). The last column gives the two
repair buffers, ahead of core_clk and half_clk and ahead of ca_clk_b.

=========================== ======= ======= ======= ======= ====== ====== ====== ============
Stage, parasitics           core    half    ca_a    ca_b    half   ca_a   ca_b   Repair
                            input   input   input   input   chain  chain  buffer buffers
=========================== ======= ======= ======= ======= ====== ====== ====== ============
4_cts, estimated            169.7   273.1   295.4   289.0   96.1   98.6   60.3   none
5_route, estimated          203.1   291.8   166.1   281.1   81.0   78.5   41.6   103.8, 114.9
5_route, extracted          157.3   242.5   125.3   195.4   79.2   69.2   37.2   92.5, 82.4
5_5_eco_shift, extracted    157.3   242.5   125.3   195.4   79.2   69.2   37.3   92.5, 82.4
6_final, sign-off SPEF      156.8   241.9   126.6   192.4   78.6   69.2   36.5   90.8, 79.7
=========================== ======= ======= ======= ======= ====== ====== ====== ============

The first and last register of each tree in scan_shift at SS are given
below (ps), with the spread over all registers. At the final layout the
first ca_clk_a register is ``u_ca_capture_a.entries[56]`` and the last
core_clk register ``u_bank_tracker_a.write_hist[155]``.

=========================== ============= ============= ============= ============= ======
Stage, parasitics           core_clk      half_clk      ca_clk_a      ca_clk_b      Spread
=========================== ============= ============= ============= ============= ======
4_cts, estimated            411.1, 428.7  375.1, 378.5  381.1, 382.8  376.6, 378.9  53.6
5_route, estimated          442.3, 460.6  393.8, 397.2  251.8, 253.5  367.7, 370.0  208.9
5_route, extracted          378.2, 400.1  340.2, 343.3  207.7, 210.1  278.9, 282.2  192.4
5_5_eco_shift, extracted    378.2, 400.0  340.3, 343.3  207.7, 210.1  278.9, 282.2  192.3
6_final, sign-off SPEF      379.8, 400.9  339.9, 343.2  209.3, 211.1  275.8, 278.9  191.6
=========================== ============= ============= ============= ============= ======

On the final layout with the sign-off's SPEF the spread over all registers
is 136.7 ps at TT and 111.1 ps at FF. These spreads are run ``balance-1``'s
measure. The sign-off's clock_skew figure for the same layout is 177.2 ps
at SS, and the two measures were not reconciled.

3. Hold cells by mode
=====================

The 592 cells are needed in scan_shift only. In func, the functional
constraints set hold false paths between each CA clock and core_clk, and
the functional pass on the routed layout repaired nothing::

    eco: 5_route with func.sdc, into 5_4_eco_func
    eco: before setup 25.87 ps, hold 10.94 ps, setup tns 0.0 ps
    eco: nothing to repair
    eco: 5_4_eco_func with scan_shift.sdc, into 5_5_eco_shift
    eco: before setup 4743.68 ps, hold -137.44 ps, setup tns 0.0 ps
    eco: after setup 4743.68 ps, hold 10.94 ps, setup tns 0.0 ps

The worst hold slack from the registers of each CA tree into core_clk
registers in scan_shift is given below (ps), before the shift pass
(``5_route``, flow SPEF) and on the final layout (sign-off SPEF). In func
these paths are not timed for hold at either stage.

========= ================ ================ ================ ================
Corner    ca_clk_a before  ca_clk_b before  ca_clk_a final   ca_clk_b final
========= ================ ================ ================ ================
SS        -137.44          -69.53           +181.70          +129.31
TT        -101.38          -57.31           +111.41          +68.06
FF        -85.29           -55.08           +68.61           +32.54
========= ================ ================ ================ ================

The worst paths before the pass, at SS, as the session reported them::

    from ca_a  worst  -137.44 ps at u_ca_capture_a.u_write_pointer_sync.first_stage[1]$_DFF_PP0_/D from u_ca_capture_a.write_gray[1]$_DFFE_PP0P_/QN, endpoints under 5 ps 68, under 0 ps 68
    from ca_b  worst   -69.53 ps at u_ca_capture_b.u_write_pointer_sync.first_stage[1]$_DFF_PP0_/D from u_ca_capture_b.write_gray[1]$_DFFE_PP0P_/QN, endpoints under 5 ps 68, under 0 ps 68

The shift pass inserted 670 cells and no earlier cell was removed. For each
of them the worst hold path through it was timed on the final layout, and
the delay of the 670 cells on that path was taken off its slack. In
scan_shift at SS, 619 cells lie on paths from a CA tree into core_clk
registers, and every one of those paths would miss hold without them (by
25.6 to 100.0 ps). They are 345 from ca_clk_a and 247 from ca_clk_b into
the taken_entry flops, the 592 counted by the project's hold script, and 27
into the write-pointer synchronizers. The endpoints of the 592 are the D
inputs of the taken_entry scan flops, which shift does not select. TT and
FF give the same 619. In func at SS, TT and FF the worst hold path through
each of the 670 cells runs from core_clk to core_clk for 612 of them, from a
port or half_clk for 31, and 27 lie on no timed hold path. None of those
paths would miss hold without them.

After the pass the worst of these paths have +181.7 ps (ca_clk_a) and
+129.3 ps (ca_clk_b) at SS and +68.6 ps and +32.5 ps at FF, against a 5 ps
margin. The pass went on inserting after its worst slack had reached
+10.9 ps (from 376 to 670 cells), and why was not traced.

4. Fix
======

The fix is for the next full implementation. The 1.0 layout stays as
released. In ``flow/post_cts.tcl`` the scan-branch step moves to the end of
the hook, after the macro clock branches, chain reordering and repair, and
changes as follows.

* The net from the scan_clk port buffer to the mux scan inputs is repaired
  for slew first, with scan_clk's case analysis released as for the
  scan_mode nets, so that the repair after global routing finds nothing to
  add.
* The buffers are then sized as now, against the repaired net.
* Every cell from the port buffer to the mux scan inputs is then marked
  dont_touch, as the port buffers already are.

The tree step measured its balance within 5 ps, and the estimate and the
extraction of the routed layout differed by up to 26 ps between trees, so
the routed trees are expected within about 30 ps of level. The spread over
all registers would then be about 50 ps at SS, against 191.6 ps now by the
measure of this run. Leveling the CA trees with core_clk delays the CA
launches by about 180 ps (ca_clk_a) and 110 ps (ca_clk_b) at SS and 100 ps
and 65 ps at FF. Added to the slack before the shift pass, this gives about
+40 ps at SS and +10 ps at FF without padding, so most of the 619 cells are
expected to go. Because the FF figure is within the routing error, some
padding may remain. No core_clk register has a timed hold path into a CA
tree in scan_shift (``5_route``, SS and FF), so the later CA clocks cost no
hold in the other direction.

5. Not checked
==============

* The fix was not made or run. Its figures are arithmetic on the stage
  timing above.
* The hook's state between the sizing and the end of the tree step was not
  rebuilt, so the 31 ps move after the sizing is not split among the steps
  that follow it.
* Why the tree step's repair left the scan_clk net alone while the repair
  after global routing buffered it was not traced.
* The slack without the 670 cells is an estimate. The cells were not taken
  out and the layout was not timed again, so their load and wire changes
  are not counted.
* The 592 were matched to the project's hold script by count (345 and 247),
  not cell by cell.
* Only the shift pass's own cells were examined. The 648 cells of the tree
  step and the 603 of global routing were not.
* Hold with the D inputs of scan flops left out in scan_shift was not timed,
  and no constraint change is proposed here.
