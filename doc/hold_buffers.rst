..
   ----------------------------------------------------------------------------
   hold_buffers.rst : hold buffers by stage and path class, generated
   ----------------------------------------------------------------------------

=====================================
Hold buffers
=====================================

This file and hold_buffers.csv are written by flow/report_holdbuffers.tcl
(``make holdbuffers``). The figures below are those of run **closure-1**,
measured on ``build/dorsten_acq/final.odb`` and the stage databases beside it, with the
parasitics of ``build/dorsten_acq/final.spef`` read for both corners and the flow
constraints (both modes) with propagated clocks.

1 Area
======

The block holds 2577 hold buffers of 187.9 um2, 1.90% of the 9867.1 um2 of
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
tree stage (6_cts)          1871      136.4      1.38      -75.9      2.4
global route (7_grt)        256       18.7       0.19      -63.0      5.0
routed ECO (9_eco)          401       29.2       0.30      -66.9      2.5
second routed ECO (9_eco2)  49        3.6        0.04      -63.8      2.8
all                         2577      187.9      1.90      -75.9      2.4
==========================  ========  =========  ========  =========  =========

3 By path class
===============

The buffers are split below by the class of path that they serve, with the
same slack figures.

============================  ========  =========  ========  =========  =========
Path class                    Buffers   Area       Share     Before     After
                                        (um2)      (%)       (ps)       (ps)
============================  ========  =========  ========  =========  =========
west inputs (phy_*)           214       15.6       0.16      -47.0      11.0
macro inputs                  450       32.8       0.33      -62.2      2.8
crossings between clocks      2         0.1        0.00      -22.9      9.0
scan paths                    1199      87.4       0.89      -66.9      2.4
other                         712       51.9       0.53      -75.9      5.2
============================  ========  =========  ========  =========  =========

The buffers of each stage and class are counted in hold_buffers.csv.

4 Method
========

A hold buffer is a buffer named hold<N>, the name that repair_timing -hold
gives and resizing keeps. Its stage is the first of the stage databases
(5_place, 6_cts, 7_grt, 8_route, 9_eco, 9_eco2, 9_macro_clocks) that holds it. The stage databases held these counts:
5_place 0, 6_cts 1871, 7_grt 2127, 8_route 2127, 9_eco 2528, 9_eco2 2577, 9_macro_clocks 2577.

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
