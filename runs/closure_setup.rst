..
   ----------------------------------------------------------------------------
   closure_setup.rst : setup closure of the coefficient loop and the sums
   ----------------------------------------------------------------------------

=====================================
Setup closure
=====================================

1 Causes on route-1
===================

Route-1 missed setup at SS by -52.4 ps on 118 endpoints in the sign-off run.
``make loops`` on its final database reported:

.. code-block:: text

   Path group                    Endpoints   Slack (ps)
   LMS gradient accumulators           408        -21.3
   coefficient write data              256        -45.0

The coefficient read data went through a 13-bit subtraction and two 13-bit
magnitude compares into both the write data of the same macro and the
filter taps, and route-1's read clocks sat 37 to 42 ps after the mean. The
worst LMS path ran 751 ps from clock to D through 13 cells, six of them a
ripple carry over a 17-bit half, with the carry register on another clock
gate 26 ps early after pessimism removal.

2 Fixes
=======

The fixes below were made, each in its own commit.

=================================  =============================================
Change                             Where
=================================  =============================================
Saturation from the top two bits   rtl/coef_store.sv (5adcfb7), proved equal to
of the difference, taps loaded     the old function by a Yosys equivalence
with a register-only select        check
LMS sums in blocks of at most 12   rtl/lms_gradient.sv (f7c823c), gradients
bits on one clock gate             one slot later, sample latency 15
Early read clocks for sets 1-3     constraints/skew_schedule.csv, flow/cts.tcl
Setup, slew and capacitance        flow/eco.tcl, first round
repair in the routed ECO
=================================  =============================================

The bench, coverage and mutant runs passed after the RTL changes (18 of 18
runs before the test additions merged, then 5 of 5 checks in
``signoff run --only lock,design,bench,coverage,mutants`` on the merged
tree).

3 Closure-1
===========

The run's stages gave the worst smp_clk setup slack at SS below. Placement
is with ideal clocks, the tree and global route with estimated parasitics,
and routing and the ECO with extracted parasitics.

================================  ===========  ===========  ==============
Stage                             WNS (ps)     TNS (ns)     Worst endpoint
================================  ===========  ===========  ==============
Placement                         -5.1         -0.017       coefficient loop, set 3
Clock tree, after repair          -1.75        -0.002       u_fir2.sum_low
Global route, before repair       -46.9        -10.4        u_fir3.product_low
Global route, after repair        -23.7        -0.067       taps into u_fir1
Detailed route                    -1.95        about 0      taps into u_fir3
ECO round 1                       +4.5         0
================================  ===========  ===========  ==============

The global route estimates still cost about 45 ps against the tree stage,
as on route-1, and routing gave most of it back. The routing stage's report
first showed -672.7 ps through the tb_clk-to-smp_clk lockup latch, which
was an artifact of the latch's borrowed time under the one-period bound.
The functional constraints now disable the latch's D to Q arc (commit
after closure-1's routing), and the same path then shows +703.8 ps.

``make loops`` on closure-1 after the first ECO round:

.. code-block:: text

   Path group                    Endpoints   Slack (ps)
   LMS gradient accumulators           432         22.1
   LMS error sums                       92         33.1
   offset accumulators                 105         22.6
   hysteresis state                      1         78.9
   divider remainder                    48         23.0
   divider quotient                      7         97.9
   coefficient write data              256         30.2
   east outputs (acq_*)                 49        298.5
   49 acq_* register clocks against the mean arrival (263.0 ps at SS): -8.1 to 8.5 ps

================================  ===========  ===========
Path group (SS, extracted)        route-1      closure-1
================================  ===========  ===========
LMS gradient accumulators         -21.3 ps     +22.1 ps
coefficient write data            -45.0 ps     +30.2 ps
LMS error sums                    +27.3 ps     +33.1 ps
================================  ===========  ===========

The setup repair of the first ECO round ran on extracted parasitics read
over placement estimates. On global-route estimates it stopped with
RSZ-0074, and on the first round's own database it crashed in the global
router's net callback, so the second round repairs hold alone when setup is
met.
