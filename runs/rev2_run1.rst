..
   ----------------------------------------------------------------------------
   rev2_run1.rst : first whole flow of revision 2.0
   ----------------------------------------------------------------------------

=====================================
Run rev2-1
=====================================

1 Run
=====

Run rev2-1 is ``make signoff`` on a clean checkout of commit 426b8fc with an
empty build folder and the locked limits beside it, started at the
Makefile's thread counts (8, and 12 for detailed routing). It is the first
run of revision 2.0 from synthesis through the whole flow. The stage figures
below come from the stage summaries of its build folder (worst slack at SS
for setup and at FF for hold, smp_clk).

============  ==========  ==========  ==========  ==========  ===============
Stage         Minutes     WNS (ps)    TNS (ps)    Hold (ps)   Area (um2)
============  ==========  ==========  ==========  ==========  ===============
synthesis     3                                               7,909.9
placement     54          +0.1        0           -9.4        11,653.8 (57.0%)
clock tree    25          -1.69       -3.3        +3.9        11,997 (59%)
global route  10          -47.0       -303.9      -0.6        12,075.4 (59.0%)
routing       22          -38.4       -288.8      -6.4        12,075.4 (59.0%)
============  ==========  ==========  ==========  ==========  ===============

Synthesis gave 62,799 cells (release 1.0: 67,303). The place stage's global
placement took 10 minutes, the scan order 1 minute (5,833 scan inputs
reconnected, net half perimeter added by scan inputs 10,592.9 um as
stitched and 7,094.7 um after the order and legalization), and the repair
session 43 minutes. Its repair_timing started at -224.1 ps on 1,067
endpoints (worst on the gradient unit's digit products) and ended at
+0.001 ps; the worst paths after it end at the resampler's partial
products. With the read clocks given their scheduled latencies, no
coefficient loop is among the worst placement paths. After the tree the
mean smp_clk arrival is 274.2 ps at SS (release-1: 281.5 ps), and hold repair
started at -108.2 ps on 1,377 endpoints.

Global route ended with no overflow and -47.0 ps of setup on its estimates
(release-1: -44.7 ps). Its worst paths are the same class as release-1's:
from the filter tap register taps[134] into u_fir3's product registers
(-47.0 ps), and from the set select into the tap registers (-34.3 ps, the
reload path). The scan order by placed location did not change this class,
since the tap register itself stands far from its loads (runs/scan_order.rst
gives the same finding on release-1's placement).

Detailed routing ended with 0 router violations and 0 antenna violations,
and on extracted parasitics at -38.4 ps of setup (release-1: -14.8 ps) and
-6.4 ps of functional hold at FF (-14.4 ps in shift). Its worst setup paths
now run from the set select into the tap registers (the reload read of a
new set, -38.4 ps into taps[47]), which the routed ECO rounds repair next.

2 Routed ECO
============

The first ECO round stopped after its repair and global route, in the
detailed router's pin access:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lms.u_update.minuend\[3\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 116 DRT-1231
   make: *** [Makefile:131: build/dorsten_acq/9_eco.odb] Error 1

``make signoff`` therefore ended after 123 minutes with exit 2 and no
sign-off run. The pin belongs to a register whose nets kept their wires,
beside a buffer that the round placed. flow/eco.tcl now catches DRT-1231,
removes every signal wire and routes the whole block again on the same
guides (eba47c9). The ECO stage was then run again on rev2-1's build folder
with that script, by ``make eco NUM_THREADS=14`` in the same checkout moved
to eba47c9, outside ``make signoff``.

The rerun repaired setup from -38.4 to -21.6 ps and hold from -14.4 to
+5.0 ps on estimates, changed 848 nets, and stopped again with DRT-1231 on
the same pin. The catch then removed the wires of 73,659 nets, and the
second detailed route in the same session ended with two violations, so
the stage failed:

.. code-block:: text

   eco: DRT-1231, wires of 73659 nets removed, routing again
   eco: 2 router violations
   violation type: Short    srcs: net:_007609_ net:VDD     on Layer M3
   violation type: Recheck  srcs: net:net23058             on Layer M2

The same pin failed with the kept wires and with none, so the access point
is lost to the placement around u_lms.u_update.minuend[3] after the
round's detailed_placement, not to wires. The next step is to find what the
round placed beside that register and to legalize it with room for the pin,
and to look at the short to VDD at (148.41, 47.23) um on M3. No later stage
of rev2-1 ran (second ECO round, fill, GDS, views, sign-off, own checks).
