.. ==========================================================================
.. views.rst
.. Hand-off views of the final-4 layout and their read-back
.. ==========================================================================

===========================
Hand-off views in final-4
===========================

The views in final-4 were built by ``make signoff THREADS=8`` in run
``final-4`` (run ``final-3`` built the same views, with the same read-back
lines), from the final layout of that run and after its sign-off and
metrics. The build took about 55 s and the read-back of every view about
20 s, by the times of the files in build/views. The read-back passed.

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
typhoon_cst.spef               120,437,615 Copy of the final parasitics
typhoon_cst.lef                    114,733 Abstract writer, M7 obstructions rewritten
typhoon_cst_pg.v                18,810,822 Netlist writer with supply pins, fill left out
typhoon_cst_func.sdc                 7,561 Project constraints, helper resolved
typhoon_cst_scan_shift.sdc           3,558 Project constraints, helper resolved
typhoon_cst_SS.lib                 866,897 Model writer, SS alone
typhoon_cst_TT.lib                 855,166 Model writer, TT alone
typhoon_cst_FF.lib                 848,967 Model writer, FF alone
============================== =========== ==============================================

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

3. Constraints and models
=========================

The port delays of each mode are written against the register nearest the
mean arrival of their clock at SS. Each Liberty session logs how far that
register lies from its own corner's mean. The means here are without the
input drivers, which the model sessions leave out::

    views_sdc: func half_clk reference u_engine_port.request_fields[1]$_DFFE_PP_/CLK, mean arrival 245.2 ps, pin 245.2 ps
    views_sdc: func core_clk reference u_bank_tracker_b.data_access[36]$_DFF_P_/CLK, mean arrival 241.1 ps, pin 241.1 ps
    views_sdc: scan_shift scan_clk reference u_idle_predictor.drops[30]$_DFF_P_/CLK, mean arrival 355.8 ps, pin 355.8 ps
    views_liberty: TT half_clk reference pin -0.2 ps from the mean arrival (183.0 ps)
    views_liberty: TT core_clk reference pin -0.0 ps from the mean arrival (179.9 ps)
    views_liberty: FF half_clk reference pin -0.3 ps from the mean arrival (153.4 ps)
    views_liberty: FF core_clk reference pin -0.0 ps from the mean arrival (152.0 ps)

4. Read-back
============

The read-back script runs in six sessions. The LEF and the three Liberty
models are linked as one block under a top with the netlist's ports. The
netlist, SPEF and each mode's SDC are timed flat at SS, and the make rule
fails on any warning or error while the SDC is read. The supply netlist is
linked against the kit's LEF. The database is read by the router and the
DEF by OpenROAD. The make rule also reads the GDS in KLayout::

    views_check: LEF typhoon_cst 225.666 x 150.412 um, 340 pins
    views_check: LEF M7 reserved tracks 1176, blocked 0, obstructions 1344, supply pin shapes 84, covered 1.0000 of the rest
    views_check: SS model, core_clk pin to eng_rsp_valid rising 397.2 to 498.1 ps
    views_check: TT model, core_clk pin to eng_rsp_valid rising 291.0 to 356.9 ps
    views_check: FF model, core_clk pin to eng_rsp_valid rising 232.1 to 278.5 ps
    views_check: netlist 89414 instances, 91566 nets
    views_check: func worst slack max 25.9
    views_check: func worst slack min 27.3
    views_check: scan_shift worst slack max 4743.7
    views_check: scan_shift worst slack min 27.3
    views_check: supply netlist 151531 instances, 303062 supply pins on VDD or VSS, 0 not
    views_check: odb typhoon_cst, 196899 instances, 91568 nets, 1176 M7 obstructions
    views_check: def typhoon_cst, 196899 instances, 91568 nets, 1176 M7 obstructions
    views_check: gds top typhoon_cst, 285 cells, 225.666 x 150.412 um, empty cells fakeram_256x64 fakeregfile_64x64

Each model gives its own corner's clock-to-output, so the fast model does
not carry the slow corner's. The flat setup slack at SS is 25.9 ps against
the sign-off's 34.7 ps in run ``final-4``, because the view's SPEF is the
flow's extraction and the sign-off extracts its own. Hold at SS is 27.3 ps
against the sign-off's 26.5 ps.

5. Failures seen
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

6. Not checked
==============

* The kit has no layout of fakeram_256x64 and fakeregfile_64x64, so their
  cells in the GDS are empty. The GDS is therefore not complete for the
  macros.
* The supply netlist was linked, not compared with the layout. The flow's
  LVS step fails as installed, and no LVS was run.
* The model writer warned that it leaves out path exceptions with -through
  or -to. Those of the func mode are the four clock-crossing bounds and
  their hold exclusions. Which model arcs they would change was not
  examined.
* The M7 enclosures of vias were not compared with the openings. Only M7
  wires and straps were.
* The sign-off finds its reference registers in each of its own sessions,
  so its registers can differ from those written into the SDC views.
