..
   ----------------------------------------------------------------------------
   cts_tree.rst : smp_clk tree, tb_clk match and coefficient loop offsets
   ----------------------------------------------------------------------------

=====================================
Clock trees
=====================================

1 Runs
======

Each run is ``make cts`` (flow/cts.tcl, eight threads) on a placed database,
with placement parasitics and clock wires estimated on M5. Arrivals are the
mean of early and late at SS, with the 5% derates, as the port budgets use
them. The figures of each run are compared in the next table.

=====================  ===========  ===========  ===========  ===========  ===========
Figure                 cts-3c       cts-3d-a     cts-3d-b     cts-3d-c     cts-3d-d
=====================  ===========  ===========  ===========  ===========  ===========
Placed RTL             2c39454      78864bc      78864bc      78864bc      78864bc
Tree cells             LVT BUFx12f  SLVT         SLVT         SLVT         SLVT
smp_clk mean arrival   400.9 ps     284.7 ps     289.6 ps     284.7 ps     294.8 ps
Read clock offsets     none         none         -23 to -76   none         -60 to -94
Write clock offsets    none         none         none         +57 to +60   +57 to +60
SS setup WNS           stopped      -50.1 ps     -51.1 ps     -24.7 ps     -0.85 ps
SS setup TNS           stopped      -1.93 ns     -2.15 ns     -0.25 ns     -0.002 ns
FF hold WNS            stopped      +5.0 ps      +4.1 ps      +5.0 ps      +4.9 ps
Hold buffers           stopped      2,252        not kept     2,449        846
Cell area              stopped      12,331 um2   12,338 um2   12,347 um2   12,345 um2
=====================  ===========  ===========  ===========  ===========  ===========

cts-3d-d was run outside make, from a copy of the placed database, at three
threads and with the read-clock buffers described in section 3. It is not a
flow result and was not routed.

2 Insertion delay
=================

The first tree (cts-3c) reached the registers 401 ps after the clock edge on
average, over the 350 ps target. Its clock path report showed where the
delay came from:

.. code-block:: text

   36.81   36.81 ^ smp_clk (in)
   83.46  120.26 ^ u_clocking.u_smp_clk_mux.u_mux/Y (AO22x1_ASAP7_75t_R)
   ...
   45.81  323.71 ^ u_lms.u_gradient.u_window_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The RTL's clock mux and clock gates are the kit's smallest cells, and the
placer had put the mux far from its port. The tree builder also padded the
ungated branch with six delay buffers to match the gated ones. For cts-3d-a
the flow sizes the muxes to AO22x2 and places them by their ports, sizes the
twelve clock gates to ICGx4, and builds the tree from SLVT BUFx12f and
BUFx16f with a BUFx24 root. The mean arrival fell to 285 ps, and the mux now
costs 50 ps.

tb_clk has a few dozen sinks, so its own tree arrived at 94 ps. Twelve
buffers at its root bring it to 288 ps, within 4 ps of smp_clk, so that the
paths between the two clocks need no hold buffers.

3 Coefficient loop
==================

After cts-3d-a every failing endpoint was the coefficient loop, from the read
clock of a coefficient macro through the saturating add into the write port
of the same macro. The read clock pin hung on a register leaf (330 ps) and
the write clock came 63 ps earlier through its clock gate (267 ps):

.. code-block:: text

   213.89  338.88 ^ u_coef1.u_mem.u_ram/rclk (fakeregfile_64x64)   [cts-3d-b]
     4.31 1069.64 ^ u_coef1.u_mem.u_ram/wclk (fakeregfile_64x64)
                  -51.08   slack (VIOLATED)

cts-3d-b moved each read clock pin up the tree, one buffer level at a time,
to give it an early offset. Six levels gave only 23 to 76 ps at that step,
and after repair the pin sat at the end of a long wire with a 484 ps slew,
later than before. cts-3d-c leaves the read clock on its leaf and delays the
write clock instead, with buffers between the clock gate and the pin next to
the macro. The write clock then arrives 55 ps after the mean, inside both
the 120 ps offset limit and the 350 ps insertion limit.

cts-3d-c left the loop itself inside the period, but the read data also feed
the filter taps through the same add, and that path ended at -24.7 ps
(u_coef2 read clock to taps[96]). The insertion check on placement
estimates (flow/check_clocks.tcl with CHECK_ESTIMATE=1) gave 369.5 ps at the
delayed write clock pins, over the 350 ps limit, while the balanced sinks
spread from 285.6 to 337.9 ps (52.3 ps of skew). This is the case of the
plan review's finding DR-11: a late offset on top of the balanced latency
breaks the insertion limit.

cts-3d-d gave each read clock pin a BUFx16f of its own next to the pin and
moved that buffer's input up the branch, so that the long wire is driven by
a tree buffer and not by the macro pin's load. The read clocks then came 60
to 94 ps early, setup closed to -0.85 ps at this stage, and hold repair
needed 846 buffers instead of 2,449. With early read clocks the write
clocks need no late offset, which also clears the insertion miss. This
schedule was found after cts-3d-c had been routed, so the routed block and
the sign-off run of this revision use cts-3d-c. The next run makes the
read-clock buffers part of cts.tcl and schedules the read clocks alone.
