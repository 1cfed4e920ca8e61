..
   ----------------------------------------------------------------------------
   rev2_trials.rst : first placements of the revision 2.0 RTL
   ----------------------------------------------------------------------------

=====================================
Revision 2.0 trial placements
=====================================

1 Runs
======

Two trial runs took the first revision 2.0 RTL through the flow before the
release run, each with ``make`` on a copy of the working tree in a folder of
its own (not a commit). Trial-1 ran ``make synth floorplan pdn scan place
cts grt NUM_THREADS=8`` on the first complete RTL, whose coefficient loop
formed one carry-select sum and saturated it after the select, with the
release 1.0 place stage and skew schedule. Trial-2 ran ``make synth
floorplan pdn scan place NUM_THREADS=4`` on the RTL with both sums saturated
before the select and on the place stage with the scan order. Their figures
are listed below (worst slack at SS for setup, FF for hold, smp_clk).

========  =============  ==========  ==========  ========  =====================
Run       Stage          WNS (ps)    TNS (ns)    Hold      Notes
========  =============  ==========  ==========  ========  =====================
trial-1   synthesis                                        62,064 cells,
                                                           7,807.9 um2
trial-1   placement      -106.0      -23.69      -8.4      11,603.9 um2 (56.7%)
trial-1   clock tree     -39.1       -1.20       +4.7
trial-1   global route   -50.0       -1.88       +1.4      0 overflow,
                                                           11,989.7 um2 (58.6%)
trial-2   synthesis                                        62,799 cells,
                                                           7,909.9 um2
trial-2   placement      stopped                           see section 3
========  =============  ==========  ==========  ========  =====================

Release 1.0 synthesized to 67,303 cells. Revision 2.0 has 14 sums in place
of 16 and 10 multipliers in place of 12, and its gradient unit is about a
third smaller (lms_gradient alone: 16,003 cells against 22,368).

2 Coefficient loop
==================

Every worst path of trial-1, from placement to global route, is the
coefficient loop of set 3, from the macro's read data into its write data.
At placement, with ideal clocks, the path ran through the 9-bit fraction
adder (six MAJ stages to 476 ps), then through four more MAJ stages of the
integer sum, the overflow and the saturation, to 831 ps against 725 ps
required. Synthesis had merged the two integer sums of the carry select into
one adder with the fraction carry as its carry-in, so the integer sum
started only when the fraction carry was known.

.. code-block:: text

   239.80  239.80 ^ u_coef3.u_mem.u_ram/rdata_out[38] (fakeregfile_64x64)
    ...            MAJx2 x 6 (fraction carry)
    21.01  496.98 v place13998/Y (BUFx3_ASAP7_75t_SL)
    ...            OA211, AO221, AND3, MAJx2 x 4 (integer sum behind the carry)
    25.02  828.24 ^ _102824_/Y (AND2x4_ASAP7_75t_SL)
                  -105.97   slack (VIOLATED)

The fix in coef_store saturates both integer sums in full and lets the
carry pick one, with the sums marked to keep, so that the carry meets one
mux. The read clock of set 3 was scheduled 65 ps early, like release 1.0,
and missed by 39 ps after the tree, so it is now 80 ps early like sets 1
and 2 (constraints/skew_schedule.csv).

3 Place stage
=============

Trial-2's place stage first crashed in repair_design (signal 11 in
rsz::RepairDesign::repairDriver) right after the scan order, which had
taken 2,846 placement buffers out of the nets whose scan load changed by
odb edits in the session whose resizer had inserted them. The stage now
runs in three sessions: global placement, the scan order alone, and repair.
With that, the scan order on trial-2's placement gave the figures below
(scan_order.log).

==========================================  ============  ============
Figure                                      Scan stage    Placed order
==========================================  ============  ============
net half perimeter added by scan inputs     10,592.9 um   7,093.0 um
distance to nearest functional load, total  39,590.9 um   29,042.7 um
distance to nearest functional load, worst  133.2 um      107.2 um
register to scan input, total               27,962.9 um   29,567.2 um
==========================================  ============  ============

The repair session then spent more than 40 minutes in repair_timing at its
first reported iteration (WNS -231.6 ps, 1,361 violating endpoints, all
worst on coefficient write data) and was stopped. With ideal clocks the
loops cannot be closed by placement repair, since the early read clocks
close them. The place stage now gives the scheduled read clocks their
offsets as ideal latencies for its own repair (flow/place.tcl), and the
later stages read the constraints again on the built tree.

4 First release attempts
========================

``make signoff`` was started twice on clean checkouts before the release
run. On 27213bb it was stopped in the floorplan stage to add the ideal read
clock latencies to the place stage (ffe1fd7). On ffe1fd7 the repair session
started at -226.0 ps on 1,380 endpoints, worst on u_resampler.part[3][36],
no longer on the coefficient loop, after the scan order had taken the
placement buffers out of every net whose scan load changed. That run was stopped, and the scan order now keeps
the placer's buffers (426b8fc).
