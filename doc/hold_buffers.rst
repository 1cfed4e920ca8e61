..
   ----------------------------------------------------------------------------
   hold_buffers.rst : hold buffers by stage and path class, generated
   ----------------------------------------------------------------------------

=====================================
Hold buffers
=====================================

This file and hold_buffers.csv are written by flow/report_holdbuffers.tcl
(``make holdbuffers``). The figures below are those of run **route-1**,
measured on ``build/dorsten_acq/final.odb`` and the stage databases beside it, with the
parasitics of ``build/dorsten_acq/final.spef`` read for both corners and the flow
constraints (both modes) with propagated clocks.

1 Area
======

The block holds 3038 hold buffers of 221.8 um2, 2.25% of the 9853.0 um2 of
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
tree stage (6_cts)          2447      178.7      1.81      -260.2     -9.1
global route (7_grt)        420       30.6       0.31      -107.4     -1.2
routed ECO (9_eco)          171       12.5       0.13      -107.4     -1.9
all                         3038      221.8      2.25      -260.2     -9.1
==========================  ========  =========  ========  =========  =========

3 By path class
===============

The buffers are split below by the class of path that they serve, with the
same slack figures.

============================  ========  =========  ========  =========  =========
Path class                    Buffers   Area       Share     Before     After
                                        (um2)      (%)       (ps)       (ps)
============================  ========  =========  ========  =========  =========
west inputs (phy_*)           10        0.7        0.01      -12.4      -0.5
macro inputs                  486       35.4       0.36      -92.9      -9.1
crossings between clocks      1         0.1        0.00      -6.4       11.1
scan paths                    1590      116.2      1.18      -260.2     -6.4
other                         951       69.3       0.70      -107.4     -0.2
============================  ========  =========  ========  =========  =========

The buffers of each stage and class are counted in hold_buffers.csv.

4 Method
========

A hold buffer is a buffer named hold<N>, the name that repair_timing -hold
gives and resizing keeps. Its stage is the first of the stage databases
(5_place, 6_cts, 7_grt, 8_route, 9_eco, 9_macro_clocks) that holds it. The stage databases held these counts:
5_place 0, 6_cts 2449, 7_grt 2867, 8_route 2867, 9_eco 3038, 9_macro_clocks 3038.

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
