.. ==========================================================================
.. synth_sizing.rst
.. First full synthesis and the choice of LOGICAL_RANKS
.. ==========================================================================

======================================
Synthesis: size and the rank parameter
======================================

1. First full synthesis
=======================

The first synthesis of the complete RTL (slow corner, LVT, registers kept,
run ``build/synth/real``) gave 136,620 cells and 22,264 registers at
LOGICAL_RANKS = 8, against the specification's estimate of about 50,000
instances. A sweep of the parameter on the same RTL moved the count very
little:

=============== ========= ===========
LOGICAL_RANKS   Cells     Registers
=============== ========= ===========
4               115,288   22,036
5               121,928   22,132
6               127,799   22,228
7               129,831   22,324
8               136,620   22,264
=============== ========= ===========

2. Cause
========

The bank tracker declared its per-bank flops (open bit, close time and
ages) for all 256 banks of a subchannel and looped only over the tracked
ones. Synthesis keeps every register so that the sign-off RTL check can pair
them, so the untracked banks stayed as constant flops and the parameter did
not size the design. The MRW queue also carried a full masked 64-bit word per
entry where one value byte per chip select is enough.

3. Fix
======

Per-bank and per-rank state is now sized by LOGICAL_RANKS, and MRW queue
entries keep one byte per chip select. A lockstep comparison of the new RTL
against the previous one over 100,000 cycles at 4 and 8 ranks showed no
difference at any unit boundary. The counts before and after (runs under
``build/area``) are given below.

=============== ======================= =======================
LOGICAL_RANKS   Before, cells           After, cells
=============== ======================= =======================
4               113,624                 81,462
6               123,224                 98,492
8               132,099                 116,184
=============== ======================= =======================

4. Choice
=========

Four ranks per subchannel come nearest the planned 50,000 instances, so
LOGICAL_RANKS is 4. On the RTL as committed with it, synthesis gives 81,949
cells and 16,411 registers (``build/synth``), and 117,073 cells at eight
ranks. The design stays 1.6 times the planned size. The bank trackers'
per-bank flops and the logic that applies up to four commands a cycle to
them are about 25,000 cells per tracker, and nothing was cut to reach the
estimate. The miss stands in signoff/pending as ``planned_size``.

5. Count by unit
================

The flat netlist of run ``build/synth`` was counted by top-level unit with
``scripts/size_by_unit.py``. Registers count by their instance names, and
each numbered cell counts with the nearest register, macro or clock gate in
its fan-out (the rule and the full tables are in Typhoon-CST design plan,
section 8.12). The largest units are given below for the frozen RTL (run
``final-2``) and for the RTL of commit ca23c4b (run ``final-3``), whose one
change, in the CA FIFO's write pointers, moved synthesis's choices across the
whole flat netlist.

================== ========= ======= ======= ========= ======= =======
Unit               Registers Logic   Cells   Registers Logic   Cells
                   final-2   final-2 final-2 final-3   final-3 final-3
================== ========= ======= ======= ========= ======= =======
u_bank_tracker_a       5,059  20,368  25,427     5,059  20,328  25,387
u_bank_tracker_b       5,059  20,301  25,360     5,059  20,370  25,429
u_idle_predictor       1,772   5,968   7,740     1,772   5,956   7,728
u_rank_state           1,110   4,883   5,993     1,110   4,816   5,926
u_mr_image_b             633   5,260   5,893       633   5,052   5,685
u_mr_image_a             633   4,779   5,412       633   4,614   5,247
Other units, top       2,145   3,961   6,106     2,145   3,952   6,097
Total                 16,411  65,520  81,931    16,411  65,088  81,499
================== ========= ======= ======= ========= ======= =======

In run ``final-3`` the per-bank flops (4,096) and the logic that applies four
commands a cycle to them (18,206 cells) come to 22,302 cells, and the
trackers' four-access macro pipelines to 20,753. Together they are 86% of
the estimate of about 50,000 instances, and the rest of the block takes
another 30,683 cells, so the planned size is corrected in the plan to about
82,000 standard cells and 18 macros at synthesis. The count of 81,949 in
section 4 includes the 18 macros.
