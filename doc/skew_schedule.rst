..
   ----------------------------------------------------------------------------
   skew_schedule.rst : measured skew schedule, generated
   ----------------------------------------------------------------------------

=====================================
Skew schedule
=====================================

This file and skew_schedule.csv are written by flow/report_schedule.tcl
(``make schedule``). The figures below are those of run **run21g**,
measured on ``build/dorsten_acq/final.odb`` with the parasitics of
``build/dorsten_acq/final.spef`` read for each corner on its own and the
functional constraints with propagated clocks.

run21g is run21f's build run again from the ECO stage on, with the mended LMS
pass start; it is not a release run (runs/run21f.rst).

1 Offset sinks
==============

Each offset sink of the schedule (constraints/skew_schedule.csv) is listed below with
its scheduled offset, its achieved late arrival against the balanced mean at
SS and its insertion delay. The balanced mean is that of 6475 register,
latch and macro clock pins on smp_clk without an offset:
284.1 ps late at SS and 196.8 ps late at FF.

============================================  =========  =========  =========  =========
Sink                                          Offset     Achieved   At FF      Insertion
                                              (ps)       (ps)       (ps)       (ps)
============================================  =========  =========  =========  =========
u_coef1.u_mem.u_ram/rclk                      -70        -66.6      -47.9      217.4
u_coef2.u_mem.u_ram/rclk                      -72        -88.3      -64.5      195.7
u_coef3.u_mem.u_ram/rclk                      -87        -90.3      -66.3      193.7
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
u_coef1.u_mem.u_ram/rclk                      3.5        30.0       66.6       125.9      86.7       -47.9
u_coef2.u_mem.u_ram/rclk                      2.5        38.4       88.3       108.4      95.3       -64.5
u_coef3.u_mem.u_ram/rclk                      3.0        41.7       90.3       105.6      85.8       -66.3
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
smp_clk     6478     284.0      309.2      196.8      113.2
tb_clk      19       294.1      295.0      175.2      153.1
ring_clk    353      141.8      144.4      96.4       80.0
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
u_coef0.u_mem.u_ram/rclk                      25.1       21.1       309.2      30.0       162.8      39.8
u_coef0.u_mem.u_ram/wclk                      -2.8       -14.1      281.3      44.8       107.7      2.2
u_coef1.u_mem.u_ram/wclk                      6.7        -11.5      290.7      44.0       18.9       20.3
u_coef2.u_mem.u_ram/wclk                      17.6       -2.0       301.7      44.8       8.0        2.9
u_coef3.u_mem.u_ram/wclk                      7.6        -9.3       291.7      44.6       4.4        2.3
u_resampler.u_table.u_ram/rclk                12.3       9.5        296.4      25.7       371.1      5.3
u_resampler.u_table.u_ram/wclk                -21.9      -23.1      262.2      62.6       287.0      18.8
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
