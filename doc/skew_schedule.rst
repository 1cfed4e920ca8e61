..
   ----------------------------------------------------------------------------
   skew_schedule.rst : measured skew schedule, generated
   ----------------------------------------------------------------------------

=====================================
Skew schedule
=====================================

This file and skew_schedule.csv are written by flow/report_schedule.tcl
(``make schedule``). The figures below are those of run **route-1**,
measured on ``build/dorsten_acq/final.odb`` with the parasitics of
``build/dorsten_acq/final.spef`` read for both corners and the
functional constraints with propagated clocks.

These are route-1 figures. Route-1 was built with the write-clock schedule of
that run (each coefficient macro's write clock 55 ps late), and the file will
be regenerated from the routed closure run.

1 Offset sinks
==============

Each offset sink of the schedule (constraints/skew_schedule.csv) is listed below with
its scheduled offset, its achieved late arrival against the balanced mean at
SS and its insertion delay. The balanced mean is that of 6867 register,
latch and macro clock pins on smp_clk without an offset:
310.2 ps late at SS and 195.2 ps late at FF.

============================================  =========  =========  =========  =========
Sink                                          Offset     Achieved   At FF      Insertion
                                              (ps)       (ps)       (ps)       (ps)
============================================  =========  =========  =========  =========
u_coef0.u_mem.u_ram/wclk                      55         53.3       26.3       363.5
u_coef1.u_mem.u_ram/wclk                      55         48.3       21.0       358.5
u_coef2.u_mem.u_ram/wclk                      55         46.4       19.6       356.6
u_coef3.u_mem.u_ram/wclk                      55         52.0       22.7       362.2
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
u_coef0.u_mem.u_ram/wclk                      none       231.4      52.7       none       16.7       26.3
u_coef1.u_mem.u_ram/wclk                      none       -45.0      47.7       none       16.6       21.0
u_coef2.u_mem.u_ram/wclk                      none       -41.8      46.3       none       9.0        19.6
u_coef3.u_mem.u_ram/wclk                      none       -24.7      51.4       none       15.7       22.7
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
smp_clk     6871     310.2      363.5      195.2      156.9
tb_clk      18       305.3      306.6      175.3      151.7
ring_clk    333      154.0      158.9      94.4       77.4
==========  =======  =========  =========  =========  ===========

Means and the latest figure are late arrivals, the earliest an early one.

4 Method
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
