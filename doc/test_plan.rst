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

The sample stream is a tone, or a sum of up to 12 tones at random
frequencies, with noise, per-phase gain, offset and sampling skew and optional
overrange, or explicit words from a queue. A skew moves the sampling instant
of one phase by a fraction of a sample, so the front end of the block
specification's model section is reproduced for gain, offset and timing
mismatch. Configuration writes that change the datapath are made inside
phy_valid gaps, except where a test covers a change under traffic.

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

The LMS pass schedule is modelled exactly. A pass latches SET_SELECT and
LMS_STEP when it starts and fills K snapshots, each a fresh run of 256
consecutive eligible cycles that restarts on every ineligible cycle. The
statistics of each snapshot are added with the model's ``lms_accumulate``,
and after the K-th fill the model's ``lms_update`` forms the new set words,
fractions included, and the offsets with their fractions. The next fill, and
after the K-th fill the new taps and offsets, start at cycle m_f +
UPDATE_DELAY. A pass that starts from idle, or a chained start with another
set, stores from the first eligible cycle captured after its start edge. The
time of such a start depends on a ring crossing, so the model takes up the
fill again only at an ineligible cycle after it, and snapshot words that it
stored after the edge of a write that ends a pass are no longer compared. The
lms run checks these starts by readback. A set-select change or a fall of
lms_enable or coef_enable discards the whole pass and sets pass_aborted, and a
coefficient or snapshot request cancels it, at once during a fill and at the
end of the gradient otherwise, except after the last snapshot, whose update is
made first. Where the specification leaves a time open (held register
transfer, a ring request meeting a fill, a write meeting an update), the
affected outputs are not compared until the outcome is known, and the outcome
is then settled by readback.

The coefficient memories are modelled as 64-bit words. A ring write keeps bits
62:0, and every readback is compared over all 64 bits, so integer taps,
fractions and bit 63 (read as 0) are checked together. Every update of the
model is also held to the specification's own rule that the outer taps move
as an antisymmetric pair, so their sum, fractions included, is unchanged
unless one of them saturates. The filter output is compared in every valid
cycle, so the integer taps and offsets that each update applies are checked
from the cycle in which they take effect.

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
readback. The coefficient patterns cover all 64 bits of the set word, so bit
63 is written as 1 and must read back as 0. They are written while an LMS pass
is in its gradient, so each request waits a random number of cycles with its
data held.

2 Runs
======

The runs are listed below with the review findings that they cover. DR-n
refers to the plan review, R2-n to the second review and R3-n to the review
of the estimator revision.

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
       per period; hysteresis 0 and 600; trigger disabled; taps after
       smp_rst_n (section 3).
     - DR-3, SR-6
     - pass
   * - ``test=gaps``
     - phy_valid gaps of 1 to 3 cycles at every slot; a trigger armed before
       a gap; overrange and gaps during fills; snapshot readback after a
       pass aborted by lms_enable.
     - DR-8, SR-5
     - pass
   * - ``test=lms``
     - Matched converter at the reset value of LMS_STEP (16 snapshots), taps
       started mid-code: no tap moves by half a code. Per-phase offsets
       converge to phase 0's; offset skip above OFFSET_LIMIT; an offset
       clamped by a lower OFFSET_LIMIT; full-scale
       1.03 GHz tone with clipped stored errors; set 3 adapts at two
       snapshots per update while set 19, written with random fractions and
       bit 63 set, keeps its words; centre taps driven at step 0 (used as 2)
       into 0x7ff/0x0ff and 0x800/0x100 with clamped steps; every word
       unchanged after 3,000 cycles with the LMS off; constant levels per
       phase whose gain step (one snapshot) and timing step (snapshots field
       5, used as 4) lie within four units of a rounding tie; phase 0 at
       one output LSB at step 15, so that the leading one of its power lies
       at bit 7. Pass starts on an input that carries the cycle number, each
       first fill stopped by overrange and read back. A status read whose
       REQ_CMD is sent about 33 to 38 cycles before a chained start, in 18
       passes of one snapshot: the next pass stores from m_f + 302. Whether an
       answer met the start cycle is not observed, so the section relies on
       the sweep and the ring_clk drift to reach that cycle (three of the 18
       trials reached it in a run against a design whose start a status
       answer delays). One held
       write in live traffic for lms_enable rising, coef_enable rising and a
       set change during a fill: the first eight words of phase 0 are
       consecutive cycles captured after the write reached the smp_clk side,
       filtered with the new set. A set change sent about 9 to 16 cycles
       before a chained start, in 8 passes: a pass of the new set that
       follows an update without an abort stores from m_f + 310.
     - DR-1, DR-2, DR-4, DR-9, SR-2, R3-1
     - pass
   * - ``test=ring``
     - Every register, read-only and unmapped access; hop above 0, done set,
       short and long frames; every request target, with random 64-bit
       coefficient words; filter reload and active-set write against ring
       reads; set-select writes during fill, gradient and update; at two
       snapshots per update, a set-select write in the first gradient, a
       request in the first gradient (pass cancelled, no pass_aborted) and
       one in the last (update first); a refused second request; a request
       under constant overrange; table reads and writes against trigger
       reads; 14 data patterns on each memory; coefficient writes held by a
       pass; reloads of a set with phase 0 off identity; parity_error set by
       a bad entry, sticky and cleared; ring_rst_n released and asserted at
       each byte of a passing 8-byte frame whose payload reads as a write if
       taken as a header.
     - DR-5, DR-7, DR-9, SR-3
     - pass
   * - ``test=resets``
     - Each reset alone at minimum length in mid-traffic after odd and even
       numbers of requests and held writes; an access right after each
       reset; a request outstanding at ring_rst_n; all three together;
       smp_clk stopped during smp_rst_n; ring resets after even and odd
       numbers of held writes; ring_rst_n released with smp_clk stopped
       zero to three edges later; held writes after the resets.
     - DR-6, SR-4
     - pass
   * - ``test=lms_skew``
     - Phase 1 sampling 5 ps late on a noise-like input (six tones at random
       frequencies, clear of multiples of fs/8 and of pair products at
       multiples of fs/4), 48 updates at step 3 with four snapshots: the
       outer taps of phase 1 move at least 6 codes as an antisymmetric pair
       towards the late sample, and every tap of phases 2 and 3, started
       mid-code, ends within 2 codes of its start. Phase 1 2 ps late on
       full-scale tones at 2.40, 2.43 and 2.46 GHz, 12 updates each: the
       image does not end more than 1 dB above its start, and at 2.40 GHz
       the outer taps of phase 1 move towards the late sample.
     - R3-2, R3-4
     - pass
   * - ``test=lms_tones``, ``seed=5``
     - Small gain and skew mismatch on a 300 MHz tone at -0.3, -6 and
       -20.3 dBFS, from random fractions, 10 updates each: at every level
       some tap updates stay within the fraction, others carry into the
       integer part, and the centre taps move the right way. Matched
       converters with full-scale tones at 645, 1230, 1270 and 1895 MHz at
       the reset value of LMS_STEP (16 snapshots), and at 645 MHz with a
       snapshots field of 6 (used as 4): no update moves a tap by half a
       code.
     - R3-3, R3-5
     - pass
   * - ``test=ring_reset``
     - The ring reset sweep of ``test=ring`` on its own, kept for debugging
       and not in the sign-off list.
     - DR-7
     - pass, by hand
   * - ``seed=2`` to ``seed=4``
     - Triggers, gaps and resets with other random draws.
     - as above
     - pass
   * - ``test=reset_matrix``, ``seed=6``
     - Each reset at minimum length in each smp_clk cycle of a trigger
       record transfer; all three together from random edges after odd and
       even numbers of requests and held writes; smp_rst_n in each smp_clk
       cycle of a request handshake (75 positions) and of a held transfer;
       the LMS_STEP copy across each reset, alone and together (section 3).
     - DR-6
     - pass
   * - ``test=ring_stopped``
     - ring_rst_n released in the cycle in which smp_clk stops. The same
       case now runs inside ``test=resets``, so this run is kept for
       debugging and is not in the sign-off list.
     - DR-6
     - pass, by hand
   * - ``test=held_stopped``
     - ring_rst_n asserted and released with smp_clk stopped, at both held
       toggle values: no write, held writes, and a coefficient write issued
       before smp_clk restarts (specification, section 8.4).
     - DR-6
     - fail, listed miss, not in the sign-off list

3 Reset matrix
==============

The reset cases of the statement of work are listed below with the runs that
cover them. A request handshake here runs from the ring_clk edge that takes
REQ_CMD until the answer toggle is back on the ring side, about three ring_clk
periods. A held transfer runs from the ring_clk edge that writes the register
until the smp_clk copies change.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Run
     - Status
   * - smp_rst_n alone, mid-traffic
     - ``test=resets``, seeds 1 and 4
     - pass
   * - tb_rst_n alone, mid-traffic
     - ``test=resets``, seeds 1 and 4
     - pass
   * - ring_rst_n alone, mid-traffic, with a request outstanding
     - ``test=resets``, seeds 1 and 4
     - pass
   * - smp_rst_n, word and status request in the first cycle after the
       reset ends (the word of the fourth smp_clk edge after release is the
       first one taken, checked exactly at every smp_rst_n)
     - ``test=resets``, seeds 1 and 4; ``test=reset_matrix``, seed 6
     - pass
   * - smp_rst_n, held copies at their reset values until the ring side
       can have sent them again (two ring_clk periods after release)
     - ``test=resets``, seeds 1 and 4; ``test=reset_matrix``, seed 6
     - pass
   * - tb_rst_n, record in the first period after the reset ends
     - none: records are not compared for 12 periods after tb_rst_n
     - miss
   * - ring_rst_n, access in the first cycle in which the node accepts a
       frame, and release at each byte of a passing frame
     - ``test=resets``, seeds 1 and 4; ``test=ring_reset``, seed 1
     - pass
   * - Each reset alone at its minimum length
     - ``test=resets``, seeds 1 and 4; ``test=reset_matrix``, seed 6
     - pass
   * - All three together at minimum length from a random edge, after odd
       and even numbers of requests and held writes
     - ``test=resets``, seeds 1 and 4 (one case); ``test=reset_matrix``,
       seed 6 (four cases)
     - pass
   * - smp_rst_n, tb_rst_n and ring_rst_n in each smp_clk cycle of a
       trigger record transfer
     - ``test=reset_matrix``, seed 6
     - pass
   * - smp_rst_n in each smp_clk cycle of a request handshake
     - ``test=reset_matrix``, seed 6
     - pass
   * - smp_rst_n in each smp_clk cycle of a held transfer
     - ``test=reset_matrix``, seed 6
     - pass
   * - ring_rst_n in each cycle of a request handshake and of a held
       transfer
     - none: ``test=resets`` asserts it at one point of an outstanding
       request only
     - miss
   * - LMS_STEP at power-up: reads 0x0047, and the first passes use 16
       snapshots and step 7
     - ``test=ring`` (read), ``test=lms`` (matched section)
     - pass
   * - LMS_STEP after smp_rst_n alone, in a fill: the copy returns to the
       reset value and takes the ring value again when the ring side sends
       the held registers, and the next passes use it (step 3, two
       snapshots, shown by bit-exact updates and pass_count from 0)
     - ``test=reset_matrix``, seed 6
     - pass
   * - LMS_STEP after tb_rst_n alone, in a fill: unchanged, and the pass
       goes on to a bit-exact update
     - ``test=reset_matrix``, seed 6
     - pass
   * - LMS_STEP after ring_rst_n alone and after all three resets together,
       in a fill: the pass ends, the register reads 0x0047, and passes
       started again without an LMS_STEP write use 16 snapshots and step 7
     - ``test=reset_matrix``, seed 6
     - pass
   * - smp_rst_n after a crossing that loaded resampler taps: with
       resample_enable = 1 the output is z = y until the first crossing
       after the reset, with the trigger disabled, and with that crossing at
       each sample position, whose earlier samples in its cycle pass
       unchanged (specification, section 6); each case fails if fewer than
       20 words are compared
     - ``test=triggers``, seeds 1 and 2
     - pass
   * - ring_rst_n with smp_clk stopped (specification, section 8.4)
     - ``test=held_stopped``, seed 1
     - fail, listed miss

tb_rst_n has no part in the request handshake or the held transfer, so it is
not stepped through them. The random start state is a random point of the
traffic and of the toggle values, since the testbench starts every run from
the power-up resets. Random register contents at start are left to the
gate-level simulation of the sign-off command, which was not run here.

The held_stopped run fails on the present RTL as below. Both cases of a
coefficient write issued after the ring reset and before smp_clk restarts
complete with ready = 1 and error = 0, and the word is not written. The cases
without a request, held writes included, pass.

.. code-block:: text

   BENCH FAIL 13468.7 ns edge 13850: coefficient set 40 phase 1: read 0000000000400000, expected 00000000123f1ff2
   BENCH FAIL 16849.0 ns edge 17151: coefficient set 40 phase 1: read 0000000000400000, expected 000000000d3faff5

4 Mutants
=========

The survivors of the mutant draw on revision 2.0 are listed below. The draw
holds 30 mutants over all modules and 20 in control logic. Each survivor was
read against the RTL and the runs of the sign-off list.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 32 48 20

   * - Mutant
     - Outcome
     - Status
   * - lms_gradient, ``word_valid && !word_first`` of window_load stuck at 1
       (draw 4)
     - The load flag of the first window then also rises while words_seen
       is 2 without a valid word, or on the first word of a new readback
       after one that stopped at two words. The gradient reads a snapshot
       back in 256 consecutive cycles and stops early only when the pass
       breaks, and a broken pass discards its sums. The extra flag travels
       with an invalid window, so it reaches no sum that a later update
       reads.
     - equivalent at the ports
   * - phase_table, write gate clock inverted (draw 16)
     - The table write moves half a cycle earlier, so a write meets a
       trigger read one cycle earlier than in the RTL. This is the RTL with
       a request crossing one smp_clk cycle shorter, and the interface gives
       no request latency, so no port check can tell them apart.
     - equivalent at the ports
   * - lms_update, end of the item sequence never clears running (draw 101,
       control)
     - The twelve step and offset items then run again and again after the
       last one. Between the start at the sums slot and the update pulse
       the sums, the latched step and K, and the offsets do not change, and
       a new start restarts the sequence 27 cycles before the next pulse,
       which is more than the 16 cycles that the items need. Every step that
       an update takes is therefore the same, and only the activity differs.
     - equivalent at the ports

Draw 10 (bit 1 of the leading-one position of phase 0's power stuck at 0)
survived the first run of this revision, because that bit of the encoder
matters only when the power's leading one lies at bit 7 or below. The lms
run now ends with a case in which phase 0 sits at one output LSB (OFFSET0 =
1 on a zero input), so its power is 254 and the gain shift at step 15 depends
on that bit, and the draw is caught there.

A lost reset of the resampler's have_taps flag (``resampler.sv``; not in the
draw) keeps the taps of a crossing taken before smp_rst_n in use after it,
until the next crossing. The taps-after-reset cases of ``test=triggers``
(section 3) catch it: built with that reset removed, the bench fails both
triggers runs (119 errors with seed 1, 126 with seed 2), with 23 to 27
failing words in each of the five cases.

5 Results
=========

The figures of the last run of the bench, coverage and mutant checks of the
sign-off command (``signoff run signoff/dorsten_acq.toml --only
bench,coverage,mutants``) are listed below.

========================  ==============  =========
Figure                    Value           Limit
========================  ==============  =========
bench runs passing        12 of 12
latency_cycles            15              16 max
samples_per_cycle         4.000           4 min
simulation, all runs      12.3 s          40 s
line coverage             99.5 %          90 % min
branch coverage           98.8 %          90 % min
mutants caught, all       28 of 30        26 min
mutants caught, control   19 of 20        14 min
========================  ==============  =========

The survivors of that run are draws 4, 16 and 101 of section 4. The
held_stopped run is not in the list and fails (section 3).

The LMS runs print the properties that they check. The figures of the last
run are listed below, each from the run named.

.. list-table:: LMS properties
   :header-rows: 1
   :widths: 50 30 20

   * - Property
     - Value
     - Run
   * - Phase 1 outer taps after 48 updates, 5 ps skew on phase 1
     - +-10693/512 code (20.9 codes)
     - ``test=lms_skew``
   * - Largest move of any tap of phases 2 and 3 on the way, same case
     - 2683/512 code (5.2 codes, after 8 updates)
     - ``test=lms_skew``
   * - Largest tap move of phases 2 and 3 after 48 updates, same case
     - 341/512 code
     - ``test=lms_skew``
   * - Image with phase 1 2 ps late, start and after 12 updates, at 2.40,
       2.43 and 2.46 GHz
     - -37.8 to -58.1, -37.6 to -54.4, -37.4 to -37.9 dBc
     - ``test=lms_skew``
   * - Updates within the fraction and carries at -0.3, -6 and -20.3 dBFS
     - 80 and 10, 72 and 18, 69 and 21
     - ``test=lms_tones``, seed 5
   * - Largest step of one update, matched, tones 20 MHz from multiples of
       fs/8, 16 snapshots, step 7
     - 5 to 7/512 code
     - ``test=lms_tones``, seed 5
   * - Updates that saturated a tap high and low, clamped steps
     - 3, 7 and 8
     - ``test=lms``

At 2.46 GHz the difference power lies more than DIFF_CAP places below the
power of phase 0, so the timing step is held at 0 and the outer taps do not
move, as the block specification states (section 4.4). After a skew on
phase 1 alone the three timing loops are coupled, so phase 2's outer pair
first moves by up to 5.2 codes and then settles back. The run therefore
bounds phases 2 and 3 at 2 codes from their start at the end, against the
12 to 13 codes of the release 1.0 rule, rather than at their start.

6 Open items
============

The ring run failed on the first RTL because the target node ORed its header
error flag into ring_out_data through a path from ring_in_data. The node now
forwards each byte two ring_clk cycles later, and the run passes.

The ring_stopped run failed on the first RTL: a ring_rst_n released while
smp_clk was stopped made the ring side send the held registers while the
smp_clk side still saw the ring reset, so the copies kept the old values. The
smp_clk side now reloads its copies once after it sees the ring reset end,
and the run is in the run list and passes.

The first runs of revision 2.0 failed after the first update of every LMS
case, for example the workload run at cycle 42767 (acq_sample c83b2ea369a3,
reference c84b31a389a3). The reference model still read the tap fraction as
unsigned, clamped taps to -2^20 .. 2^20 - 1 and truncated the offsets, where
the block specification (section 4.4) gives a signed fraction, the limits
0x7ff/0x0ff and 0x800/0x100 and rounded offsets. The model was corrected,
and the RTL then matched it in every run. A later run found LMS_STEP at
0x0047 after reset while the interface document gave 0x0046. The document
now gives 0x0047 (step 7, 16 snapshots), as the design package does.

The sign-off list holds twelve runs, the most that the sign-off command
accepts, so the ring reset sweep runs as the last section of the ring run,
and the LMS run with another seed gave its place to ``test=lms_tones``. The
pass count wrap at 65535 is not reached by any run. Gate-level simulation is
run by the sign-off command and was not run here. ring_rst_n is not stepped
through the cycles of a request handshake or a held transfer, and pass_busy
is checked only with the LMS off.
