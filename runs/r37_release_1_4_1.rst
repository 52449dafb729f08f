============================================================
r37 Release 1.4.1, a capped result at the core logic's reset
============================================================

1. Purpose
==========

A core reset that hits while the chain stage takes a capped result must
leave ``CAPPED_RESULTS`` at 0. With the reset of the event flop that steps
that counter removed from ``rtl/result_chain.sv``, every bench run still
passed, so the bench had no check of the counter events across a reset.
Release 1.4.1 adds that check to the run ``reset_core`` and changes no RTL,
constraint or flow script. r37 rebuilds the layout from an empty build
folder, signs it off with the new bench at commit 6f16e65 and runs the
release bars with the new bench fault.

2. Bench
========

The new phase, capped result at a core reset (verification plan, sections
3 and 6), sends a capped occasion of ``cap_small`` (K = 3, ``CYCLE_CAP``
128) once without a reset and measures the edge R at which its result
leaves ``chain_out``. It then sends the same occasion ten times, with
``rst_core_n`` falling 0 to 9 cycles before R, and reads ``RESULTS_SENT``
and ``CAPPED_RESULTS`` after each reset. Both must read 0. On the RTL the
result leaves at steps 0 to 2 and is dropped at steps 3 to 9.

With the flop's reset removed, ``reset_core`` fails at one step, where the
chain stage takes the result in the last cycle before the logic's reset.

.. code-block:: text

   CHECK FAILED (reset_core): capped result at a core reset, rst_core_n
   falling 4 cycle(s) before the result's edge: CAPPED_RESULTS reads 00000001
   and RESULTS_SENT 00000000 after the reset, with no result since

The same lost reset on the ``RESULTS_SENT`` event fails at the same step
with ``RESULTS_SENT`` 1. Only the ``CAPPED_RESULTS`` fault is kept, as
tests/bench_faults/capped_kept.patch, so the configuration plants 28 faults.
The run ``reset_core`` simulates 30 us, against 22 us before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (r36)
     - Release 1.4.1 (r37)
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Coverage, lines and branches
     - 98.86%, 98.43%
     - 98.86%, 98.75%
   * - Bench faults caught at the release run
     - 27 of 27
     - 28 of 28

3. Flow
=======

``make views THREADS=8`` ran in a clean clone of commit cd92d77 from an
empty build folder, on 8 threads a stage and 12 for detailed routing. No
flow input differs between cd92d77 and 6f16e65. Synthesis to the views took
2 h 2 min, detailed routing 1 h 21 min with a peak of 30.9 GB. The router
gave 24,134, 3,740, 2,918, 109, 1 and 0 violations after its passes, where
the record of r36 gives 17,733, 3,037 and 2,506 for the first three. The
log of r36 was not kept, so that difference was not traced. Every figure
after routing repeats r36.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r36
     - r37
   * - Global route, wire and setup before repair
     - 758,786 um, -60.9 ps
     - 758,786 um, -60.9 ps
   * - Global route, after repair: setup, hold
     - +10.72 ps, +9.71 ps
     - +10.72 ps, +9.71 ps
   * - Routed repair, setup, hold before and after the swaps
     - +6.72 ps, -0.58 and +1.76 ps
     - +6.72 ps, -0.58 and +1.76 ps
   * - Abstract and six timing models against views/
     - 7 of 7 equal
     - 7 of 7 equal

4. Sign-off and the project's checks
====================================

The clone was moved to commit 6f16e65 and ``make signoff THREADS=8`` ran
with every stage's inputs unchanged. Beside it ran the release run,
``signoff run signoff/uci_sd.toml --release -j 8 --out
build/signoff/uci_sd_release``. The sign-off target ended with status 0
after 38 min 33 s and the release run after 38 min 59 s. Every figure of
the sign-off run and of the project's checks equals r36's. The figures in
parentheses below are taken from the scripts' tables.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 760 s
   PASS  slack        36 of 36 items passed, 423 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_engine_interval_cycles=1042 synth_cells=62613
     die_area_um2=37631 core_area_um2=36774 cell_area_um2=10959
     wire_length_um=6.2719e+05 power_mw=43.72 period_ns=1.0172
     setup_slack_ns=0.006717 hold_slack_ns=0.001762 timed_endpoints=56312
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

   Insertion delay                       341.6 ps   limit 350.0
   Skew over 13141 registers              55.7 ps   limit  80.0
   North against south chain registers      9.6 ps   limit  20.0
   Utilization 56.49 % (20772.3 of 36774.3 um2) in build/flow/final.odb
   SLVT 3.07 % (2114 of 68909 cells) in build/flow/final.odb
   SCAN PASS: 16 chains
   FOURSTATE PASS
   Model matches the block                      (SS 2.4, TT 1.8, FF 1.3 ps)
   Abutted chain timing met                     (setup 276.7 ps at SS, hold 76.9 ps at FF)
   Flat chain timing met                        (setup 271.3 ps at SS, hold 79.4 ps at FF)

   release run:
   PASS  faults       28 of 28 items passed, 718 s
   SIGNOFF PASS uci_sd: 31 passed; not applicable: frozen, antenna, levels

5. Not run or open
==================

The layout picture was not drawn again, because the layout equals r36's.
CI was run here as ``.ci/run`` in a clean clone of commit 6f16e65 with an
empty build folder and no HOME, at the lowest priority beside detailed
routing, and passed in 12 min 14 s. The phase sweeps the fall of
``rst_core_n`` at one point of the cycle, with one engine searching and no
passing traffic, and only one of its steps can show a lost reset of either
counter event (verification plan, section 6).
