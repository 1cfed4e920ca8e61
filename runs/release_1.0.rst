..
   ----------------------------------------------------------------------------
   release_1.0.rst : release 1.0, make signoff from a clean checkout
   ----------------------------------------------------------------------------

=====================================
Release 1.0
=====================================

1 Run release-1
===============

``make signoff`` on a clean clone of commit 9493593, with an empty build
folder, at the Makefile's thread counts (8, and 12 for detailed routing).
It built every stage from synthesis to GDS and the hand-off views, ran the
whole ``signoff run signoff/dorsten_acq.toml -j 8`` and then the project's
own checks, in 142 minutes of wall time:

=======================  ========  =====================================
Stage                    Minutes   Result
=======================  ========  =====================================
synth                    2         67,303 cells, 8,465 um2
floorplan, pdn, scan     1.5       8 chains (887 x 7, 886), 4 lockup latches
place                    13.5      -5.1 ps setup (ideal clocks)
cts                      15.5      -1.94 ps setup, +3.2 ps hold
grt                      18.5      -44.7 ps setup, +1.8 ps hold, 0 overflow
route                    19        -14.8 ps setup, -15.2 ps hold, 0 violations
eco                      17.5      +4.9 ps setup, +1.6 ps hold
eco2                     16        +4.9 ps setup, +4.3 ps hold
macro-clocks, fill, gds  4.5       0 macro clock pins moved
views                    5         LEF, netlists, SPEF, SDC, 4 Liberty views
sign-off run             22        see below
own checks               7         all five passed
=======================  ========  =====================================

Slack in the table is the flow's own figure for smp_clk (setup at SS, hold
at FF), from each stage's summary report. The sign-off run's last line:

.. code-block:: text

   SIGNOFF FAIL dorsten_acq (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels

The one failing item was the pending list itself:

.. code-block:: text

   pass slew/func/TT: 38.359 ps (at most 60), u_capture.now_x[6]$_DFF_P_/CLK; 0 of 7104 pins over
   fail pending/slew/*: nothing fails under the pending row dorsten_acq:clocks:slew/*: remove the row

Every item of every other check passed, the clock slew at TT included
(closure-1: 78.6 ps on 22 pins). lock was not applicable: the run found no
locked originals beside the clone to compare with.

The own checks gave XPROP PASS, SCAN PASS (8 chains, 0 wrong bits, 0 X),
and "all targets met" from flow/check_targets.tcl, flow/check_clocks.tcl
and flow/check_area.tcl.

2 Run release-1b on commit 33915f7
======================================

Commit 33915f7 removed the pending row and regenerated the skew schedule and
hold-buffer reports; against 9493593 it changes doc/, runs/ and
signoff/pending only. On a clean clone of 33915f7, with release-1's build
folder copied in and its sign-off output removed, ``make signoff`` found
every content stamp equal, rebuilt no stage, and ran the sign-off command
and the own checks again:

.. code-block:: text

   SIGNOFF PASS dorsten_acq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   XPROP PASS
   SCAN PASS
   check_targets: all targets met
   check_clocks: all targets met
   check_area: all targets met

``make signoff`` exited 0 after 28.7 minutes. The not-applicable checks
give their reasons in the run: lock found no locked originals beside the
clone, frozen and rebuilt have nothing listed in the configuration, the kit
has no antenna rules, and no macro is a hardened block (levels).
runs/signoff.csv still holds closure-1's figures, and the record check
found release-1's within 2% of them (19 of 19 items).

3 Release bars
==============

``signoff run signoff/dorsten_acq.toml --release -j 6 --out build/release``
on the same clone of 33915f7 and the same build, with nothing on the
pending list, in 26.7 minutes:

.. code-block:: text

   SIGNOFF PASS dorsten_acq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report.json gives the verdict PASS with the release flag set.

3.1 Release 1.0 from an empty build folder
------------------------------------------

Release 1.0 is commit a03a792, which differs from 9493593 only in
documents, run records and the pending list. ``make signoff`` from a clean
checkout of a03a792, with an empty build folder and the locked limits beside
it, ended with the line below in 249 minutes, with the lock check included,
and every own check passed. Its figures equal those of release-1 in section
4 (setup +4.9 ps at SS, hold +4.3 ps at FF, clock slew 38.4 ps at TT,
75.4 mW, IR drop 1.31%, 75,962 placed cells).

.. code-block:: text

   SIGNOFF PASS dorsten_acq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

4 Figures against the README
============================

The README's targets table holds release-1's figures, and this run gave
them:

=============================  ===============  =======================
Figure (sign-off run)          release-1        closure-1
=============================  ===============  =======================
Setup, functional, SS          +4.9 ps          +4.5 ps
Hold, functional, SS / FF      +18.4 / +4.3 ps  +18.4 / +4.3 ps
Hold, shift, SS / FF           +18.4 / +4.3 ps  +12.8 / +0.3 ps
Clock pin slew, TT             38.4 ps          78.6 ps
Power at the workload          75.4 mW          75.2 mW
IR drop, VDD / VSS             1.31 / 1.25%     1.24 / 1.18%
Die area                       21,837 um2       21,837 um2
Standard cells (no fill, tap)  75,962           76,113
Hold buffers                   2,415, 1.79%     2,577, 1.90%
DRC, router violations         0, 0             0, 0
=============================  ===============  =======================

The insertion delay (298.4 ps latest, 281.5 ps mean, 39.0 ps skew at SS)
and the offsets (-92.3 to -107.4 ps) are flow/check_clocks.tcl's on the
same database.

5 Observations
==============

- Global route ended 44.7 ps short of setup on its own estimates, after its
  repair had reached +4.9 ps before the incremental reroute. The worst path
  runs from taps[124] into u_fir3's product registers: the register's
  output net also feeds a scan input 95 um away (taps[126]/SI), and the
  placement buffer on that net sits beside the scan load, so the functional
  loads see 22 fF of wire. Extraction after detailed routing gave -14.8 ps,
  and the routed ECO closed it. The scan stitch by location does not keep a
  register's scan successor near its functional loads; this was left as it
  is, since setup closed.
- The memory write clocks, driven by their clock gates, reach 66.5 ps of
  slew at SS (coefficient set 3) on extracted parasitics. The sign-off
  clock slew item counts the 7,104 register and latch clock pins, not the
  14 macro clock pins.
- ``make clock-path`` on the final database printed scan_clk paths rather
  than the smp_clk clock path of its latest register, since the flow
  constraints hold both modes; its output was not used in these records.
