..
   ----------------------------------------------------------------------------
   closure_hold.rst : hold in both modes, electrical repair and clock slew
   ----------------------------------------------------------------------------

=====================================
Hold, electrical and clock slew
=====================================

1 Causes on route-1
===================

Route-1's sign-off run missed hold by -67.7 ps in shift mode (scan_in[0]
into scan inputs), by -13.9 ps at the shift-mode outputs (ring_out_data,
scan_out), and by -1.7 ps at SS and -9.2 ps at FF in functional mode. The
flow constraints sourced the functional SDC, whose port exceptions on
scan_in and scan_out hid the shift paths from repair, and shift-mode budgets
of the other ports never reached the flow. The FF miss came from the macro
clock stage, which moved snapshot clock pins after the last hold repair.
25 pins were over the 0.32 ns slew limit at SS, since the routed ECO
repaired hold only.

2 Fixes
=======

- constraints/flow.sdc adds every shift-mode budget on scan_clk with
  -add_delay, and constraints/func.sdc keeps its port exceptions on the
  scan ports and its mode case analysis out of the flow constraints.
- The routed ECO repairs slew, capacitance, setup and hold on extracted
  parasitics, with margins of 15 ps of slew, 10% of capacitance, 5 ps of
  setup and 5 ps of hold. A second round (``make eco2``) repairs the hold
  that the first round's routing leaves.
- The macro clock stage runs after both rounds and moved no pin on
  closure-1 ("macro clocks: 0 pins moved").
- The functional paths through lockup latches are bounded at one smp_clk
  period with no hold check (scan_en is 0 in functional mode).

3 Closure-1
===========

The ECO rounds gave these flow figures (both modes, both corners):

.. code-block:: text

   eco: before, setup -2.0 ps, hold -16.3 ps
   eco: after, setup 4.5 ps, hold -4.7 ps
   eco: setup met at 4.5 ps, hold repair only
   eco: after, setup 4.5 ps, hold 2.8 ps

The first round also stopped once with DRT-0206 on nets whose driver had
been resized in place, whose old wires missed the new pins. Resized cells
now count as changed. The second round's setup repair crashed in the global
router's net callback, so a round whose setup is met repairs hold alone.

The whole sign-off run of closure-1 gave the slack below (ps, extracted,
5% OCV). Every slack item and every electrical item passed.

=====================  ==========  ==========  ==========  ==========
Check                  route-1 SS  route-1 FF  closure-1   closure-1
                                               SS          FF
=====================  ==========  ==========  ==========  ==========
Functional setup       -52.4       met         +4.5        +230.7
Functional hold        -1.7        -9.2        +18.4       +4.3
Shift setup            met         met         +4,685      +4,788
Shift hold             -67.7       -67.7       +12.8       +0.3
Slew over 0.32 ns      25 pins     4 pins      0           0
=====================  ==========  ==========  ==========  ==========

The worst hold slack of the block is +0.3 ps in shift mode at FF, so the
5 ps margin of the ECO did not survive extraction there.

Hold buffers (``make holdbuffers``, doc/hold_buffers.rst): 2,577 buffers
of 187.9 um2, 1.90% of the standard-cell area, against route-1's 3,038
(2.25%). Scan paths took 1,199 of them, against 1,590 on route-1.

4 Clock slew
============

The sign-off run still finds the clock pin slew at TT over its limit:

.. code-block:: text

   fail slew/func/TT: 78.593 ps (at most 60), lms_rdata[19]$_SDFF_PP0_/CLK; 22 of 7104 pins over

Route-1 had 71.5 ps on 2 pins with the tree builder's default clusters.
Closure-1 limited leaf clusters to 30 sinks within 35 um, which shortened
the tree but did not bound the leaf wires: leaf 117 drives 25 sinks and
48.6 fF, with 84 ps of slew at SS at its farthest pin. The miss stays on
signoff/pending. A fix would split the long leaves (for example a
capacitance or wire-length limit per leaf) and has not been run.

Release-1 closed this item: each macro clock pin now has a leaf buffer of
its own and long leaves are split (runs/clock_tree_closure.rst, section
"Clock pin slew"), and its sign-off run measured 38.4 ps at TT with no pin
over the limit. The row was removed from signoff/pending.
