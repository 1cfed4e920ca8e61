..
   ----------------------------------------------------------------------------
   hold_buffers.rst : hold buffers by stage and path class, generated
   ----------------------------------------------------------------------------

=====================================
Hold buffers
=====================================

This file and hold_buffers.csv are written by flow/report_holdbuffers.tcl
(``make holdbuffers``). The figures below are those of run **rel23**,
measured on ``build/dorsten_acq/final.odb`` and the stage databases beside it, with the
parasitics of ``build/dorsten_acq/final.spef`` read for both corners and the flow
constraints (both modes) with propagated clocks.

1 Area
======

The block holds 2940 hold buffers of 214.3 um2, 2.25% of the 9511.0 um2 of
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
tree stage (6_cts)          2526      184.1      1.94      -93.9      4.7
global route (7_grt)        201       14.7       0.15      -33.6      5.2
routed ECO (9_eco)          205       14.9       0.16      -57.8      5.5
second routed ECO (9_eco2)  8         0.6        0.01      -11.8      15.2
all                         2940      214.3      2.25      -93.9      4.7
==========================  ========  =========  ========  =========  =========

3 By path class
===============

The buffers are split below by the class of path that they serve, with the
same slack figures.

============================  ========  =========  ========  =========  =========
Path class                    Buffers   Area       Share     Before     After
                                        (um2)      (%)       (ps)       (ps)
============================  ========  =========  ========  =========  =========
west inputs (phy_*)           209       15.2       0.16      -48.1      9.8
macro inputs                  189       13.8       0.14      -70.3      4.7
crossings between clocks      2         0.1        0.00      -11.3      17.3
scan paths                    1547      112.8      1.19      -39.4      5.1
other                         993       72.4       0.76      -93.9      5.9
============================  ========  =========  ========  =========  =========

The buffers of each stage and class are counted in hold_buffers.csv.

4 Method
========

A hold buffer is a buffer named hold<N>, the name that repair_timing -hold
gives and resizing keeps. Its stage is the first of the stage databases
(5_place, 6_cts, 7_grt, 8_route, 9_eco, 9_eco2, 9_macro_clocks) that holds it. The stage databases held these counts:
5_place 0, 6_cts 2526, 7_grt 2727, 8_route 2727, 9_eco 2932, 9_eco2 2940, 9_macro_clocks 2940.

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
