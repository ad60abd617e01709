.. ==========================================================================
.. pnr_global_route.rst
.. Global routing runs around the macro arrays
.. ==========================================================================

==================================
Global route: array edge overflow
==================================

These runs global-routed the clock-tree database of ``build/pnr/w1``
(116,184-cell netlist) and then routed it in detail.

1. Cause
========

With the platform's 25% reduction on every layer and 30 rounds against
congestion, global routing ended with 1,065 tracks of overflow, 970 of them
on M6. The congested gcells lie along the inner edge of each macro array,
from the bottom of the bank tables to the top of the histograms. The pins
of both channels leave the array sideways, and over the macros, which block
M1 to M4, M6 is the only horizontal layer, beside its own supply straps.
From the first run's log::

    GRT-0096 Final congestion report:
    M6              622435        262108           42.11%    2 /  0 / 970
    Total          4978691       1786931           35.89%    7 /  4 / 1065

2. Fix
======

M6 keeps all its tracks, and M2 and M4 keep 95%, in a hook ahead of global
routing, with 150 rounds. The placer still sees the platform's values. The
first two rows and the last are runs of the flow's global-route stage; the
others were run on the same database with global routing alone (about 10 s
each). In the last, the incremental routes after repair also ended without
overflow.

=================================== =========== ==============================
Reduction (M2, M4, M6, others)      Rounds      Overflow, tracks on edges
=================================== =========== ==============================
0.25, 0.25, 0.25, 0.25              30          1,065
0.25, 0.25, 0.05, 0.25              80          58 on 52
0.25, 0.25, 0.05, 0.25              200         65 on 57
0.25, 0.25, 0, 0.25                 150         21 on 13
0.2, 0.2, 0, 0.2                    150         16 on 12
0.2, 0.2, 0, 0.2                    300         16 on 12
0.1, 0.1, 0, 0.25                   150         11 on 10
0.05, 0.05, 0, 0.25                 150         6 on 6
0.05, 0.05, 0, 0.25                 400         6 on 6
0, 0, 0, 0.25                       150         5 on 5
0.05, 0.05, 0, 0.25 (flow run)      150         0
=================================== =========== ==============================

Detailed routing of that result left 8 M4 spacing violations, one between
each pair of stacked macros. The stack pitch of 28.032 um left 0.032 um
between their M4 obstructions, which M4 treats as wide metal with a 0.072 um
spacing. The pitch became 28.08 um (MACRO_STACK_SPACING), and the next run
(``build/pnr/w2``) routed without a violation.

3. Open
=======

The residue of five or six tracks in the global-routing sweeps sat at the
two corners where the histogram row meets the inner column, and went away
only in the flow run, after repair moved cells. A change of netlist or
placement can bring it back. Widening the channels or taking the M6 straps
off the arrays was not tried; the channel width is checked by the layout
checks.
