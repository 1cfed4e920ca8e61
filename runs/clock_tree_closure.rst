..
   ----------------------------------------------------------------------------
   clock_tree_closure.rst : smp_clk latency, skew, offsets and clock slew
   ----------------------------------------------------------------------------

=====================================
Clock tree closure
=====================================

1 Where route-1's latency went
==============================

Route-1's balanced sinks reached 352.8 ps at SS on extracted parasitics
(flow/check_clocks.tcl), against the 350 ps limit, and its write-clock offsets
reached 363.5 ps. ``make clock-path`` (flow/report_clock_path.tcl) was run on
route-1's final database and shows the clock path of its latest register,
stage by stage (late arrival at SS, 5% derate):

.. code-block:: text

     1   12.49   59.79   30.70   30.70 ^ smp_clk (in)
     2   11.93   76.81   51.64   82.35 ^ u_clocking.u_smp_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     1    5.97   18.57   36.52  118.87 ^ delaybuf_7_smp_clk/Y (BUFx24_ASAP7_75t_SL)
     1    2.49   11.58   26.17  145.03 ^ clkbuf_regs_0_smp_clk/Y (BUFx24_ASAP7_75t_SL)
     2   21.23   21.34   24.73  169.77 ^ clkbuf_0_clk_smp_regs/Y (BUFx24_ASAP7_75t_SL)
     4   18.36   22.31   29.41  199.18 ^ clkbuf_1_1_0_clk_smp_regs/Y (BUFx16f_ASAP7_75t_SL)
     2    8.62   14.06   30.63  229.81 ^ clkbuf_3_5_0_clk_smp_regs/Y (BUFx16f_ASAP7_75t_SL)
    14   54.99   41.55   35.63  265.44 ^ clkbuf_4_11__f_clk_smp_regs/Y (BUFx24_ASAP7_75t_SL)
    29   43.75   39.28   45.80  311.24 ^ clkbuf_leaf_166_clk_smp_regs/Y (BUFx16f_ASAP7_75t_SL)
                 77.90   22.48  333.72 ^ u_lms.fill_word[73]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The first 82 ps, before any tree buffer, were the port and the mux. The
tree builder had moved the mux from its port on the north edge to the middle
of the block (x 80.3, y 49.1 um, 45 um from the pin), so the port's BUFx4
driver charged 12.5 fF of wire, and the mux saw a 60 ps slope and gave 77 ps.
The leaf of 29 sinks carried 44 fF and its farthest pin 78 ps of slew at SS,
which is where route-1's 71.5 ps at TT came from. The two delay buffers
after the mux balance the register tree against the clock-gate branches and
were left in place.

2 Fix
=====

flow/cts.tcl now holds each clock mux by its port (placement status FIRM)
and, after the tree is built, drives the mux output with a BUFx24 root buffer
beside it. Added before the tree, that buffer was taken for a sink and the
tree was built below it alone (tree-x runs, 4.2 ns latency). Leaf clusters
are limited to 30 sinks within 35 um. On route-1's placement, outside make,
the tree alone gave these estimated smp_clk arrivals at SS:

====================================  ============  ============  ==========
Tree (route-1 placement, estimates)   Mean (ps)     Latest (ps)   Buffers
====================================  ============  ============  ==========
Stock settings of route-1             284.7         about 307     458
-balance_levels                       282.8         about 307     280
-dont_use_dummy_load                  283.0         about 307     458
clusters of 30 within 35 um           282.9         307.2         339
Mux held, root buffer, 30 in 35 um    267.2         about 291     340
====================================  ============  ============  ==========

The read clocks of coefficient sets 1 to 3 are scheduled early
(constraints/skew_schedule.csv: -80, -80, -65 ps) and the write clocks stay
balanced. Each read clock gets a BUFx16f of its own whose input climbs its
branch, which reached -90.2, -88.2 and -71.8 ps against the mean at the tree
stage (cts.log of closure-1).

3 Result
========

closure-1's routed block, first ECO round, on extracted parasitics
(flow/check_clocks.tcl, ``make check-clocks``):

.. code-block:: text

   PASS  insertion_delay  308.6 ps at u_lms.g_snapshot\[1\].u_snapshot.u_ram/clk (limit 350 ps, 6777 sinks, extracted)
   PASS  skew             45.6 ps over 6762 balanced sinks, 263.0 to 308.6 ps, mean 283.7 ps (limit 80 ps, extracted)
   PASS  offsets          0 of 3 offsets beyond 120 ps of the balanced latency 283.7 ps (extracted)

The latest register of closure-1 (``make clock-path`` on its routed
database, before the ECO):

.. code-block:: text

     1    1.04   14.63    2.34    2.34 ^ smp_clk (in)
     1    2.39   24.18   24.94   27.28 ^ u_clocking.u_smp_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
     2   22.84   16.52   26.35   53.63 ^ clock_root_smp_clk19669/Y (BUFx24_ASAP7_75t_SL)
     1    5.46   14.55   37.55   91.18 ^ delaybuf_5_smp_clk/Y (BUFx24_ASAP7_75t_SL)
     3   23.81   16.20   26.76  117.93 ^ clkbuf_regs_0_smp_clk/Y (BUFx24_ASAP7_75t_SL)
     3   25.32   24.12   28.50  146.44 ^ clkbuf_0_clk_smp_regs/Y (BUFx24_ASAP7_75t_SL)
     4   16.68   20.85   29.29  175.72 ^ clkbuf_1_1_0_clk_smp_regs/Y (BUFx16f_ASAP7_75t_SL)
     2    8.57   14.00   30.07  205.79 ^ clkbuf_3_4_0_clk_smp_regs/Y (BUFx16f_ASAP7_75t_SL)
    10   42.55   35.40   33.58  239.38 ^ clkbuf_4_9__f_clk_smp_regs/Y (BUFx24_ASAP7_75t_SL)
    25   48.58   40.77   39.27  278.65 ^ clkbuf_leaf_117_clk_smp_regs/Y (BUFx16f_ASAP7_75t_SL)
                 84.14   24.66  303.31 ^ corrected[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Port and mux now take 27 ps instead of 82, and the root buffer 26 ps, so the
head of the tree is 29 ps shorter. The rest of the branch is unchanged in
depth. Leaf 117 still drives 48.6 fF with 84 ps of slew at its farthest pin
at SS, so the 35 um cluster limit did not bound the leaf wire.

The figures before and after are compared in the table below.

================================  ============  ============  ======  ======
Figure (SS, extracted)            route-1       closure-1     Limit   Plan
================================  ============  ============  ======  ======
Mean, balanced sinks              310.2 ps      283.7 ps              300 ps
Latest balanced sink              352.8 ps      308.6 ps      350 ps
Latest sink, offsets included     363.5 ps      308.6 ps      350 ps
Skew, balanced sinks              59.1 ps       45.6 ps       80 ps   60 ps
Offsets                           +46 to +53    -92 to -104   120 ps
Port to mux output                82.4 ps       27.3 ps
================================  ============  ============  ======  ======

The measured offsets are larger than scheduled because the tree stage
judges them on estimates. The clock pin slew at TT is judged by the sign-off
run (closure_hold.rst, section 4, lists its figure).

Clock pin slew
==============

The sign-off run of closure-1 found 78.6 ps of clock pin slew at TT on
lms_rdata[19] (22 of 7,104 pins over the 60 ps limit). Route-1 had 71.5 ps
with the tree builder's default clusters, and closure-1's limit of 30 sinks
within 35 um per cluster did not bound it; these are the first two attempts.

Cause
-----

The leaves of closure-1's final database were read one by one with the TT
libraries and the sign-off run's TT parasitics (OpenROAD, outside make).
The three worst leaves, 47, 53 and 117, each carried a snapshot memory clock
pin besides 25 to 32 registers. flow/cts.tcl hung every macro clock pin that
the tree builder had left undriven on the nearest register leaf, and a
macro clock pin of the 256x32 memory is about 25 fF, the load of some
40 register clock pins. Worst register pins at TT on the routed block:
78.6 ps on leaf 47 (lms_rdata[19]), 77.4 ps on leaf 117 (corrected[18]),
up to 63 ps on leaf 53.

The tree stage judged the leaves on placement estimates (clock wires on
M5). Against the routed parasitics the estimate fell short by up to 1.65
times (leaf 32: 38 ps estimated, 61 ps routed at SS), and the routed slew
at TT was about 0.93 of that at SS.

Fix (third attempt)
-------------------

flow/cts.tcl now gives each macro clock pin that is not in the skew schedule
a buffer of its own, of the leaf buffer's cell, beside the leaf buffer and
driven from the leaf buffer's input net, so that the pin keeps its level in
the tree and no register leaf carries a macro. After the offsets of the
schedule, every register leaf whose estimated slew at SS exceeds 35 ps
(about 60 ps routed, by the ratio above) is split along its longer side:
the far half gets a clone of the leaf buffer at its centroid, driven from
the same net, and the original buffer moves to the centroid of the half it
keeps. The stage fails if a leaf over the target cannot be split. Each stage
from the tree on writes the worst 20 clock pin slews at SS
(``<stage>_clock_slew.rpt``, flow/report_stage.tcl), and the tree stage
writes the leaf splits to cts_clock_slew.rpt.

On closure-1's placement, outside make (tree and global route only, run
xs): 6 macro pins got their own buffers and 4 leaves were split. The worst
register clock pin slew at SS went from 67 ps (closure-1's tree stage,
estimated) to 32.3 ps estimated after the tree and 44.7 ps on global-route
parasitics. The memory write clocks, driven by their clock gates, stayed at
56 to 67 ps at SS on global-route parasitics; closure-1 had about 56 ps at
TT on them after routing, under the limit, and they were left alone, since
a faster gate output would make the write clocks earlier (review case
R2-1). Global route of xs ended at -44.7 ps of smp_clk setup before the
routed ECO (closure-1: -23.7 ps).

Result on release-1
-------------------

Release-1 (``make signoff`` from a clean checkout of 9493593, whose
placement came out the same as closure-1's) split the same four leaves as
run xs (leaf_147, leaf_32 and leaf_17 of the register tree, leaf_17 of the
gradient pair clock), and gave these clock pin slews:

================================  ============  ============  ======
Worst register clock pin slew     closure-1     release-1     Limit
================================  ============  ============  ======
Tree stage, SS, estimated         67 ps         32.3 ps
Routed, SS, extracted             84 ps         42.0 ps
Sign-off, TT, extracted           78.6 ps       38.4 ps       60 ps
Pins over the limit at TT         22 of 7,104   0 of 7,104
================================  ============  ============  ======

The routed figure at SS is route_clock_slew.rpt's (u_capture.now_x[6] on
leaf 12). The tree itself stayed within its targets on extracted
parasitics at SS (flow/check_clocks.tcl): latest sink 298.4 ps, mean
281.5 ps, skew 39.0 ps over 6,762 balanced sinks, offsets -92.3 to
-107.4 ps (closure-1: 308.6, 283.7, 45.6 ps and -92.3 to -104.0 ps).
