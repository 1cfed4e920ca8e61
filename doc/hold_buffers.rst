..
   ----------------------------------------------------------------------------
   hold_buffers.rst : hold buffers by stage and path class, generated
   ----------------------------------------------------------------------------

=====================================
Hold buffers
=====================================

This file and hold_buffers.csv are written by flow/report_holdbuffers.tcl
(``make holdbuffers``). The figures below are those of run **release-1**,
measured on ``build/dorsten_acq/final.odb`` and the stage databases beside it, with the
parasitics of ``build/dorsten_acq/final.spef`` read for both corners and the flow
constraints (both modes) with propagated clocks.

1 Area
======

The block holds 2415 hold buffers of 176.1 um2, 1.79% of the 9855.6 um2 of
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
tree stage (6_cts)          1830      133.4      1.35      -71.6      4.6
global route (7_grt)        267       19.5       0.20      -63.3      4.3
routed ECO (9_eco)          291       21.2       0.22      -63.7      4.3
second routed ECO (9_eco2)  27        2.0        0.02      -46.7      8.4
all                         2415      176.1      1.79      -71.6      4.3
==========================  ========  =========  ========  =========  =========

3 By path class
===============

The buffers are split below by the class of path that they serve, with the
same slack figures.

============================  ========  =========  ========  =========  =========
Path class                    Buffers   Area       Share     Before     After
                                        (um2)      (%)       (ps)       (ps)
============================  ========  =========  ========  =========  =========
west inputs (phy_*)           214       15.6       0.16      -49.3      11.3
macro inputs                  331       24.1       0.24      -48.4      4.3
crossings between clocks      2         0.1        0.00      -17.5      15.0
scan paths                    1152      84.0       0.85      -63.7      4.6
other                         716       52.2       0.53      -71.6      6.7
============================  ========  =========  ========  =========  =========

The buffers of each stage and class are counted in hold_buffers.csv.

4 Method
========

A hold buffer is a buffer named hold<N>, the name that repair_timing -hold
gives and resizing keeps. Its stage is the first of the stage databases
(5_place, 6_cts, 7_grt, 8_route, 9_eco, 9_eco2, 9_macro_clocks) that holds it. The stage databases held these counts:
5_place 0, 6_cts 1830, 7_grt 2097, 8_route 2097, 9_eco 2388, 9_eco2 2415, 9_macro_clocks 2415.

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
