..
   ----------------------------------------------------------------------------
   hold_buffers.rst : hold buffers by stage and path class, generated
   ----------------------------------------------------------------------------

=====================================
Hold buffers
=====================================

This file and hold_buffers.csv are written by flow/report_holdbuffers.tcl
(``make holdbuffers``). The figures below are those of run **run21e**,
measured on ``build/dorsten_acq/final.odb`` and the stage databases beside it, with the
parasitics of ``build/dorsten_acq/final.spef`` read for each corner on its own and the flow
constraints (both modes) with propagated clocks.

run21e is the first full run of release 2.1, not a release run (runs/run21e.rst).

1 Area
======

The block holds 2898 hold buffers of 211.3 um2, 2.23% of the 9491.4 um2 of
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
tree stage (6_cts)          2547      185.7      1.96      -82.3      2.5
global route (7_grt)        137       10.0       0.11      -34.2      3.9
routed ECO (9_eco)          212       15.5       0.16      -34.9      3.6
second routed ECO (9_eco2)  2         0.1        0.00      -6.2       18.2
all                         2898      211.3      2.23      -82.3      2.5
==========================  ========  =========  ========  =========  =========

3 By path class
===============

The buffers are split below by the class of path that they serve, with the
same slack figures.

============================  ========  =========  ========  =========  =========
Path class                    Buffers   Area       Share     Before     After
                                        (um2)      (%)       (ps)       (ps)
============================  ========  =========  ========  =========  =========
west inputs (phy_*)           251       18.3       0.19      -51.7      18.2
macro inputs                  251       18.3       0.19      -37.8      3.4
crossings between clocks      2         0.1        0.00      -20.6      9.7
scan paths                    1391      101.4      1.07      -35.1      2.5
other                         1003      73.1       0.77      -82.3      8.3
============================  ========  =========  ========  =========  =========

The buffers of each stage and class are counted in hold_buffers.csv.

4 Method
========

A hold buffer is a buffer named hold<N>, the name that repair_timing -hold
gives and resizing keeps. Its stage is the first of the stage databases
(5_place, 6_cts, 7_grt, 8_route, 9_eco, 9_eco2, 9_macro_clocks) that holds it. The stage databases held these counts:
5_place 0, 6_cts 2548, 7_grt 2684, 8_route 2684, 9_eco 2896, 9_eco2 2898, 9_macro_clocks 2898.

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
