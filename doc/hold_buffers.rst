..
   ----------------------------------------------------------------------------
   hold_buffers.rst : hold buffers by stage and path class, generated
   ----------------------------------------------------------------------------

=====================================
Hold buffers
=====================================

This file and hold_buffers.csv are written by flow/report_holdbuffers.tcl
(``make holdbuffers``). The figures below are those of run **run21g**,
measured on ``build/dorsten_acq/final.odb`` and the stage databases beside it, with the
parasitics of ``build/dorsten_acq/final.spef`` read for each corner on its own and the flow
constraints (both modes) with propagated clocks.

run21g is run21f's build run again from the ECO stage on, with the mended LMS pass start; it is not a release run (runs/run21f.rst).

1 Area
======

The block holds 3150 hold buffers of 229.6 um2, 2.42% of the 9504.9 um2 of
standard cells. The specification's limit is 8%, and the plan allows 6%.

2 By stage
==========

The buffers are split below by the stage whose database first holds them,
with the worst FF hold slack of the endpoints that they feed, without and with
the buffers' delay.

==========================  ========  =========  ========  =========  =========
Stage                       Buffers   Area       Share     Before     After
                                      (um2)      (%)       (ps)       (ps)
==========================  ========  =========  ========  =========  =========
tree stage (6_cts)          2833      206.5      2.17      -97.9      5.0
global route (7_grt)        223       16.3       0.17      -40.8      6.0
routed ECO (9_eco)          94        6.9        0.07      -39.3      11.2
all                         3150      229.6      2.42      -97.9      5.0
==========================  ========  =========  ========  =========  =========

3 By path class
===============

The buffers are split below by the class of path that they serve, with the
same slack figures.

============================  ========  =========  ========  =========  =========
Path class                    Buffers   Area       Share     Before     After
                                        (um2)      (%)       (ps)       (ps)
============================  ========  =========  ========  =========  =========
west inputs (phy_*)           250       18.2       0.19      -58.7      16.0
macro inputs                  220       16.0       0.17      -46.9      5.0
crossings between clocks      4         0.3        0.00      -29.6      19.4
scan paths                    1517      110.6      1.16      -50.1      5.2
other                         1159      84.5       0.89      -97.9      7.5
============================  ========  =========  ========  =========  =========

The buffers of each stage and class are counted in hold_buffers.csv.

4 Method
========

A hold buffer is a buffer named hold<N>, the name that repair_timing -hold
gives and resizing keeps. Its stage is the first of the stage databases
(5_place, 6_cts, 7_grt, 8_route, 9_eco, 9_eco2, 9_macro_clocks) that holds it. The stage databases held these counts:
5_place 0, 6_cts 2833, 7_grt 3056, 8_route 3056, 9_eco 3150, 9_eco2 3150, 9_macro_clocks 3150.

The endpoints that a buffer feeds are found forward from its output through
further cells to the first register, latch, clock gate or macro input, or
output port. Its class is the first that fits, in this order: scan paths
(a scan input or scan enable pin, or a path from scan_in or scan_en), west
inputs (a path from phy_*), macro inputs, crossings between clocks (a path
to those endpoints launched on another clock), and other. The paths are the
worst FF hold path to each endpoint for each capture clock.

"After" is the worst FF hold slack of those endpoints as routed. "Before" is
the same with every hold buffer's input-to-output delay annotated to 0 ps.
The buffers' pin loads and wires stay, so it is near, but not exactly, the
slack before the repair. Macro figures rest on typical-only SRAM models and
are estimates.
