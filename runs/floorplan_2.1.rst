..
   ----------------------------------------------------------------------------
   floorplan_2.1.rst : release 2.1 outline against release 2.0
   ----------------------------------------------------------------------------

=====================================
Release 2.1 floorplan
=====================================

1 Sizing
========

Release 2.0 kept the core of release 1.0 (226.098 x 90.450 um) while its
synthesis fell to 7,909.9 um2 of standard cells, so rel23 filled 50.6% of
its core at the floorplan, outside the 53% +- 2 of the block specification
(section 9.1). Release 2.1 keeps the netlist and sizes the core for it.
Cells and macros (7,909.9 + 2,442.9 um2) at 53% need 19,534 um2, which at
2.5:1 is about 221.0 x 88.4 um. The core is rounded to the site (0.054 um)
and the row (0.27 um) only, to 4,093 sites by 327 rows, and keeps the
2.16 um margin. The power straps keep their pitch and their offsets from
the core's lower-left corner and end where the core ends, because no legal
outline lies on the 5.40 and 10.80 um strap pitches (design review, R4-1).

The 2.1 floorplan was built by the floorplan and grid stages of commit
262aaa3 (flow/floorplan.tcl, flow/pdn.tcl) on a netlist identical to
rel23's. Their logs print:

.. code-block:: text

   Floorplan: cells 7909.9 um2, macros 2442.9 um2, core 221.022 x 88.290 um, utilization 53.1%
   [INFO TAP-0004] Inserted 2994 endcaps.
   [INFO TAP-0005] Inserted 854 tapcells.
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

2 Before and after
==================

The figures below were read from rel23's floorplan and grid databases and
from those of 2.1 by a short OpenROAD script outside make. Utilization is
counted as the target check counts it: synthesized cells and macros over
the core, taps and endcaps left out. Positions are lower-left corners from
the die origin, in um.

=====================================  ===================  ===================
Figure                                 rel23 (2.0)          2.1
=====================================  ===================  ===================
Core, sites x rows                     4,187 x 335          4,093 x 327
Core (um)                              226.098 x 90.450     221.022 x 88.290
Core area (um2)                        20,450.6             19,514.0
Die (um)                               230.418 x 94.770     225.342 x 92.610
Die area (um2)                         21,836.7             20,868.9
Utilization at the floorplan           50.62%               53.05%
Aspect                                 2.500                2.503
u_coef0 (MY)                           17.987, 64.512       17.987, 62.352
u_coef1 (R0)                           50.347, 64.512       50.347, 62.352
u_coef2 (R0)                           70.707, 64.512       70.707, 62.352
u_coef3 (R0)                           91.067, 64.512       97.067, 62.352
snapshot 0 (R0)                        115.904, 2.160       115.904, 2.160
snapshot 1 (R0)                        136.264, 2.160       134.572, 2.160
snapshot 2 (R0)                        156.624, 2.160       153.240, 2.160
snapshot 3 (R0)                        176.984, 2.160       171.908, 2.160
phase table u_table (R0)               158.863, 75.744      155.479, 73.584
=====================================  ===================  ===================

The channels on the macros' pin sides and the other free gaps are listed
below, in um. Every pin-side channel is at least 10 um.

=========================================  ==========  ==========
Channel or gap                             rel23       2.1
=========================================  ==========  ==========
u_coef0 to u_coef1 (both pin sides)        24.000      24.000
u_coef1 to u_coef2 (u_coef2 pin side)      12.000      12.000
u_coef2 to u_coef3 (u_coef3 pin side)      12.000      18.000
u_coef3 to phase table (its pin side)      59.436      50.052
Phase table to the east core edge          63.315      61.623
West core edge to snapshot 0 (pin side)    113.744     113.744
Snapshot 0 to 1 (snapshot 1 pin side)      12.000      10.308
Snapshot 1 to 2 (snapshot 2 pin side)      12.000      10.308
Snapshot 2 to 3 (snapshot 3 pin side)      12.000      10.308
Snapshot 3 to the east core edge           42.914      42.914
Snapshot 2 to the phase table (height)     31.584      29.424
Core bottom to the coefficient row         62.352      60.192
=========================================  ==========  ==========

The coefficient row follows the north edge down by 2.16 um, so the filter
columns under it lose that height, as every column does (design review,
R4-2). Sets 0 to 2 keep their x positions. Set 3 stood at its release 2.0
place in the first floorplan of 2.1 (commit 262aaa3, run21b), where the
target check found 110 of its nets' logic east of it against 96 on its pin
side (macro_pins_to_logic, on run21b's placed database and in ``make ci``
on the globally placed one). Its write-back logic lies east of it by the
snapshots. Set 3 therefore stands 6 um further east from commit 7894cdd
on, with an 18 um channel. The phase table keeps its place over snapshot 2
(2.239 um east of its west edge) and moves west with it.

flow/check_targets.tcl on the 2.1 grid database passed the aspect
(2.503), utilization (53.1%), macro count, orientation, 10 um channel, halo,
pin side, routing layer and top layer rows. Its pins-to-logic rows and
scan rows need a placed and stitched database and were not judged on it.

3 Where the width was taken
===========================

The width of 5.076 um comes from the pin-side channels of snapshots 1, 2
and 3, each cut from 12.000 to 10.308 um, and everything east of them moves
west with them. rel23's density and congestion maps (rel23_density.png,
rel23_congestion.png in this folder, ``make maps`` on rel23's placed and
globally routed databases) and the profile written beside them show the
least demand over the snapshot row from x 142 to 182 um. The profile's
overall figures and those columns are:

.. code-block:: text

   Standard cells 9210.1 um2 on 16571.6 um2 of free rows (55.6%)
   GCell layer overflows 0, lowest usage of an open GCell 20.5% H 27.0% V

        from        to  rows um2  density  H mean   H max  V mean   V max GCells
     142.160   152.160     706.3    36.6%   51.7%   94.1%   38.8%   77.1%   2479
     152.160   162.160     470.9    42.1%   54.8%  100.0%   45.0%   91.9%   1884
     162.160   172.160     599.7    42.6%   47.9%   85.7%   39.0%   75.7%   2334
     172.160   182.160     587.6    52.7%   50.5%   82.4%   41.6%   74.3%   2114

These columns hold 36.6 to 52.7% cell density against 55.6% overall, and
two of them have the lowest vertical use of the block (38.8 and 39.0% mean).
Their horizontal use (47.9 to 54.8% mean) is as low as that of the east
columns. The filter and coefficient columns west of the snapshots reach
67.8% horizontal mean use, and the east columns from x 182 um hold 64.7 to
68.0% density, so no width was taken from either. Note that the channel
between snapshots 0 and 1 (x 124.3 to 136.3 um in rel23) lies in the columns
from 122 to 142 um, at 43.4% and 57.1% density, just west of that range.

4 Pins
======

Every pin keeps its edge, its layer and its order along the edge: none of
the 151 signal pins changes edge or layer, and the order along each edge is
that of rel23. The spans are fractions of the core width, so the pins
follow the shorter edges. Their moves against rel23 are listed below, in um.

==============================  ======  ============  ============
Pins                            Edge    Along edge    Across edge
==============================  ======  ============  ============
phy_*                           west    -1.056 (y)    0
acq_*                           east    -1.056 (y)    -5.076 (x)
smp_clk, tb_clk, resets         north   -2.496 (x)    -2.160 (y)
trig_*                          north   -2.688 (x)    -2.160 (y)
scan_in                         south   -0.384 (x)    0
scan_clk, test_mode, scan_out,  south   -1.344 (x)    0
scan_en
ring_*                          south   -2.112 (x)    0
==============================  ======  ============  ============

The moves across the edge are those of the die edges. The west and east
pins stay level with each other (y 44.172 to 48.396 and 43.980 to
48.588 um).

5 Power grid
============

The core straps of 2.1 stand where rel23's stand, measured from the die
origin, and the last ones fall away where the core ends. The figures below
give the centre of the first strap (VSS, then VDD beside it) and the number
of straps of each net.

=====  =========  ==========================  ===============  ===============
Layer  Pitch      First centres, VSS / VDD    Straps, rel23    Straps, 2.1
       (um)       (um)                        (each net)       (each net)
=====  =========  ==========================  ===============  ===============
M5     5.40       2.460 / 2.652               42               41
M6     5.40       2.673 / 3.057               17               17
M7     10.80      4.160 / 5.120               21               21
=====  =========  ==========================  ===============  ===============

These are the offsets of flow/pdn.tcl (0.300, 0.513 and 2.000 um from the
core's lower-left corner) on both outlines. The M7 pins, which the top
connects to, are the same 21 straps of each net at the same positions. The
M5 straps over the macros (2.16 um pitch, 35 of each net) move with their
macros.

6 Placement and global route
============================

The first runs of the outline (run21.rst) placed and routed it globally
with 0 overflow, level with rel23: -3.6 ps (run21b) and -2.4 ps (run21c,
set 3 moved) of setup at global route against rel23's -3.5 ps, 465,533 and
467,282 um of wire against 469,063 um. The filter region is not clearly
worse, so the aspect stays at 2.5:1 (design review, R4-2).

7 Not checked
=============

Nothing past the grid was run on the 2.1 outline for sections 1 to 5.
The sign-off power grid check and the IR drop of the new outline have not
run, since no run of it has reached sign-off (run21.rst).
The grid stage's own check found every shape of VDD and VSS connected (the
log lines of section 1).
