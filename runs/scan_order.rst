..
   ----------------------------------------------------------------------------
   scan_order.rst : scan chains ordered on the placed design
   ----------------------------------------------------------------------------

=====================================
Scan chain order after placement
=====================================

1 Cause
=======

Release-1's global route ended 44.7 ps short of setup on the path from
taps[124] into u_fir3's product registers. The scan stage orders every chain
on its own rough placement, and the place stage then places again. On
release-1's placement taps[124] stands about 92 um east of every functional
load of its output net, and its scan successor taps[126] stands 1.4 um from
it. The timing-driven global placement keeps the buffers of its own repair,
and it put the first buffer of that net (place19100) beside the register and
the scan load, so the whole wire to the functional loads hangs behind it.

2 Fix
=====

flow/place.tcl now sources flow/scan_order.tcl right after global placement.
The script traces each chain from scan_in to scan_out and splits it into its
clock-tree runs. Every run keeps its members and its place in the chain, the
lockup latches stay between the runs, and each chain keeps its scan_in and
scan_out ports. A register whose output goes only to the next register's D
stays directly ahead of it, which keeps every synchronizer stage with its
next stage.

Inside each run the registers are put in order by a nearest-neighbour path,
built backwards from the run's end (the scan_out pin, or the first register
of the next run), and then improved by moving single registers next to
better neighbours. The cost of a step is the distance from the next register
to the nearest functional load of the current register's output net. The
register itself counts as one of its loads when it lies within 20 um of the
nearest one. The chain never ends on a synchronizer's first stage.

Each lockup latch is clocked like the register that it follows and is placed
beside it, and each chain's last register drives scan_out through a buffer
of its own beside it (scan_out_buffer_0 to _7). The long wires of the chain
then lie on nets that only shift uses. A first version also took the
buffers that timing-driven placement had inserted out of every register
output net whose scan load changed, so that repair_design would buffer the
net again for its new loads. On the revision 2.0 placements that removed
2,846 buffers, crashed repair_design when run in the placer's own session,
and in a session of its own left the timing repair at -226 ps on 1,380
endpoints for over 40 minutes (runs/rev2_trials.rst). The buffers now stay,
and the place stage runs global placement, the order and the repair in three
sessions. The script traces the chains again and stops if any chain lost
or gained a register. It writes the chains and the figures below to
scan_order.rpt.

3 Result on release-1's placement
=================================

The figures of this section were made by the first version of the
script, which also took the placement buffers out of the nets whose scan
load changed (section 2). The figures were measured on a copy of release-1's placed database
(5_place.odb), with the script run alone on it, which also legalizes the
result (with DESIGN and PLATFORM_DIR set as make exports them, and
NUM_THREADS=1):

.. code-block:: text

   BUILD_DIR=<copy> ORDER_IN=<copy>/5_place.odb ORDER_OUT=<copy>/5_place_ordered.odb \
       ORDER_SHOW='taps?\[124?\]*' openroad -no_init -threads 1 -exit flow/scan_order.tcl

Its report (scan_order.rpt) gives, as stitched and after legalization:

.. code-block:: text

   before joining  7095  total  29588.2 um  longest  156.9 um  over 20 um 176  (u_capture.x_pipe\[112\]$_DFF_P_ to u_capture.x_pipe\[111\]$_DFF_P_)
   before to loads       total  38921.5 um  longest  148.4 um  (corrected\[8\]$_DFF_P_ to u_fir0.offset_used\[9\]$_SDFF_PN0_)
   before net half perimeter added by scan inputs  11735.5 um
   before taps\[124\]$_DFFE_PP_ is followed by taps\[126\]$_DFFE_PP_ at 1.4 um, 92.0 um from its loads
   legal  net half perimeter added by scan inputs   7404.5 um
   legal  taps\[124\]$_DFFE_PP_ is followed by u_capture.next_x\[32\]$_DFF_P_ at 98.3 um, 2.6 um from its loads
   6326 scan inputs reconnected, 54 buffers left without load and 2785 on changed nets removed, 30.9 s

A scan input joins a functional net when a register drives it (an SI, a
lockup latch D or a scan_out buffer), and 7,095 inputs do. The table counts
these inputs in three ways: the growth of the half perimeter of the
register, its functional loads and the scan input, the distance from the
scan input to the nearest functional load, and the distance from the
register to the scan input.

===========================================  ==================  ==================
Figure, joining scan inputs                  Scan stage order    Placed order
===========================================  ==================  ==================
Net half perimeter added                     11,735.5 um         7,404.5 um
Distance to the nearest load, total          38,921.5 um         26,830.6 um
Distance to the nearest load, longest        148.4 um            87.8 um
Register to scan input, total                29,588.2 um         30,940.0 um
Register to scan input, longest              156.9 um            156.9 um
Register to scan input, over 20 um           176                 362
taps[124] successor                          taps[126]           u_capture.next_x[32]
taps[124] successor from the register        1.4 um              98.3 um
taps[124] successor from the nearest load    92.0 um             2.6 um
===========================================  ==================  ==================

The twelve connections from a scan_in buffer or a latch Q have nets of their
own, which only shift uses. They grew from 556.0 to 872.5 um in total, and
the longest from 113.2 to 187.1 um. The longest remaining distance to a
load (87.8 um) is the latch after the ring_clk run. It stands beside
ring_out_frame, whose only load is an inverter at the ring_out_frame port.

The first part of flow/place.tcl (port buffers, global placement with the
stage's settings, the chain order and a detailed placement) was also run on
a copy of release-1's 4_scan.odb at 4 threads, outside make. Global
placement took 760 s and the order 39 s. It reconnected 6,176 scan inputs,
took out 2,679 placement buffers, and brought the added half perimeter from
11,675.4 to 7,366.6 um. taps[124] was again followed by
u_capture.next_x[32], 2.7 um from its loads.

4 Checks
========

Both own scan checks passed on the ordered copy of release-1's placement.
The scan shift run found every chain's measured length equal to the report,
with 0 wrong and 0 unknown bits in each of the eight chains:

.. code-block:: text

   make check-targets BUILD=<copy> CHECK_DB=<copy>/5_place_ordered.odb
   PASS  chain_structure        lengths 887 887 887 887 886 887 887 887
   PASS  chain_coverage         7095 of 7095 scan registers on the 8 chains
   PASS  chain_balance          longest 887 registers, mean 886.9, limit 1.02 x mean
   PASS  chain_crossings        tree boundaries per chain 0 0 0 0 2 2 0 0, at most 2
   check_targets: all targets met

   SCAN_DB=<copy>/5_place_ordered.odb SCAN_REPORT=<copy>/scan_order.rpt bash tests/scan/run.sh
   SCAN: chain 4  report   886  measured   886  not inverted   1016 bits checked  0 wrong  0 X  ok
   SCAN: chain 5  report   887  measured   887  inverted       1015 bits checked  0 wrong  0 X  ok
   SCAN PASS

On the database of the global placement run above, check_targets also met
every target and the scan shift run gave SCAN PASS, with 0 wrong and 0
unknown bits in every chain.

5 Not checked
=============

No clock tree, routing or timing repair was run on the new order, so its
effect on slack is not known. repair_design must put back the buffers that
the order took out (2,679 after global placement), which will add to the
place stage's run time as well as the 39 s of the order itself.

Global placement still sees the chains of the scan stage, and the order
moves no register. A register that stands far from its loads stays there,
as taps[124] does, 92 um from them. Only its scan load moves to the far end
of the net, where repair_design now sees it with the functional loads.

The register-to-scan-input distance grew by 5% in total, and twice as many
connections run over 20 um, because a scan connection now follows its
register's functional net to the loads. The 20 um within which a register
counts as one of its own loads was chosen from trial orders with 5, 10 and
20 um on the same database, which added 9,308, 8,485 and 7,412 um of half
perimeter before the placement buffers and the scan_out buffers were dealt
with.
