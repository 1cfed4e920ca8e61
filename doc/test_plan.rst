..
   ----------------------------------------------------------------------------
   test_plan.rst : top-level testbench runs and their cover
   ----------------------------------------------------------------------------

=====================================
Dorsten-ACQ test plan
=====================================

1 Testbench
===========

The testbench ``dorsten_acq_tb`` instantiates the block once as ``dut`` and
checks it at its ports only. It is written from the block specification and
the interface document, and it computes every expected value with the
bit-exact functions of the reference model package
(``model/dorsten_model_pkg.sv``).

1.1 Clocks and stimulus
-----------------------

smp_clk runs at the period given by ``+period_ns`` (0.8 ns by default), and
tb_clk is smp_clk divided by four with rising edges together. ring_clk runs
at 20.002 ns from a 7.313 ns start, so its edges sweep the smp_clk cycle.
scan_clk is idle, and test_mode, scan_en and scan_in are 0. Inputs are driven
on falling edges and outputs are sampled on falling edges.

The sample stream is a tone with noise, per-phase gain and offset mismatch
and optional overrange, or explicit words from a queue. Configuration writes
that change the datapath are made inside phy_valid gaps, except where a test
covers a change under traffic.

1.2 Ring host
-------------

The host sends 4-byte packets with hop 0 and checks every returned header,
command byte and data byte. Memory requests write REQ_WDATA, then REQ_CMD,
poll REQ_STATUS until ready, and read REQ_RDATA. Every status read is checked
for a legal state, and a request that needs more than 300 polls fails.

1.3 Checks
----------

The checks are listed below.

==================  ==========================================================
Output              Check
==================  ==========================================================
acq_valid           every smp_clk cycle, against u[m-1] u[m] u[m+1]
acq_sample          every valid cycle at latency 15, against filter and
                    resampler; 0 while acq_valid is 0
trig_*              every tb_clk period, the record of period P at
                    T_P + 5 periods; stable between tb_clk edges
ring_out_*          every returned packet; data 0 while the frame is 0
registers           every read, against the written or reset value
memories, status    every readback, against the reference memories, the
                    LMS offsets, pass count and status flags
==================  ==========================================================

The LMS pass schedule is modelled exactly: a fill restarts on every
ineligible cycle, new taps and offsets apply from cycle m_f + 300, and the
next fill starts there. Where the specification leaves a time open (held
register transfer, a ring request meeting a fill, a write meeting an update),
the affected outputs are not compared until the outcome is known, and the
outcome is then settled by readback.

The latency is measured in every run with a marker word after reset and
printed as ``FIGURE latency_cycles``. The workload run prints
``FIGURE samples_per_cycle`` over its sustained window, with the window
bounds as ``workload_start_ns`` and ``workload_end_ns``.

1.4 Data patterns
-----------------

Memory data is written with 14 patterns of the word width: all zeros, all
ones, and for each bit b of a bit's index the pattern whose bit i is bit b of
i, with its complement. Every data bit is then seen at 0 and at 1, and no two
bits carry the same sequence, so a stuck, inverted or swapped bit fails the
readback. The coefficient patterns are written while an LMS pass is in its
gradient, so each request waits a random number of cycles with its data held.

2 Runs
======

The runs are listed below with the review findings that they cover. DR-n
refers to the plan review and R2-n to the second review.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 52 14 16

   * - Run
     - Covers
     - Findings
     - Status
   * - ``test=workload``
     - Tone and noise with mismatch, loaded taps, trigger, resampler and
       LMS on for 16,000 cycles; throughput; activity for power.
     - DR-13
     - pass
   * - ``test=triggers``
     - Fractions 252 to 255 and 0 to 3 at each sample position and both
       slopes; every slot and position; two crossings in a cycle and in a
       period; accepted crossings one cycle apart across a period edge; one
       per period; hysteresis 0 and 600; trigger disabled.
     - DR-3, R2-6
     - pass
   * - ``test=gaps``
     - phy_valid gaps of 1 to 3 cycles at every slot; a trigger armed before
       a gap; overrange and gaps during fills; snapshot readback after a
       pass aborted by lms_enable.
     - DR-8, R2-5
     - pass
   * - ``test=lms``
     - Matched converter (no tap moves beyond 1 LSB); per-phase offsets
       converge to phase 0's; offset skip above OFFSET_LIMIT; full-scale
       1.03 GHz tone with clipped stored errors; passes at step 6 that move
       the taps of phases 1 and 3 in set 3 while set 19 keeps its words;
       centre taps driven into 2047 and -2048, so that the coefficient
       write-back saturates both ways; every word of both sets unchanged
       after 3,000 cycles with the LMS off; constant levels per phase whose
       steps of taps 0 and 2 lie within 512 of a rounding boundary.
     - DR-1, DR-2, DR-4, R2-2
     - pass
   * - ``test=ring``
     - Every register, read-only and unmapped access; hop above 0, done set,
       short and long frames; every request target; filter reload and
       active-set write against ring reads; set-select writes during fill,
       gradient and update; a refused second request; a request under
       constant overrange; table reads and writes against trigger reads;
       14 data patterns on each memory; coefficient writes held by a pass;
       reloads of a set with phase 0 off identity; parity_error set by a
       bad entry, sticky and cleared.
     - DR-5, DR-9, R2-3
     - pass
   * - ``test=resets``
     - Each reset alone at minimum length in mid-traffic after odd and even
       numbers of requests and held writes; an access right after each
       reset; a request outstanding at ring_rst_n; all three together;
       smp_clk stopped during smp_rst_n; ring resets after even and odd
       numbers of held writes; ring_rst_n released with smp_clk stopped
       one to three edges later; held writes after the resets.
     - DR-6, R2-4
     - pass
   * - ``test=ring_reset``
     - ring_rst_n released and asserted at each byte of a passing 8-byte
       frame whose payload reads as a write if taken as a header.
     - DR-7
     - pass
   * - ``seed=2`` to ``seed=5``
     - Triggers, gaps, resets and LMS with other random draws.
     - as above
     - pass
   * - ``test=ring_stopped``
     - ring_rst_n released in the cycle in which smp_clk stops, with
       smp_clk restarted after the ring side has sent the held registers.
     - DR-6
     - pass

3 Results
=========

The figures of the last bench check are listed below.

========================  ========  =========
Figure                    Value     Limit
========================  ========  =========
latency_cycles            15        16 max
samples_per_cycle         4.000     4 min
simulation, all runs      5.0 s     40 s
========================  ========  =========

4 Open items
============

The ring run failed on the first RTL because the target node ORed its header
error flag into ring_out_data through a path from ring_in_data. The node now
forwards each byte two ring_clk cycles later, and the run passes. Coefficient
requests carry ``12 TAPS`` data bits, with higher bits ignored on writes and
read as 0 (interface 4.3).

The ring_stopped run failed on the first RTL: a ring_rst_n released while
smp_clk was stopped made the ring side send the held registers while the
smp_clk side still saw the ring reset, so the copies kept the old values. The
smp_clk side now reloads its copies once after it sees the ring reset end,
and the run is in the run list and passes.

Two mutants of the last draw cannot be seen at the ports, so no check
answers them. An inverted clock at the phase table's write gate moves the
write half a cycle earlier, which at the ports looks like a request crossing
one smp_clk cycle shorter, and the interface gives no request latency. An
inverted capture enable for the LMS update words of one phase loads the same
values, because the LMS holds the set and the tap steps for many cycles
before the update pulse.

Gate-level simulation, coverage and mutants are run by the sign-off command,
and their state is recorded in the run records. Resets are asserted at
arbitrary times with a drifting ring_clk, not stepped through each cycle of
a transfer between clocks, and pass_busy is checked only with the LMS off.
