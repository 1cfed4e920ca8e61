..
   ----------------------------------------------------------------------------
   skew_schedule.rst : measured skew schedule, generated
   ----------------------------------------------------------------------------

=====================================
Skew schedule
=====================================

This file and skew_schedule.csv are written by flow/report_schedule.tcl
(``make schedule``). The figures below are those of run **rel23**,
measured on ``build/dorsten_acq/final.odb`` with the parasitics of
``build/dorsten_acq/final.spef`` read for both corners and the
functional constraints with propagated clocks.

1 Offset sinks
==============

Each offset sink of the schedule (constraints/skew_schedule.csv) is listed below with
its scheduled offset, its achieved late arrival against the balanced mean at
SS and its insertion delay. The balanced mean is that of 6471 register,
latch and macro clock pins on smp_clk without an offset:
283.8 ps late at SS and 189.9 ps late at FF.

============================================  =========  =========  =========  =========
Sink                                          Offset     Achieved   At FF      Insertion
                                              (ps)       (ps)       (ps)       (ps)
============================================  =========  =========  =========  =========
u_coef1.u_mem.u_ram/rclk                      -80        -95.4      -60.2      188.4
u_coef2.u_mem.u_ram/rclk                      -80        -96.3      -61.0      187.5
u_coef3.u_mem.u_ram/rclk                      -80        -98.6      -63.0      185.2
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
u_coef1.u_mem.u_ram/rclk                      7.5        30.8       95.4       102.9      90.8       -60.2
u_coef2.u_mem.u_ram/rclk                      8.3        28.4       96.3       111.0      83.3       -61.0
u_coef3.u_mem.u_ram/rclk                      9.2        43.4       98.6       114.2      76.0       -63.0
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
smp_clk     6474     283.8      320.0      189.9      109.5
tb_clk      19       292.7      293.1      170.2      148.0
ring_clk    353      143.6      145.9      94.8       78.6
==========  =======  =========  =========  =========  ===========

Means and the latest figure are late arrivals, the earliest an early one.

4 Macro clock pins without an offset
====================================

Every macro clock pin on smp_clk that carries no offset (among them the
write clocks of the coefficient memories, which should arrive at or after
the balanced mean) is listed with its late arrival against the balanced
mean at SS and at FF. A negative figure is an arrival before the mean.

============================================  =========  =========  =========
Pin                                           Against    At FF      Insertion
                                              mean (ps)  (ps)       (ps)
============================================  =========  =========  =========
u_coef0.u_mem.u_ram/rclk                      21.6       18.4       305.5
u_coef0.u_mem.u_ram/wclk                      -13.7      -13.8      270.2
u_coef1.u_mem.u_ram/wclk                      4.5        -1.7       288.3
u_coef2.u_mem.u_ram/wclk                      -4.7       -8.0       279.1
u_coef3.u_mem.u_ram/wclk                      -11.2      -12.6      272.6
u_resampler.u_table.u_ram/rclk                9.9        6.6        293.7
u_resampler.u_table.u_ram/wclk                -12.8      -13.2      271.0
============================================  =========  =========  =========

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
