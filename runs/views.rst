.. ==========================================================================
.. views.rst
.. Hand-off views of the final-4 layout and their read-back
.. ==========================================================================

===========================
Hand-off views in final-4
===========================

Release 1.0 (run ``final-4``) handed off the flow's own extraction as its
SPEF view, and its Liberty models were written from that extraction. The
views now carry the parasitics that the sign-off extracted and timed, one
file a corner, and each corner's Liberty model is written from its own
file. The views of this record were built by ``make views THREADS=4`` in
run ``views-2``, from copies of build/final and build/signoff/parasitics of
run ``final-4``, in a build folder of their own. The build took 93 s and
the read-back passed. ``make -j3 views-arcs THREADS=4`` then compared the
Liberty models with flat timing in about three minutes.

1. Views
========

The files written are listed below with their sizes.

============================== =========== ==============================================
File                           Bytes       Made by
============================== =========== ==============================================
typhoon_cst.odb                199,254,644 Copy of the final database
typhoon_cst.def                107,839,301 Copy of the final DEF
typhoon_cst.gds                124,066,650 Copy of the merged GDS
typhoon_cst.v                   12,058,154 Copy of the final netlist
typhoon_cst_SS.spef            160,337,756 Copy of the sign-off's SS extraction
typhoon_cst_TT.spef            160,337,756 Copy of the sign-off's TT extraction
typhoon_cst_FF.spef            160,337,756 Copy of the sign-off's FF extraction
typhoon_cst.lef                    114,733 Abstract writer, M7 obstructions rewritten
typhoon_cst_pg.v                18,810,822 Netlist writer with supply pins, fill left out
typhoon_cst_func.sdc                 7,563 Project constraints, helper resolved
typhoon_cst_scan_shift.sdc           3,561 Project constraints, helper resolved
typhoon_cst_SS.lib                 867,749 Model writer, SS alone, SS parasitics
typhoon_cst_TT.lib                 850,770 Model writer, TT alone, TT parasitics
typhoon_cst_FF.lib                 840,306 Model writer, FF alone, FF parasitics
============================== =========== ==============================================

The three SPEF files of ``final-4`` are identical byte for byte, because
ASAP7 has one set of extraction rules. They are kept one a corner so that
a user's flow reads them by corner. ``make views`` fails before any view is
written when one of them is missing, so it runs after the sign-off, as
``make signoff`` runs it.

2. M7 in the abstract
=====================

The abstract writer covers each layer in use with one rectangle over the
die, M7 included. The view script replaces the M7 rectangle with one stripe
over each pair of the block's own tracks, less the supply pins. Before
that it reads the reserved set back from the layout's M7 obstructions,
requires it to be every third track from phase 0, and finds no M7 wire or
strap of the block on an opening::

    views: M7 tracks 3526, reserved 1176 (k mod 3 = 0), open 0.096 um each
    views: M7 own metal shapes 7373, none on a reserved opening
    views: M7 supply pins 84, obstruction rectangles 1344

The M7 part of the LEF around the first supply pair is shown below.
Reserved tracks 24 and 27 (x = 1.552 and 1.744 um) lie in the gaps from
1.504 to 1.600 um and from 1.696 to 1.792 um. VSS is on track 25 and VDD
on track 26, and their ends up to the die edge are obstructed::

    PIN VSS      LAYER M7 ;  RECT  1.6 0.531 1.632 149.859 ;
    PIN VDD      LAYER M7 ;  RECT  1.664 0.531 1.696 149.859 ;
    OBS          LAYER M7 ;
                             RECT  1.408 0.000 1.504 150.412 ;
                             RECT  1.632 0.000 1.664 150.412 ;
                             RECT  1.600 0.000 1.632 0.531 ;
                             RECT  1.600 149.859 1.632 150.412 ;
                             RECT  1.664 0.000 1.696 0.531 ;
                             RECT  1.664 149.859 1.696 150.412 ;
                             RECT  1.792 0.000 1.888 150.412 ;
                             RECT  1.984 0.000 2.080 150.412 ;

3. Parasitics
=============

The SPEF of release 1.0 was the flow's extraction (6_final.spef), written
by the router in the flow's final report step. The sign-off extracts the
final layout again with its own extractor, and its timing of ``final-4``
rests on that extraction. The flat timing of the views therefore differed
from the sign-off's.

The flat slack with both extractions is given below. Each figure comes from
one router session on the final database of ``final-4``, with the corner's
Liberty set of the views and the project's constraints of the mode, the
same session for both extractions. The last column is the sign-off's own
figure of ``final-4`` from its report.

====== ========== ====== =========== ============== ========== ==============
Corner Mode       Check  Flow's SPEF Sign-off SPEF  Difference Sign-off's
                         (ps)        (ps)           (ps)       figure (ps)
====== ========== ====== =========== ============== ========== ==============
SS     func       Setup  25.9        33.0           -7.1       34.7
SS     func       Hold   27.3        26.5           +0.7       26.5
SS     scan_shift Setup  4,743.7     4,743.9        -0.2       4,745.4
SS     scan_shift Hold   27.3        26.5           +0.7       26.5
TT     func       Setup  369.5       375.3          -5.8       385.6
TT     func       Hold   18.3        17.8           +0.6       17.7
TT     scan_shift Setup  4,796.8     4,796.8        -0.1       4,797.9
TT     scan_shift Hold   18.3        17.8           +0.6       17.7
FF     func       Setup  438.8       441.7          -2.9       439.7
FF     func       Hold   10.9        10.5           +0.4       10.5
FF     scan_shift Setup  4,826.8     4,826.5        +0.2       4,827.3
FF     scan_shift Hold   10.9        10.5           +0.4       10.5
====== ========== ====== =========== ============== ========== ==============

The flow's extraction was 7.1 ps pessimistic in setup at SS and up to
0.7 ps optimistic in hold, against the parasitics that were signed off.
With the sign-off's parasitics the router's hold figures agree with the
sign-off's to 0.1 ps. Its setup figures lie 1.7 ps (SS) and 10.3 ps (TT)
below the sign-off's and 2.0 ps (FF) above. That gap lies between the two
timers and was not examined.

The views therefore hand off the sign-off's parasitics, and the model
writer reads them, one corner a session. The flow's extraction stays in
build/final and is no view. The read-back reads each corner's SPEF onto the
netlist. Any warning while it is read fails the rule, and so does a driver
without parasitics whose net has a load::

    views_check: SS SPEF on 91566 nets, 50 drivers without parasitics (0 of them loaded), 0 in part
    views_check: TT SPEF on 91566 nets, 50 drivers without parasitics (0 of them loaded), 0 in part
    views_check: FF SPEF on 91566 nets, 50 drivers without parasitics (0 of them loaded), 0 in part

The 50 drivers without parasitics are the unused carry outputs (CON) of 47
FAx1 adders and three clock-tree leaf buffers (clkbuf_leaf_15__017585_,
clkbuf_leaf_16__017584_ and clkbuf_leaf_71__017565_), all on nets that
nothing loads. The flow's extraction leaves out the same 50.

4. Constraints and models
=========================

The port delays of each mode are written against the register nearest the
mean arrival of their clock at SS. Each Liberty session logs how far that
register lies from its own corner's mean. The means here are without the
input drivers, which the model sessions leave out. With the sign-off's
parasitics the reference registers differ from those of release 1.0::

    views_sdc: func half_clk reference u_engine_port.eng_pred_data[45]$_DFFE_PP_/CLK, mean arrival 248.7 ps, pin 248.7 ps
    views_sdc: func core_clk reference u_bank_tracker_a.close_time[337]$_DFFE_PP_/CLK, mean arrival 245.7 ps, pin 245.7 ps
    views_sdc: scan_shift scan_clk reference u_idle_predictor.queue[553]$_DFFE_PP_/CLK, mean arrival 357.0 ps, pin 357.0 ps
    views_liberty: TT half_clk reference pin 0.1 ps from the mean arrival (186.1 ps)
    views_liberty: TT core_clk reference pin -0.3 ps from the mean arrival (184.0 ps)
    views_liberty: FF half_clk reference pin 0.3 ps from the mean arrival (156.3 ps)
    views_liberty: FF core_clk reference pin -0.6 ps from the mean arrival (155.8 ps)

5. Liberty arcs against flat timing
===================================

5.1 Method
----------

``make views-arcs`` compares every boundary arc of each corner's model with
flat timing of the same port path, in two router sessions a corner
(scripts/views/arcs.tcl). The flat session reads the final database, the
corner's SPEF view and the func SDC view. The model session links the
corner's Liberty view under a top with the netlist's ports and reads the
commands of the func SDC view that name only ports and clocks. Both sides
thus have the same clocks, margins (35 ps setup, 8 ps hold), derates,
BUFx4 input drivers, 4 fF output loads, reset bounds and CA crossing
bounds. The flat side alone has half_clk and the macro derates.

Each session then sets every port delay to zero against its clock port,
the resets against all three clocks, and takes the worst slack of each port
path for each clock. The slack is turned back into the arc's figure, as
follows.

* Setup and recovery: period, less the setup margin, less the slack.
* Hold: the slack and the hold margin, negated.
* Clock to output, maximum: period, less the setup margin, less the slack.
* Clock to output, minimum: the slack plus the hold margin.

The figures therefore include the BUFx4 driver and the 4 fF load. The
model's minimum period is compared with the router's least period of the
clock, and its clock tree arcs, read at the slew of the clock pin in the
top and with the driver's delay added, with the flat earliest and latest
clock arrival. Both sides of these are without derates, as the model
writes its clock tree arcs.

5.2 Results
-----------

The worst of each bus is given below for run ``views-2``. Engine paths
count as core_clk, the clock that the model relates them to. A positive
difference in setup, hold, recovery or maximum means that the model is
pessimistic, and so does a negative difference in minimum.

================ ======== ======== ======= ======= ========== ======= ======= ========== ======= ======= ==========
Arc                                SS (ps)                    TT (ps)                    FF (ps)
---------------------------------- -------------------------- -------------------------- --------------------------
Port             Clock    Check    Model   Flat    Difference Model   Flat    Difference Model   Flat    Difference
================ ======== ======== ======= ======= ========== ======= ======= ========== ======= ======= ==========
ca_a_word[*]     ca_clk_a Setup       16.0    16.1       -0.1     0.8     0.8        0.0    -7.0    -6.9        0.0
ca_a_word[*]     ca_clk_a Hold        44.1    44.0       +0.1    41.2    41.1       +0.1    40.8    40.8       +0.1
ca_a_valid       ca_clk_a Setup       23.4    23.2       +0.2     5.0     4.9       +0.2    -4.1    -4.2       +0.1
ca_a_valid       ca_clk_a Hold        36.8    36.8       -0.1    38.1    38.2       -0.1    39.7    39.8       -0.1
ca_b_word[*]     ca_clk_b Setup       27.0    27.1       -0.1     6.3     6.3       -0.1    -2.2    -2.2        0.0
ca_b_word[*]     ca_clk_b Hold        44.2    44.1       +0.1    42.0    41.9       +0.1    41.3    41.3       +0.1
ca_b_valid       ca_clk_b Setup       28.2    27.7       +0.4     8.3     7.9       +0.4    -1.7    -2.0       +0.3
ca_b_valid       ca_clk_b Hold        38.6    38.9       -0.3    38.6    38.9       -0.3    40.1    40.3       -0.2
eng_req_valid    core_clk Setup      129.2   125.1       +4.1    64.3    60.4       +3.9    29.5    25.7       +3.8
eng_req_valid    core_clk Hold       168.5   172.1       -3.6   133.0   136.5       -3.5   116.6   119.9       -3.3
eng_req_data[*]  core_clk Setup      139.8   138.7       +1.1    71.9    71.9        0.0    36.1    36.0        0.0
eng_req_data[*]  core_clk Hold       206.5   207.5       -1.0   164.8   165.8       -1.0   141.7   142.6       -0.9
eng_rsp_ready    core_clk Setup       75.1    73.8       +1.3    27.9    26.7       +1.2     2.4     1.4       +1.0
eng_rsp_ready    core_clk Hold       140.1   141.1       -1.0   118.7   119.6       -0.9   109.0   109.7       -0.7
eng_pred_ready   core_clk Setup      172.1   172.2       -0.1    93.8    93.8        0.0    55.2    55.2        0.0
eng_pred_ready   core_clk Hold       199.4   199.2       +0.1   162.0   161.9       +0.1   141.4   141.4       +0.1
eng_req_ready    core_clk Maximum    629.1   628.7       +0.5   442.6   442.4       +0.2   341.6   341.4       +0.2
eng_req_ready    core_clk Minimum    436.6   436.8       -0.2   316.3   316.5       -0.2   250.5   250.6       -0.1
eng_rsp_valid    core_clk Maximum    548.9   548.9       +0.1   392.7   392.7       +0.1   307.3   307.3       +0.1
eng_rsp_valid    core_clk Minimum    398.3   398.7       -0.4   291.2   291.5       -0.3   231.7   232.0       -0.3
eng_rsp_data[*]  core_clk Maximum    477.2   477.2        0.0   345.6   345.2       +0.4   272.3   272.3        0.0
eng_rsp_data[*]  core_clk Minimum    378.0   378.1       -0.1   279.6   279.7       -0.1   225.1   225.2       -0.1
eng_pred_valid   core_clk Maximum    572.7   572.3       +0.5   408.4   408.1       +0.2   318.8   318.6       +0.2
eng_pred_valid   core_clk Minimum    400.9   400.9       +0.1   291.2   291.3       -0.1   230.8   231.0       -0.2
eng_pred_data[*] core_clk Maximum    472.2   471.8       +0.4   342.1   341.7       +0.4   270.9   270.7       +0.3
eng_pred_data[*] core_clk Minimum    387.4   387.5        0.0   283.0   283.1       -0.2   224.0   224.2       -0.2
half_clk_phase   core_clk Maximum    647.7   647.4       +0.3   469.5   469.4       +0.1   373.7   373.6       +0.1
half_clk_phase   core_clk Minimum    397.3   397.2       +0.1   290.2   290.3       -0.1   230.5   230.7       -0.3
scan_in[*]       core_clk Setup      100.5    93.7       +6.7    44.8    38.4       +6.3     8.5     3.3       +5.2
scan_in[*]       core_clk Hold       131.1   132.8       -1.7   103.2   106.7       -3.5    98.9    98.9       +0.1
scan_in[0]       ca_clk_a Setup      -12.9    75.4      -88.3   -22.7    45.7      -68.4   -31.7    26.2      -57.9
scan_out[*]      core_clk Maximum    618.9   618.8       +0.2   439.8   439.9       -0.1   358.1   358.2       -0.1
scan_out[*]      core_clk Minimum    406.1   406.0       +0.1   295.2   295.3       -0.1   235.0   235.1       -0.1
rst_n            core_clk Recovery   109.7   109.4       +0.3    54.5    54.2       +0.2    20.6    20.5       +0.1
rst_n            ca_clk_a Recovery    81.7    81.5       +0.2    46.6    46.5       +0.2    25.9    25.8       +0.1
rst_n            ca_clk_b Recovery   247.6   247.4       +0.3   161.0   160.8       +0.2   111.5   111.4       +0.1
ca_a_rst_n       core_clk Recovery  -128.3  -128.3       +0.1  -109.9  -109.9       +0.1  -101.9  -101.9        0.0
ca_a_rst_n       ca_clk_a Recovery     4.6     4.5       +0.1    -7.4    -7.4       +0.1   -14.8   -14.8        0.0
ca_b_rst_n       core_clk Recovery  -137.7  -137.6        0.0  -116.8  -116.7        0.0  -107.3  -107.3        0.0
ca_b_rst_n       ca_clk_b Recovery     0.3     0.3        0.0   -10.2   -10.2        0.0   -16.4   -16.4        0.0
core_clk pin     core_clk Period    1143.0  1143.0        0.0   800.7   800.7        0.0   624.2   624.2        0.0
core_clk pin     core_clk Tree min   224.8   224.6       +0.1   171.5   171.4       +0.1   143.8   143.7       +0.1
core_clk pin     core_clk Tree max   263.4   263.2       +0.1   203.1   203.0       +0.1   173.4   173.3       +0.1
ca_clk_a pin     ca_clk_a Period     637.5   637.5        0.0   442.6   442.6        0.0   335.2   335.2        0.0
ca_clk_a pin     ca_clk_a Tree min    95.3    95.2       +0.1    73.4    73.3       +0.1    61.4    61.3       +0.1
ca_clk_a pin     ca_clk_a Tree max   104.1   103.9       +0.2    79.6    79.5       +0.1    66.7    66.6       +0.1
ca_clk_b pin     ca_clk_b Period     565.9   565.9        0.0   392.5   392.5        0.0   297.2   297.2        0.0
ca_clk_b pin     ca_clk_b Tree min    96.0    95.9       +0.1    74.0    74.0       +0.1    61.9    61.9       +0.1
ca_clk_b pin     ca_clk_b Tree max   105.8   105.7       +0.1    81.1    81.0       +0.1    67.9    67.8       +0.1
================ ======== ======== ======= ======= ========== ======= ======= ========== ======= ======= ==========

The CA, output, reset and clock arcs agree within 0.5 ps, and the engine
inputs eng_req_data, eng_rsp_ready and eng_pred_ready within 1.3 ps.
eng_req_valid is up to 4.1 ps pessimistic in setup and 3.6 ps optimistic in
hold, and scan_in up to 6.7 ps pessimistic in setup and 3.5 ps optimistic in
hold. The cause of these few picoseconds was not traced. The row scan_in[0] to ca_clk_a is
the one port path that a crossing bound touches (section 5.4). The model's
minimum period is the router's least period, which leaves out paths through
latches and the half_clk paths (section 5.5).

5.3 What a model user adds
--------------------------

The model needs the following at the top, for the reasons given.

* A two-cycle relation on every engine port, because the engine ports are
  registered on half_clk and the model folds half_clk into core_clk. The
  model session sets ``set_multicycle_path 2 -setup`` and
  ``set_multicycle_path 1 -hold`` from the engine inputs and to the engine
  outputs. The engine's own launch and capture edges follow
  half_clk_phase (Typhoon-CST integration notes, section 5.3).
* The block's insertion in each port budget that counts from the mean
  arrival of a clock. The model session adds the arrival at the func view's
  reference register, midway between early and late.
* The top's own clock uncertainty and derates. The model's delay arcs
  (clock to output and clock tree) carry no derate, and its setup and hold
  arcs carry the block's. In one more model session at SS, with the derates
  of the model cell set to 1.0, the clock-to-output maxima came out 26 to
  31 ps earlier and the minima 21 ps later, and the setup and hold figures
  did not move. The model carries no clock uncertainty, since its figures
  agree with flat when both sides take the view's margins.

Nothing is needed for the reset inputs. Their bound and hold exclusion name
only ports (-from), the model writer keeps them, the model has no removal
arc on a reset, and its recovery arcs agree with flat within 0.3 ps.

The engine ports under the func view's budgets are given below, worst over
the engine inputs and over the engine outputs. The flat figures are those
of the func view. The model is shown with one and with two core cycles.

====== ======= ====== ============ ============== ============== ==========
Corner Ports   Check  Flat (ps)    Model, one     Model, two     Two cycles
                                   cycle (ps)     cycles (ps)    less flat
====== ======= ====== ============ ============== ============== ==========
SS     Inputs  Setup  937.5        -219.8         956.2          +18.7
SS     Inputs  Hold   74.5         94.2           94.2           +19.7
SS     Outputs Setup  887.0        -299.4         876.6          -10.4
SS     Outputs Hold   91.4         81.3           81.3           -10.1
TT     Inputs  Setup  1,078.4      -83.8          1,092.2        +13.8
TT     Inputs  Hold   63.5         78.2           78.2           +14.7
TT     Outputs Setup  1,012.8      -170.6         1,005.4        -7.4
TT     Outputs Hold   47.9         40.6           40.6           -7.3
FF     Inputs  Setup  1,150.4      -14.4          1,161.6        +11.2
FF     Inputs  Hold   58.5         70.5           70.5           +12.0
FF     Outputs Setup  1,081.6      -100.4         1,075.6        -6.0
FF     Outputs Hold   22.8         15.8           15.8           -7.0
====== ======= ====== ============ ============== ============== ==========

With one cycle every engine input and output misses setup at SS. With two
cycles the model lies within 19.7 ps of flat. That remainder is the reading
of -reference_pin in the flat view, which counts an input's late delay from
the reference register's late arrival and its early delay from the early
one, and credits reconvergence on the outputs. A top that counts the
budgets from the midpoint is therefore up to 19.7 ps optimistic at the
engine inputs and up to 10.4 ps pessimistic at the outputs.

5.4 Crossing bounds
-------------------

The model writer leaves out exceptions with -through or -to, and warns that
it does so. In the func constraints these are the four set_max_delay
bounds between core_clk and the CA clocks and their four hold exclusions.
Each corner's report lists every port path whose slack changes when they
are taken off, on either side. Only one does, scan_in[0] to
u_ca_capture_a.capture_word[49]$_DFF_P_/SI, the first flop of scan chain 0,
which lies in the ca_clk_a domain. Its setup slack with zero port delay, and
under the view's budgets, is given below.

====== ============= ============== =============== =============== ==============
Corner Flat, with    Flat, without  Model, without  Model, with     Flat, with the
       the bound     the bound      the bound       the bound       view's budgets
====== ============= ============== =============== =============== ==============
SS     1,065.6       1,121.6        1,121.7         1,153.9         330.0
TT     1,095.3       1,130.7        1,130.8         1,163.7         422.1
FF     1,114.8       1,139.4        1,139.4         1,172.7         474.1
====== ============= ============== =============== =============== ==============

The bound counts 1,176 ps without the clock's latency and without the setup
margin. Flat, it is tighter than the period by 56 ps at SS. In the model the
capture latency is part of the setup arc and cannot be taken off, so the
bound loosens that arc by 32 ps instead. The model's arc is therefore 56 ps
(SS) to 25 ps (FF) optimistic without the bound at the top, and 88 ps to
58 ps with it. The model also keeps a hold arc on this path, which flat has
not. The path carries scan data only, and its flat slack under the view's
budgets is at least 330 ps, so a model user adds nothing for it and should
not apply the crossing bounds to the model cell.

No other port path changes. The CA inputs end only on their own CA clock,
and the other data ports only on core_clk or half_clk. The reset bounds
name their ports, so they take precedence over any bound between clocks.

5.5 Clock pins
--------------

The model's minimum period equals the router's least period of each clock
at every corner. That figure leaves out paths through latches and the
half_clk paths, so it is a lower bound on what the block needs. The worst
flat slack between the registers and latches of each clock group is given
below, with the least period that half_clk alone would need on its
2,352 ps cycle.

====== ============== ============== ============== ===================
Corner core_clk and   ca_clk_a (ps)  ca_clk_b (ps)  half_clk least
       half_clk (ps)                                period (ps)
====== ============== ============== ============== ===================
SS     33.0           444.0          443.5          1,474.0
TT     375.3          478.5          478.4          994.6
FF     459.7          497.7          497.7          725.8
====== ============== ============== ============== ===================

At FF the worst path of the core_clk group runs from the lockup latch
scan_lockup_15_2 to the scan input of u_engine_port.cfg_raa_dec[1], with
459.7 ps against the 551.8 ps that the least period of 624.2 ps implies. At
SS the least period of 1,143.0 ps is set by a register path and agrees with
the worst slack. Only core_clk at SS is near the 1,176 ps period.

5.6 Release 1.0 models
----------------------

The Liberty models of release 1.0, written from the flow's extraction, were
compared with the same flat figures by the model session of the same
script. The spread of the difference over all arcs but scan_in[0] to
ca_clk_a is given below, for release 1.0 and for ``views-2``.

====== ======== ============= ============= ============= ============= ============= =============
Corner Models   Setup and     Hold (ps)     Output        Output        Period (ps)   Clock tree
                recovery (ps)               maximum (ps)  minimum (ps)                (ps)
====== ======== ============= ============= ============= ============= ============= =============
SS     1.0      0.0 to +17.6  -6.8 to +0.5  -3.1 to +4.7  -3.0 to -1.0  +5.5 to +7.3  -5.2 to +0.3
SS     views-2  -0.1 to +6.7  -3.6 to +0.1  0.0 to +0.5   -0.4 to +0.1  0.0           +0.1 to +0.2
TT     1.0      -0.1 to +13.7 -5.8 to +0.2  -5.3 to +2.4  -2.9 to -1.6  +3.4 to +5.8  -4.8 to 0.0
TT     views-2  -0.1 to +6.3  -3.5 to +0.1  -0.1 to +0.4  -0.3 to -0.1  0.0           +0.1
FF     1.0      0.0 to +10.6  -5.2 to -0.1  -5.7 to +0.7  -3.0 to -0.8  +2.4 to +4.1  -4.5 to 0.0
FF     views-2  0.0 to +5.2   -3.3 to +0.1  -0.1 to +0.3  -0.3 to -0.1  0.0           +0.1
====== ======== ============= ============= ============= ============= ============= =============

The models of release 1.0 were up to 6.8 ps optimistic in hold and 5.7 ps
optimistic in clock to output, and their minimum periods up to 7.3 ps
pessimistic, because they were written from the flow's extraction.

6. Read-back
============

The read-back script runs in nine sessions. The LEF and the three Liberty
models are linked as one block under a top with the netlist's ports. The
netlist, the SS SPEF and each mode's SDC are timed flat at SS, and the make
rule fails on any warning or error while the SDC is read. Each corner's
SPEF is read onto the netlist (section 3). The supply netlist is linked
against the kit's LEF. The database is read by the router and the DEF by
OpenROAD. The make rule also reads the GDS in KLayout::

    views_check: LEF typhoon_cst 225.666 x 150.412 um, 340 pins
    views_check: LEF M7 reserved tracks 1176, blocked 0, obstructions 1344, supply pin shapes 84, covered 1.0000 of the rest
    views_check: SS model, core_clk pin to eng_rsp_valid rising 399.0 to 500.5 ps
    views_check: TT model, core_clk pin to eng_rsp_valid rising 293.1 to 359.4 ps
    views_check: FF model, core_clk pin to eng_rsp_valid rising 234.3 to 280.9 ps
    views_check: netlist 89414 instances, 91566 nets
    views_check: func worst slack max 33.0
    views_check: func worst slack min 26.5
    views_check: scan_shift worst slack max 4743.9
    views_check: scan_shift worst slack min 26.5
    views_check: supply netlist 151531 instances, 303062 supply pins on VDD or VSS, 0 not
    views_check: odb typhoon_cst, 196899 instances, 91568 nets, 1176 M7 obstructions
    views_check: def typhoon_cst, 196899 instances, 91568 nets, 1176 M7 obstructions
    views_check: gds top typhoon_cst, 285 cells, 225.666 x 150.412 um, empty cells fakeram_256x64 fakeregfile_64x64

Each model gives its own corner's clock-to-output, so the fast model does
not carry the slow corner's. The flat setup slack at SS is now 33.0 ps,
against 25.9 ps with the views of release 1.0.

7. Failures seen
================

Three broken views were put in place of good ones once each in run
``views-1``, which built the views from the final layout of run ``final-2``.
The read-back failed on all three, so the figures below are those of that
layout.

* The abstract writer's own output, with one M7 rectangle over the die, in
  place of the LEF view::

      views_check: reserved M7 track 0 is blocked by 0 0 225828 150604
      views_check: LEF M7 reserved tracks 1177, blocked 1177, obstructions 1, supply pin shapes 84, covered 2.0239 of the rest
      views_check: FAIL the LEF blocks 1177 of 1177 reserved M7 tracks

* The func SDC view with one more input delay on a misspelled port
  (eng_req_vaild). The timer warned that the port was not found, and the
  rule stopped with ``views: the func SDC gave the lines above``.

* The SS model in place of the FF model, as a view written with the slow
  corner loaded would be::

      views_check: TT model, core_clk pin to eng_rsp_valid rising 316.4 to 381.5 ps
      views_check: FF model, core_clk pin to eng_rsp_valid rising 435.8 to 532.5 ps
      views_check: FAIL the FF model is no faster than the one before it

In run ``views-2`` the following failed once each, on the layout of
``final-4``.

* The SS SPEF view with 100 of its nets (the 1,000th to the 1,099th) taken
  out. The SS model and the SDC views were written again from it, and the
  parasitics part of the read-back stopped::

      views_check: SS SPEF on 91566 nets, 150 drivers without parasitics (100 of them loaded), 0 in part
      views_check: FAIL the SS SPEF has no parasitics for the loaded drivers {u_bank_tracker_b.answer_data\[10\]$_DFFE_PP_/QN} ...

  The flat netlist part passed on the same file with only a warning from
  the timer (100 nets have no parasitics), which the make rule does not
  read there.

* One of the sign-off's SPEF files moved away. ``make views`` stopped
  before writing any view::

      views: .../signoff/parasitics/FF.spef is missing; the sign-off's extraction comes first (make signoff-run)

* The SS model with the timing groups of eng_req_valid taken out, given to
  the model session of the arc report::

      views_arcs: FAIL arcs on one side only: {eng_req_valid core_clk (flat only)}

8. Not checked
==============

* The kit has no layout of fakeram_256x64 and fakeregfile_64x64, so their
  cells in the GDS are empty. The GDS is therefore not complete for the
  macros.
* The supply netlist was linked, not compared with the layout. The flow's
  LVS step fails as installed, and no LVS was run.
* The M7 enclosures of vias were not compared with the openings. Only M7
  wires and straps were.
* The sign-off finds its reference registers in each of its own sessions,
  so its registers can differ from those written into the SDC views.
* The gap of up to 10.3 ps in setup between the router's flat timing and
  the sign-off's, on the same parasitics, was not examined (section 3).
* The arcs were compared under the func view only. No model of scan_shift
  is written and none was compared.
* The models' min_pulse_width arcs were not compared with flat timing. The
  clock tree arcs were compared on the rising edge only.
* The causes of the differences on eng_req_valid and scan_in (up to 6.7 ps)
  were not traced.
* The arc figures include the view's BUFx4 driver and 4 fF load. Other
  drivers and loads were not tried, so the models' tables were compared at
  one point each.
