..
   ----------------------------------------------------------------------------
   integration.rst : placing Dorsten-ACQ beside the receive PHY
   ----------------------------------------------------------------------------

=====================================
Dorsten-ACQ integration notes
=====================================

Dorsten-ACQ is one flat hard block, and the ASIC carries four instances of
it, one per channel. Each instance abuts its receive PHY on the west edge,
sends its corrected samples to the acquisition memory writer on the east
edge, its trigger record to the timebase on the north edge, and joins the
register ring and the scan chains on the south edge. The ports, the ring and
the ordering rules are specified in the interface document, and the
function in the block specification.

The figures below are those of release 2.0, run rel23: a clean checkout
of commit 1fa63f4 built by ``make signoff`` (runs/release_2.0.rst). Figures
of release 1.0 (run release-1, runs/release_1.0.rst) that are left in these
notes are comparisons, named as such. Rel23 is signed off; section 9 lists
the limitations that remain. The hand-off views of rel23 (section 8) are the
reference where they differ from these notes. Section 1 alone gives the
outline and pins of release 2.1, which is not cut yet: its floorplan
(runs/floorplan_2.1.rst) is final, but no run of it has reached sign-off,
so its views and timing figures do not exist yet.

1 Outline and pins
==================

1.1 Outline
-----------

The outline and pins of this section are those of release 2.1, from the
floorplan and grid databases of its flow (commit 262aaa3). Release 2.0
(rel23) had a larger outline, given below for comparison. The other
sections still give rel23's figures.

The outline is a rectangle of 225.342 x 92.610 um (20,868.9 um2), long from
west to east, with the core inset by 2.16 um on every side (221.022 x
88.290 um, 19,514.0 um2). The abstract (LEF) has the same size as the
outline. Rows are 0.27 um high. Standard cells and macros fill 53.1% of the
core at the floorplan (7,909.9 um2 of synthesized cells and 2,442.9 um2 of
macros, as flow/floorplan.tcl reports them). The block routes signals on M2
to M7 and uses M1 for cell pins and rails only. The abstract is written with
the occupied layers bloated, so the top routes over the block on M8 and M9
only.

The outline against release 2.0 is listed below, in um.

================  =====================  =====================
Figure            Release 2.1            Release 2.0 (rel23)
================  =====================  =====================
Die and abstract  225.342 x 92.610       230.418 x 94.770
Core              221.022 x 88.290       226.098 x 90.450
Core origin       2.160, 2.160           2.160, 2.160
================  =====================  =====================

The nine macros are inside the outline and are not seen by the top. Their
positions, from the floorplan script, are the coefficient memories along the
north edge in the west half, the phase table at the north edge east of the
middle, and the snapshot memories along the south edge in the middle (block
specification, section 9.2).

1.2 Pins
--------

Each interface has its own edge, and its pins are placed by the pin placer
within a span of that edge set by the floorplan script. Pins on the west and
east edges are on M4, pins on the north and south edges on M5. The spans
of release 2.1 are listed below, as pin centres from the lower-left corner
of the die, read from its floorplan database. The placer may move pins
within their span from one run to the next, so the LEF of the hand-off
views is the reference for the abutment.

==============================  ======  =====  ======  ========================
Pins                            Edge    Layer  Count   Span (um)
==============================  ======  =====  ======  ========================
phy_sample, phy_overrange,      west    M4     45      y 44.172 to 48.396
phy_valid
acq_sample, acq_valid           east    M4     49      y 43.980 to 48.588
smp_clk, tb_clk, smp_rst_n,     north   M5     4       x 112.332 to 112.620
tb_rst_n
trig_*                          north   M5     14      x 117.132 to 118.380
scan_in                         south   M5     8       x 19.884 to 20.556
scan_clk, test_mode, scan_out,  south   M5     11      x 63.084 to 64.044
scan_en
ring_*, ring_clk, ring_rst_n    south   M5     20      x 93.132 to 94.956
==============================  ======  =====  ======  ========================

The west and east pins sit at the same height, so the sample stream can pass
straight from the PHY through the block to the memory writer. The floorplan
script allows the west and east pins anywhere on their edge, the clock pins
from 44% to 50% of the core width on the north edge and the trigger record
from 52% to 62%, the scan pins from 8% to 28% and the ring from 30% to 42% on
the south edge.

Every pin keeps the edge, the layer and the order along the edge that it
had in release 2.0. The spans are fractions of the core width, so the pins
move with the shorter edges, as listed below (in um, negative towards the
west or the south).

==============================  ======  ==============  ===============
Pins                            Edge    Along the edge  Across the edge
==============================  ======  ==============  ===============
phy_*                           west    -1.056          0
acq_*                           east    -1.056          -5.076
smp_clk, tb_clk, resets         north   -2.496          -2.160
trig_*                          north   -2.688          -2.160
scan_in                         south   -0.384          0
scan_clk, test_mode, scan_out,  south   -1.344          0
scan_en
ring_*, ring_clk, ring_rst_n    south   -2.112          0
==============================  ======  ==============  ===============

The block's M7 supply pins (section 6.1) keep their positions, 21 straps of
each net, because the grid keeps its offsets from the core's corner.

2 Clocks
========

2.1 Clock ports
---------------

The block has four clock ports. smp_clk and tb_clk must reach their ports
with rising edges aligned, because every path between them is timed as
synchronous in both directions. ring_clk is asynchronous to both, and
scan_clk is used in scan shift only. Each functional clock passes a clock
mux at its port that selects scan_clk while test_mode is 1.

The insertion delay of each functional clock, from its port to its sinks,
was measured on rel23 by the skew schedule report and is listed below.
The smp_clk figures include the read clock pins of coefficient sets 1 to 3,
which are scheduled about 100 ps ahead of the mean, so the earliest FF
arrival is that of a read clock. The tb_clk tree is padded at its root so
that its mean arrival comes near that of smp_clk at SS (8.9 ps later in
rel23).

==========  ======  ===========  ===========  ===========  ===========
Clock       Sinks   Mean SS      Latest SS    Mean FF      Earliest FF
                    (ps)         (ps)         (ps)         (ps)
==========  ======  ===========  ===========  ===========  ===========
smp_clk     6,474   283.8        320.0        189.9        109.5
tb_clk      19      292.7        293.1        170.2        148.0
ring_clk    353     143.6        145.9        94.8         78.6
==========  ======  ===========  ===========  ===========  ===========

Means and the latest figure are late arrivals and the earliest an early
one, each with 5% derates. The smp_clk mean is that of the balanced sinks.
The specification limits the smp_clk insertion delay to 350 ps at SS and the
skew among balanced sinks to 80 ps. The project's clock check on its own
extraction of rel23 gives 320.0 ps at the latest sink and 68.5 ps of skew
over 6,471 balanced sinks (release-1: 298.4 and 39.0 ps). The sign-off run
of rel23 gives an smp_clk port skew of 31.8 ps at SS (limit 40 ps).

2.2 Mean arrival convention
---------------------------

The port budgets of section 3 count from the mean arrival of the port's
clock at the block's registers, not from the clock port. In the block's
constraints each budget names the register clock pin nearest that mean as its
reference pin (at_mean_arrival). For the top this means that the block's
insertion delay does not reduce its budgets. A PHY that launches phy_* must
be clocked so that its data arrives within 360 ps after the mean smp_clk
arrival inside the block, which is the block's port arrival plus the mean of
section 2.1. The top should therefore treat the block's smp_clk pin as a
branch of its tree with that insertion delay, and balance the PHY's and the
memory writer's clocks against the mean rather than against the port.

The Liberty views of section 8 are written by write_timing_model from the
routed block with its propagated clocks. Their port arcs include the
insertion delay, so top-level timing with them needs no extra latency.

3 Port budgets
==============

The budgets below are those of the functional constraints, each counted from
the mean arrival of its clock (section 2.2). Every input is assumed to be
driven by BUFx4_ASAP7_75t_R and every output to carry 10 fF. The top must
keep its own part of each path within the rest of the period.

==========================  ========  =============  =============  ===============
Interface                   Clock     Input (ps)     Output (ps)    Edge
                                      max / min      max / min
==========================  ========  =============  =============  ===============
phy_* (sample stream in)    smp_clk   360 / 40       --             west
acq_* (corrected samples)   smp_clk   --             320 / 0        east
trig_* (trigger record)     tb_clk    --             1600 / 0       north
ring_* (register ring)      ring_clk  8000 / 0       8000 / 0       south
scan_in, scan_en, scan_out  scan_clk  4000 / 0       4000 / 0       south
==========================  ========  =============  =============  ===============

In functional mode scan_in and scan_out have no hold check and a bound of one
scan_clk period, since no register captures scan_in while scan_en is 0. In
shift mode every port except the clocks and resets is a scan_clk port with
the budgets of the scan row. The resets are bounded at 800 ps in functional
mode and 10 ns in shift mode, from the port to the first stage of their
reset chain, and have no hold check.

4 Resets
========

Each clock domain has its own active-low reset. Assertion may be
asynchronous. The block synchronizes release in every domain and applies the
reset to the logic on clock edges (block specification, section 8.3). The
minimum lengths below must be met with the named clocks running. What a
reset of one domain alone does is given in the interface document.

============  ==================================================
Reset         Minimum length
============  ==================================================
smp_rst_n     4 smp_clk cycles and 4 ring_clk cycles (80 ns)
tb_rst_n      4 tb_clk cycles and 4 smp_clk cycles
ring_rst_n    4 ring_clk cycles and 4 smp_clk cycles (80 ns)
============  ==================================================

After power-up the outputs of a domain are undefined until its reset has
been held for three edges of its clock. A ring node that leaves reset ignores
the ring until it has seen ring_in_frame low for one cycle. The coefficient memories
and the phase table keep their contents through every reset, so a reset of
smp_rst_n alone does not require the sets to be loaded again.

5 Scan
======

5.1 Protocol
------------

Scan shift is entered by setting test_mode to 1, which selects scan_clk at
every clock mux, and holding it for the whole test. scan_en at 1 shifts every
chain by one bit on each rising scan_clk edge and also opens every clock gate
through its test enable. The functional clocks may be held low during the
test. scan_clk runs at up to 100 MHz. Only the shift mode is timed by the
block's constraints, so capture cycles with scan_en at 0 under test_mode 1 are
not covered by its sign-off. In functional use test_mode and scan_en must be
tied or driven to 0.

5.2 Chains
----------

The block has eight chains, from scan_in[k] to scan_out[k]. Every register
except the first stage of each reset chain is a scan flop. The scan stage
stitches the chains over the whole block in eight slices of equal register
count, each running north and back south, so both of its ends lie near the
scan pins. After global placement each clock-tree run is ordered again by
placed location, keeping its members, its place in the chain and the
chain's ports (runs/scan_order.rst). The ring_clk registers form one run
inside chain 4 and the tb_clk registers one run inside chain 3. The chains
of rel23, from its scan report, are listed below.

=======  ===========================  =========
Chain    Clock trees, in shift order  Registers
=======  ===========================  =========
0        smp_clk                      853
1        smp_clk                      853
2        smp_clk                      853
3        smp_clk, tb_clk, smp_clk     853
4        smp_clk, ring_clk, smp_clk   852
5        smp_clk                      853
6        smp_clk                      853
7        smp_clk                      853
=======  ===========================  =========

A chain passes from one clock tree to another only through a lockup latch
(DLLx1, transparent while its clock is low), clocked from the tree that
launches into it. The four latches of rel23 are listed below.

=========================  =====  =========  =========
Latch                      Chain  From tree  To tree
=========================  =====  =========  =========
scan_lockup_smp_to_ring    4      smp_clk    ring_clk
scan_lockup_ring_to_smp    4      ring_clk   smp_clk
scan_lockup_smp_to_tb      3      smp_clk    tb_clk
scan_lockup_tb_to_smp      3      tb_clk     smp_clk
=========================  =====  =========  =========

The scan-input arcs of the kit's scan flops are not conditioned on scan_en,
so each latch makes a timed path between two clock trees in functional mode
as well, although no register captures its scan input there. The functional
constraints bound the paths through the latches at one smp_clk period
(800 ps) with no hold check, and disable the latch's D to Q arc, because
under that bound the timer would count the time that the latch borrows into
the path. In shift mode every tree carries scan_clk, and a latch opens half
a scan_clk period after the edge that captures its output, so these paths
need no hold check in that mode either.

6 Power
=======

6.1 Pins and grid
-----------------

The block has one supply, VDD and VSS, at 0.7 V nominal. Its power pins are
the M7 straps of its grid, 21 VDD and 21 VSS straps, each 0.544 um wide,
running the full height of the core at a pitch of 10.8 um for each net. The
top connects to them with its M8 grid. Inside the block, M1 and M2 carry the
follow-pin rails, M5 vertical straps at a pitch of 5.4 um and M6 horizontal
straps at 5.4 um tie them to M7, and M5 straps at 2.16 um over each macro
reach the macro's M4 supply pins.

6.2 Power and IR drop
---------------------

The sign-off run of rel23 measured the power and the static IR drop
below, with the activity of the testbench's sustained workload. The macro
power of the IR analysis is the specification's (3.0 mW for each coefficient
memory, 1.2 mW for each snapshot memory and 0.3 mW for the phase table).

==================================  ========================================
Figure                              rel23
==================================  ========================================
Power at the workload               76.2 mW, of which 48.6 mW in the macros
Four instances                      305 mW
Static IR drop inside the block     1.14% of the supply on VDD (8.0 mV),
                                    1.11% on VSS (7.8 mV)
==================================  ========================================

The specification's limit of 3% applies to each rail from the chip's supply
pins to the cells, so the chip's own grid drop adds to the block's. With
the block at 1.14%, the chip's grid must keep its drop at the block's M7 pins
to 1.86% (about 13.0 mV) or less on each rail. The macro figures rest on
typical-only models (section 7), so the power and the drop are estimates.

7 Macro views
=============

The nine SRAM macros have typical-only views, so the block's timing carries
a 10% derate on them at SS and FF, and every figure through a macro (the
coefficient loop, the snapshot and phase-table paths, the macro power) is an
estimate. The simulation models of the three macro types are the project's
own, because the kit's models of the register files have the wrong ports.

8 Hand-off views
================

The views below are built from the final database by make. Each Liberty
view is written in its own OpenROAD session with one corner loaded, because
with both corners loaded the fast view would take the slow corner's
clock-to-output. The views' constraints leave out set_driving_cell, so the
top's own cells drive the ports.

===================================  =====================================  ============
View                                 File (in build/dorsten_acq)             Target
===================================  =====================================  ============
Layout                               final.gds                              make gds
Abstract                             views/dorsten_acq.lef                  make views
Liberty, functional, SS and FF       views/dorsten_acq_func_{ss,ff}.lib     make views
Liberty, shift, SS and FF            views/dorsten_acq_shift_{ss,ff}.lib    make views
Netlist                              views/dorsten_acq.v                    make views
Netlist with supplies                views/dorsten_acq_pg.v                 make views
Parasitics, SS and FF                views/dorsten_acq_{ss,ff}.spef         make views
Constraints, functional and shift    views/dorsten_acq_{func,shift}.sdc     make views
Skew schedule                        doc/skew_schedule.{rst,csv}            make schedule
Hold buffers                         doc/hold_buffers.{rst,csv}             make holdbuffers
===================================  =====================================  ============

The kit's extraction rules hold one RC corner, so the SS and FF parasitics
come from the same extraction. The netlist without supplies leaves out taps
and fillers, and the one with supplies keeps every cell, as the GDS does.

9 Known misses and limitations
==============================

The block is signed off: the sign-off run of release 2.0 (rel23) ended in
SIGNOFF PASS, and so did its run with the release bars
(runs/release_2.0.rst). The worst slacks of rel23's sign-off run, on its
own extraction, are listed below.

=======================  ===========  ===========
Check                    SS (ps)      FF (ps)
=======================  ===========  ===========
Functional setup         +5.5         +210.9
Functional hold          +19.1        +3.0
Shift setup              +4,709.5     +4,817.6
Shift hold               +10.3        +3.0
=======================  ===========  ===========

The clock pin slew at TT is 36.6 ps at the worst of 6,832 register and
latch clock pins (limit 60 ps). The memory write clocks, driven by their
clock gates, reach up to 76.2 ps of rising slew (u_coef2's write clock; the
largest of the SS and FF figures) on rel23's final database with its SPEF,
in a measurement outside make; the read clocks and the snapshot memories'
clocks stay at 31.4 ps or less. The sign-off slew item does not count
macro clock pins, and the macro clock slew was not measured at TT.

The hold buffers of rel23 take 2.25% of the standard-cell area (2,940
buffers, 214.3 um2), against the specification's limit of 8% (hold-buffer
report). Of these, 1,547 serve scan paths. Release-1 had 2,415 hold
buffers (1.79%).

The write clocks of coefficient sets 0, 2 and 3 arrive 13.7, 4.7 and
11.2 ps before the balanced mean at SS in rel23 (skew schedule report,
section 4), against the plan's rule that write clock pins stay at or after
the mean (design review, R2-1); the coefficient loop meets setup with them
there (+7.5 ps on its write data).

The background LMS estimator has known limits of its per-phase statistics
and of the three-tap filter (block specification, section 4.6). It must be
frozen (lms_enable = 0) while a tone at a multiple of fs/8 (fs/4 included)
or a DC input is present. Its gain loops wander on noise, three taps
correct a skew through a first-order delay only, a single tone trains the
outer taps for its own frequency, and the timing step is held for tones
within about 50 to 70 MHz of DC and of fs/2. (Release 1.0's gradient rule
also had to be frozen for inputs above 1.1 GHz and for broadband noise.)
The fixed latency from phy_* to acq_* is 15 smp_clk
cycles, as the testbench measures it.

10 Changes in revision 2.0
==========================

Revision 2.0 replaces the estimator's statistics and update (block
specification, sections 4.2 to 4.6). The ports, their budgets, the clocks,
the resets, the ring protocol, the nine macros, the latency of 15 cycles,
the outline, the pins and the power grid are those of release 1.0, so the
block drops into the same place at the top. The changes that a host or the
top level sees are listed below.

==========================  ===================================================
Item                        Change
==========================  ===================================================
LMS_STEP (ring 0x05)        bits 6:4 are the snapshots per update (K = 2^k),
                            reset 0x0047 (step 7, K = 16); step values 0 and 1
                            act as 2
Coefficient set word        bits 62:36 hold three signed 9-bit tap fractions;
                            a ring write sets them, a read returns them, bit
                            63 reads 0
Pass timing                 K fills per update; new taps apply 302 cycles
                            after the last stored cycle of the K-th fill
                            (release 1.0: one fill, 300 cycles)
Offsets o_1 to o_3          held with 6 fraction bits, the filter and the
                            status words take them rounded
Freeze rule                 the estimator is frozen for tones at multiples of
                            fs/8 and for DC (section 4.6); release 1.0 also
                            had to be frozen for noise and tones above
                            1.1 GHz
Scan chains                 same members and runs as the scan stage sets
                            them, ordered again by placed location
==========================  ===================================================

A host that loads a set with only the integer taps (zeros above bit 35)
starts every tap in the middle of its code, which is the intended start.
The figures of sections 1 to 9 are those of release 2.0 (rel23). What the
top level sees move against release 1.0: a mean smp_clk arrival of
283.8 ps at SS (release-1: 281.5 ps) and a latest one of 320.0 ps
(298.4 ps), a tb_clk mean of 292.7 ps (284.4 ps), a ring_clk mean of
143.6 ps (162.5 ps), and 76.2 mW on the workload at TT (75.4 mW).
