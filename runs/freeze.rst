..
   ----------------------------------------------------------------------------
   freeze.rst : RTL freeze and the synthesized area
   ----------------------------------------------------------------------------

=====================================
RTL freeze
=====================================

1 Frozen RTL
============

The RTL is frozen at commit 78864bc, which added the last datapath stage
(sample latency 15 cycles). No file under rtl/ or models/ has changed since.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, and its commit message gives that reason. Testbench and
document changes go on as before.

At the freeze the function checks of the sign-off command gave the results
below (run on commit 244b434, whose bench checks the outputs only once each
domain's reset has reached the logic).

=============  ==========================================================
Check          Result
=============  ==========================================================
bench          18 of 18 runs pass, latency 15 cycles, 4.000 samples/cycle
coverage       lines 98.6% (894 of 907), branches 98.0% (299 of 305)
mutants        26 of 30 and 17 of 20 caught
gatesim        24 of 24 items pass, from three random starts and all ones
=============  ==========================================================

2 Synthesized area
==================

The synthesis of the frozen RTL (flow/synth.tcl, SS Liberty) and the
floorplan made from it give the areas below. The macro area is the sum of
the macros' LEF outlines.

==============================  ================
Figure                          Value
==============================  ================
Standard cells                  66,211 cells
Standard-cell area              8,393.2 um2
Macros                          9 (4 + 4 + 1)
Macro area                      2,442.9 um2
Core at 53% utilization         226.098 x 90.450 um, 20,450.6 um2
Die                             230.418 x 94.770 um, 21,836.7 um2
==============================  ================

The die outline above is the one that the placed and routed runs of this
revision use, and is the figure to be held as a goal on die_area_um2.
