..
   ----------------------------------------------------------------------------
   skew_schedule.rst : measured skew schedule, generated
   ----------------------------------------------------------------------------

=====================================
Skew schedule
=====================================

This file and skew_schedule.csv are written by flow/report_schedule.tcl
(``make schedule``). The figures below are those of run **run21e**,
measured on ``build/dorsten_acq/final.odb`` with the parasitics of
``build/dorsten_acq/final.spef`` read for each corner on its own and the
functional constraints with propagated clocks.

run21e is the first full run of release 2.1, not a release run
(runs/run21e.rst).

1 Offset sinks
==============

Each offset sink of the schedule (constraints/skew_schedule.csv) is listed below with
its scheduled offset, its achieved late arrival against the balanced mean at
SS and its insertion delay. The balanced mean is that of 6471 register,
latch and macro clock pins on smp_clk without an offset:
270.1 ps late at SS and 187.1 ps late at FF.

============================================  =========  =========  =========  =========
Sink                                          Offset     Achieved   At FF      Insertion
                                              (ps)       (ps)       (ps)       (ps)
============================================  =========  =========  =========  =========
u_coef1.u_mem.u_ram/rclk                      -70        -69.2      -48.7      200.8
u_coef2.u_mem.u_ram/rclk                      -72        -70.3      -49.7      199.8
u_coef3.u_mem.u_ram/rclk                      -87        -105.9     -78.7      164.2
============================================  =========  =========  =========  =========

2 Slack bought and hold cost
============================

The worst setup slack at SS and hold slack at FF of the paths that each sink
launches and captures are given below as routed, with the slack that its
offset buys and the hold slack that it costs. "none" marks a pin that
launches or captures no timed path.

============================================  =========  =========  =========  =========  =========  =========
Sink                                          Setup      Setup      Bought     Hold       Hold       Hold
                                              launch     capture               launch     capture    cost
============================================  =========  =========  =========  =========  =========  =========
u_coef1.u_mem.u_ram/rclk                      3.7        19.3       69.2       114.5      72.0       -48.7
u_coef2.u_mem.u_ram/rclk                      2.4        42.0       70.3       116.3      66.1       -49.7
u_coef3.u_mem.u_ram/rclk                      4.4        28.8       105.9      84.3       84.2       -78.7
============================================  =========  =========  =========  =========  =========  =========

All figures are in ps. The CSV file also splits the slack bought and the hold
cost into the launched and the captured paths.

3 Clock ports
=============

The insertion delay of each functional clock from its port to its sinks
(register, latch and macro clock pins, offset sinks included) is given below.
Port budgets count from the mean arrival, not from the port.

==========  =======  =========  =========  =========  ===========
Clock       Sinks    Mean SS    Latest SS  Mean FF    Earliest FF
                     (ps)       (ps)       (ps)       (ps)
==========  =======  =========  =========  =========  ===========
smp_clk     6474     270.0      303.6      187.1      93.9
tb_clk      19       276.3      276.7      164.7      143.3
ring_clk    353      140.1      143.8      95.8       78.6
==========  =======  =========  =========  =========  ===========

Means and the latest figure are late arrivals, the earliest an early one.

4 Macro clock pins without an offset
====================================

Every macro clock pin on smp_clk that carries no offset (among them the
write clocks of the coefficient memories, which must arrive between the
balanced mean and 30 ps after it at SS and at FF) is listed with its late
arrival against the balanced mean at SS and at FF, its insertion delay, its
worst slew over the corners, and the worst setup slack at SS and hold slack
at FF of the data that it captures. A negative arrival is one before the
mean.

============================================  =========  =========  =========  =========  =========  =========
Pin                                           Against    At FF      Insertion  Slew       Setup      Hold
                                              mean (ps)  (ps)       (ps)       (ps)       SS (ps)    FF (ps)
============================================  =========  =========  =========  =========  =========  =========
u_coef0.u_mem.u_ram/rclk                      17.9       14.8       288.0      28.9       178.9      35.2
u_coef0.u_mem.u_ram/wclk                      24.7       2.9        294.8      44.8       102.8      2.7
u_coef1.u_mem.u_ram/wclk                      25.1       1.5        295.2      44.0       16.5       3.6
u_coef2.u_mem.u_ram/wclk                      21.3       -0.2       291.4      44.8       14.8       3.4
u_coef3.u_mem.u_ram/wclk                      22.9       5.8        292.9      32.6       6.1        7.0
u_resampler.u_table.u_ram/rclk                -8.7       -8.4       261.4      24.0       348.0      7.0
u_resampler.u_table.u_ram/wclk                -18.2      -20.4      251.9      62.3       267.6      18.5
============================================  =========  =========  =========  =========  =========  =========

5 Method
========

Arrivals are those of the rising smp_clk edge, with the derates of the
constraints. The achieved offset is the late arrival at the sink less the
balanced mean, and the insertion delay is the late arrival at SS.

The slack bought is measured by timing the same paths twice with the sink's
clock latency fixed by set_clock_latency: once at the sink's own early and
late arrival, and once at the balanced mean arrival of the same corner and
side. It is the worst setup slack at SS over the launched and captured paths
in the first timing, less that in the second. The hold cost is the worst hold
slack at FF in the second timing less that in the first, each timing with
the FF arrivals. A fixed latency gets no clock reconvergence credit, so both
timings lose the same credit and the difference holds the offset alone. The
slacks of section 2 are those of the routed block, with that credit.
Macro figures rest on typical-only SRAM models and are estimates.
