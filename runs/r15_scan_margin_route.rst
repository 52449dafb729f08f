=========================================
r15 Scan-input margin of 40 ps, routed
=========================================

1. Run
======

``make signoff`` ran in a clean clone of commit 023d8ef, whose global-route
stage gives the scan inputs 40 ps more hold margin than the rest. The stages
through the clock tree were taken from the build folder of r14, since their
inputs were the same (their stamps matched), and every stage from global
route on ran again. Detailed routing took 1 h 23 min on 12 threads, with
23,977 violations after the first pass, then 3,760, 2,888, 94, 13, 10, 10
and none.

Global route added 395 hold buffers (r14: 363), the extra ones on the scan
inputs, and ended at +10.11 ps setup and +6.10 ps hold on its estimate. The
routed repair found nothing to mend:

.. code-block:: text

   worst slack max 8.56
   worst slack min 2.09
   Threshold swaps: 0 cells in 0 rounds
   Slew swaps: 1 drivers in 1 rounds, 0 pins still over
   Hold endpoints that no swap mends: 0

2. Sign-off
===========

The sign-off run of ``make signoff`` failed only because signoff/pending
still listed the shift-mode hold miss:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 344 s
           fail pending/hold/shift/*: nothing fails under the pending row
           uci_sd:slack:hold/shift/*: remove the row
   SIGNOFF FAIL uci_sd (not signed off): 28 passed; failed: slack

Commit c1e8914 removed the row, and a second whole sign-off run on the same
layout (section 3) gave the verdict. The table compares r14 and r15.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r14
     - r15
   * - Setup slack, SS
     - +11.8 ps
     - +8.6 ps
   * - Hold slack, func, FF / TT / SS
     - +2.6 / +14.4 / +29.0 ps
     - +2.1 / +14.8 / +29.5 ps
   * - Hold slack, shift, FF / TT / SS
     - -2.0 / +2.6 / +7.8 ps
     - +2.1 / +14.8 / +29.5 ps
   * - IR drop, VDD / VSS at TT
     - 1.99% / 1.05%
     - 1.98% / 1.05%
   * - Power at TT
     - 43.0 mW
     - 43.0 mW
   * - Cells placed and routed
     - 67,857
     - 67,889
   * - Insertion, skew, chain spread (routed, SS)
     - 380.8, 82.3, 10.8 ps
     - 379.7, 81.2, 10.6 ps
   * - Utilization, SLVT share
     - 54.13%, 3.15%
     - 54.13%, 3.14%

Scan shift through all 16 chains (13,125 flops) and the four-state run pass.
The models match the block within 3.6 ps at SS, 2.2 ps at TT and 1.4 ps at
FF, and the two abutted copies meet chain timing at every corner (worst hold
63.2 ps at FF, worst setup 326.0 ps at SS).

3. Second sign-off run
======================

``signoff run signoff/uci_sd.toml`` in the clone at commit c1e8914, on the
layout of section 1, gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 346 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uci_sd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record of main figures (runs/signoff.csv, from r13) passed within its
tolerance and was not written again. The project's own checks still miss
three targets on this layout, so the macro is not signed off: insertion
delay 379.7 ps (limit 350), skew 81.2 ps (limit 80) and utilization 54.13%
(target 56%).

4. Not run
==========

No tree change of the trials in runs/r14 was routed.
