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

The second whole run (``signoff run signoff/dorsten_acq.toml -j 8
--record``) ended as below, with the figures of its report recorded in
runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL dorsten_acq (not signed off): 25 passed; failed: slack,
   clocks, electrical, faults; not applicable: frozen, antenna, rebuilt,
   levels, record

The checks that failed are listed below with their figures. Each has a row
in signoff/pending.

==========  ================================================================
Check       Figure
==========  ================================================================
slack       setup/func/SS -52.4 ps (118 endpoints, u_coef2 read data to
            taps[96]); hold/func/SS -1.7 ps, hold/func/FF -9.2 ps;
            hold/shift -67.7 ps (scan_in[0] into scan inputs), output
            hold in shift mode -13.9 ps
clocks      clock pin slew 71.5 ps at TT on 2 of 7,208 pins (limit 60 ps)
electrical  25 pins over the 0.32 ns slew limit at SS, 4 at FF
faults      slow_clock_leaf and offset_beyond_limit: the clock check fails
            on the clean block
==========  ================================================================

Among the checks that passed: equiv, rtl and gatesim (24 of 24) on the final
netlist, crossings, structure, routing (0 router violations, 403,450 um of
wire), drc (0 violations beyond the stock markers), lvs, power (76.8 mW, of
which 48.6 mW in the macros) and ir (1.64%, 11.5 mV).

The project's own checks on the final database gave:

.. code-block:: text

   FAIL  insertion_delay  363.5 ps at u_coef0.u_mem.u_ram/wclk (limit 350 ps)
   PASS  skew             59.1 ps over 6867 balanced sinks, 293.7 to 352.8 ps
   PASS  offsets          0 of 4 offsets beyond 120 ps of 310.2 ps
   PASS  hold_buffers     2.25% of standard-cell area, 3038 buffers
   PASS  slvt_share       13.93% of instances
   SCAN PASS, XPROP PASS, check_targets: all targets met

The scheduled write-clock offsets of +57 to +60 ps bought the coefficient
loop its margin (the loop's own paths do not appear among the failing
endpoints), but they are what puts the write clock pins over 350 ps, and the
read data into the filter taps still miss by 52 ps. Both go with the early
read clocks of cts-3d-d in the next run.

4 Loops and the east port
=========================

``make loops`` on the final database (flow constraints, propagated clocks,
parasitics extracted and read back for both corners, SS) gave the slack of
the loop and divider paths of the plan review's findings DR-12 and DR-13,
and the east port of DR-10:

.. code-block:: text

   Path group                    Endpoints   Slack (ps)
   LMS gradient accumulators           408        -21.3
   LMS error sums                       88         27.3
   offset accumulators                 105         19.1
   hysteresis state                      1         58.5
   divider remainder                    48         23.4
   divider quotient                      7         79.7
   coefficient write data              256        -45.0
   east outputs (acq_*)                 49        307.0
   49 acq_* register clocks against the mean arrival (287.8 ps at SS): -11.0 to -2.5 ps

The gradient accumulators, a loop through one register, miss by 21 ps on
these constraints, so the split add of the pipelined RTL does not yet close
in logic after routing. The east outputs keep 307 ps against the 320 ps
budget, and every acq_* register is clocked within 11 ps of the mean
arrival.

5 Not done
==========

The shift-mode hold misses come from scan_in, which the functional SDC
leaves without a hold check, so the flow never repairs them. The slew misses
need design repair after routing, which the ECO stage does not do.
