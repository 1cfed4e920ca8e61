..
   ----------------------------------------------------------------------------
   place_pipelined.rst : placement before and after the datapath stages
   ----------------------------------------------------------------------------

=====================================
Placement with the added stages
=====================================

1 Runs
======

Both runs are ``make place`` (flow/place.tcl, eight threads) from a clean
build, with ideal clocks, the flow constraints, 5% derates and the 25 ps
setup uncertainty. place-3c synthesizes the RTL of commit 2c39454, place-3d
the RTL of commit 78864bc, which adds the stages described below. The
per-clock summaries (place_summary.rpt) are compared in the next table.

==============================  ==============  ==============
Figure                          place-3c         place-3d
==============================  ==============  ==============
Synthesized cells               63,716          66,220
Synthesized area                7,943 um2       8,393 um2
SS setup WNS, smp_clk           -122.9 ps       -0.3 ps
SS setup TNS, smp_clk           -64,591 ps      -0.3 ps
FF hold WNS (before repair)     -8.6 ps         -9.8 ps
Cell area after repair          11,962 um2      11,951 um2
Utilization                     61.0%           58.4%
==============================  ==============  ==============

2 Cause
=======

place-3c synthesizes the same RTL as place-3b (-43.1 ps), yet ends at
-122.9 ps. Synthesis maps the flat design in one pass, and the mapping of
the long adders moves by tens of picoseconds from one run to the next, so
single-stage datapaths with 40 ps of margin or less are not robust. The ten
worst endpoints of place-3c were all in the LMS gradient products and in the
resampler:

.. code-block:: text

   u_lms.u_gradient.part[0][134]   -> product   -122.91
   u_resampler.sample_taps[46]     -> product   -119.48
   u_resampler.current_taps[2]     -> product   -116.60
   u_resampler.neighbour[23]       -> product   -112.75

3 Fix
=====

Each path named in place_first.rst got a stage or a faster form of its add:

- LMS gradient: the three digit products are summed over two stages, and
  the gradient and error accumulators add in two halves with a registered
  carry. The sums are read two cycles later (slot 263), still well before
  the update at slot 291, so the update schedule and results are unchanged.
- Trigger divider: the two quotient bits of each step come from three trial
  differences formed side by side.
- FIR: the final add is split with a carry select ahead of saturation.
- Resampler: digit products, a carry-save sum and a carry-select final add
  over one more stage. The sample latency becomes 15 cycles (limit 16).

The bench, coverage and mutant checks passed after each change (bench
18/18, mutants 26/30 and 17/20).

4 Result
========

place-3d leaves one endpoint at -0.3 ps, the read data of the coefficient
macro u_coef2 into its write port, which is the coefficient loop and is
taken up by the clock tree (the read clock may come early). The next worst
endpoints are within 1 ps of zero, so the datapath has no margin left for
the clock tree's skew and must get it from repair after the tree.
