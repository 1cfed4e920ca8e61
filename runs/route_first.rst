..
   ----------------------------------------------------------------------------
   route_first.rst : first routed block and its sign-off run
   ----------------------------------------------------------------------------

=====================================
First routed block
=====================================

1 Run
=====

The run starts from the clock tree cts-3d-c (RTL 78864bc) and goes through
``make grt route eco macro-clocks fill gds`` with the scripts as committed
with this record. Global routing ran on eight threads and detailed routing on
twelve. The stages are listed below with their main figures.

==============  ==========================================================
Stage           Result
==============  ==========================================================
grt             no overflow in either route (24.0% of the resources used),
                420 hold buffers, SS setup -62.0 ps, FF hold -5.1 ps on
                global-route estimates
route           0 router violations after 6 stubborn-tile iterations,
                403,046 um of wire, 736,516 vias, 14 minutes
eco             SS setup -52.2 ps and FF hold -13.5 ps on the routing
                stage's SPEF, 44 hold buffers, 1,112 nets rerouted, 0
                violations, FF hold -0.4 ps after
macro-clocks    3 snapshot clock pins moved off gated leaves, 0 violations
fill            12,411 um2 of cells, 60.7% utilization
gds             316,410 cell instances of 204 masters, 779,257 vias
==============  ==========================================================

2 What failed on the way
========================

The first detailed route stalled at 81 to 84 markers from the 10th to the
22nd iteration, 78 of them "Rect Only" on M5 on the double-width clock
trunks. The M5 width of the trunk rule is now the layer's own, with double
spacing kept, and the second route was clean.

The routing stage timed its extraction at +31.1 ps setup and -59.9 ps hold.
The same SPEF read back for both corners gave -52.2 ps and -13.5 ps: in a
session with SS and FF loaded, extract_parasitics annotated one corner only.
The later stages write the SPEF and read it back.

Setup repair on the routed database stopped with RSZ-0074, because the
resizer rebuilds changed nets from global routes that a database read from
disk no longer holds. The ECO stage therefore repairs hold only.

The first sign-off run of this block failed equivalence on three macro
inputs:

.. code-block:: text

   fail macros: 3 of 854 macro inputs differ from the synthesised netlist:
   u_lms.g_snapshot[2].u_snapshot.u_ram/clk, u_lms.g_snapshot[1]...,
   u_lms.g_snapshot[0]...

The tree stage had hung the snapshot macros' clock pins on the nearest leaf
whose root was smp_clk, and its walk to the root passed through the LMS
gradient's clock gates, so three snapshot memories were clocked only when
those gates opened. Every bench run that uses the LMS then failed on the
final netlist (gatesim, and the workload that power and ir simulate). The
stage macro-clocks now finds each macro clock pin whose tree ends at a clock
gate of another unit, moves it to the nearest ungated register leaf and
reroutes both nets. On a correct tree it moves nothing. The tree stage's
leaf walk is corrected for the next run.

3 Sign-off
==========

SIGNOFF_RESULT
