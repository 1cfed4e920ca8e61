..
   ----------------------------------------------------------------------------
   scan_balance.rst : scan chains stitched over the whole block
   ----------------------------------------------------------------------------

=====================================
Balanced scan chains
=====================================

1 Cause
=======

Route-1 gave each clock tree its own chains, so ring_clk and tb_clk took one
chain each (331 and 17 registers) and the six smp_clk chains held 1,140 to
1,143 registers. Shift time follows the longest chain, which was 29% above
the mean of the eight. Route-1's report (scan_chains.rpt):

.. code-block:: text

   chain 3  ring_clk    331 registers  first status_rdata\[12\]$_SDFFE_PN0P_  last ring_out_data\[6\]$_SDFF_PN0_
   chain 4  tb_clk       17 registers  first trig_slot\[0\]$_SDFF_PN0_  last trig_fraction\[5\]$_SDFF_PN0_
   chain 5  smp_clk    1143 registers  first u_lms.fill_word\[36\]$_DFF_P_  last u_lms.fill_word\[68\]$_DFF_P_

2 Fix
=====

flow/scan.tcl now cuts the whole block into eight vertical slices of equal
register count, each chain running north and back south so that both ends
lie near the scan pins. The ring_clk registers form one run inside one chain
and the tb_clk registers one run inside another, each entered and left
through a lockup latch (DLLx1, open while the launching clock is low). A
synchronizer's stages stay directly ahead of the register that they feed, so
no chain ends on a first stage. flow/check_targets.tcl holds the longest
chain to 1.02 times the mean and every chain to two tree boundaries, and
``make check-targets-fault`` shows both failing on damaged copies.

The functional-mode checks that the latches create at the scan inputs are
bounded at one smp_clk period with no hold check in constraints/func.sdc,
since scan_en is 0 there. A first version cut them completely, which the
early sign-off run reported as unbounded crossings.

3 Result
========

The closure run closure-1 (see the runs table)
stitched the chains below. ``make check-targets`` on its placed database and
``make scan-shift`` passed (SCAN PASS, every chain's measured length equal
to the report, 0 wrong and 0 unknown bits).

=====================  ===================  ===================
Figure                 route-1              closure run
=====================  ===================  ===================
Chain lengths          1143 x 5, 1140,      887 x 7, 886
                       331, 17
Longest over mean      +29.0%               +0.01%
Lockup latches         0                    4
Tree boundaries        0 in every chain     2 in chains 4 and 5
=====================  ===================  ===================

The hold buffers that the scan paths take are counted by ``make
holdbuffers`` (doc/hold_buffers.rst) on the final database.
