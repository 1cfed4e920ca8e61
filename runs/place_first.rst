..
   ----------------------------------------------------------------------------
   place_first.rst : first placements at five and three taps
   ----------------------------------------------------------------------------

=====================================
First placements
=====================================

1 Runs
======

The flow was run through timing-driven global placement, design repair,
detailed placement and setup repair (``make place``, flow/place.tcl, eight
threads), first on the synthesis at ``TAPS = 5`` and then at ``TAPS = 3``.
Both runs read the flow constraints (constraints/flow.sdc) with ideal clocks,
5% derates and the 25 ps setup uncertainty, with every register already a
scan flop. The per-clock summaries (build/dorsten_acq/place_summary.rpt) are
listed below.

=========  ============  ============  ===============  ======================
TAPS       SS setup WNS  SS setup TNS  FF hold WNS      Cell area, utilization
=========  ============  ============  ===============  ======================
5          -91.0 ps      -86,489 ps    -9.5 ps          15,325 um2, 61.8%
3          -32.0 ps      -4,025 ps     -9.0 ps          11,914 um2, 60.0%
=========  ============  ============  ===============  ======================

tb_clk, ring_clk and scan_clk have positive setup slack of more than 500 ps.
The ``TAPS = 3`` run meets the bound of about -40 ps (5% of the
period). Its repair log shows the path from 1,101 violating endpoints at
-180.4 ps after global placement to -32.4 ps.

2 Worst paths
=============

The worst setup paths of the ``TAPS = 3`` run (place_setup_ss.rpt) are
listed below. All are single pipeline stages of the datapath or LMS, not
the coefficient loop, which repair brought inside the period with ideal
clocks.

==========================================  ====================================  ==========
Startpoint                                  Endpoint                              Slack (ps)
==========================================  ====================================  ==========
u_lms.u_gradient.part[2][115]               u_lms.u_gradient.product[2][77]       -32.1
u_resampler.product_high[154]               u_resampler.sum_high[68]              -31.8
u_lms.error_sum[0]                          u_lms.error_sum[21]                   -26.3
u_resampler.sample_taps[61]                 u_resampler.product_low[107]          -25.8
u_lms.u_gradient.product[2][53]             u_lms.grad[234]                       -25.4
u_trigger.denominator[1]                    u_trigger.remainder[13]               -24.3
u_fir3.sum_low[0]                           corrected[40]                         -24.1
==========================================  ====================================  ==========

The error-sum accumulator (u_lms.error_sum) and the gradient accumulators
(u_lms.grad) are loops through one register, so useful skew cannot help them
and they must close in logic (the plan review's finding DR-12). The divider
step into u_trigger.remainder is the finding DR-13. Both are within 27 ps of
the period before the clock tree and will be taken up with the next RTL
changes if they remain after the tree and routing.

The worst hold paths at FF run into the snapshot memories' write data
(u_lms.fill_word into u_snapshot.u_ram, -9.0 ps). Hold is repaired after the
clock tree is built, so these are expected here.

3 Later placement and first clock tree
=====================================

A placement of the RTL as of commit db81cbc (before the ring-node output
register) gave -43.1 ps of setup slack at SS (TNS -986 ps) and -8.6 ps of
hold at FF, slightly beyond the -40 ps bound. Its worst paths are again the
LMS gradient products (u_lms.u_gradient.part into product, -43.1 ps, and
product into u_lms.grad, -38.5 ps). A first clock-tree pass of that database,
made in a scratch folder and not committed, gave 202 to 535 ps of smp_clk
insertion and 333 ps of skew, against the limits of 350 ps and 80 ps, with
the ten clock gates on a tree of their own. After repair its setup slack was
-97 ps (u_coef1 macro read data into the filter taps) and hold +2.9 ps with
2,803 hold buffers. The tree needs the macro clock pins hung on the register
tree and the gated branches balanced before it is judged.

The top leaves the tb_clk side's copy of the ring reset (smp_sees_tb_rst)
unconnected, so synthesis removes that reset chain and five of six chain
heads remain. It carries no function today and is to be removed or used.

4 Not yet run
=============

Clock tree synthesis, hold repair, global and detailed routing were not run
on these databases, and no sign-off timing with extracted parasitics exists
yet. The placed instance count at ``TAPS = 3`` and the loop report
(``make loops``) are recorded once the next placement is made from the
committed flow.
