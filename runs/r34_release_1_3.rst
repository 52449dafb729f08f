=======================================
r34 Release 1.3, the mended port rules
=======================================

1. Purpose
==========

Release 1.2 broke three rules at its ports. A passing word waited at
``chain_in`` while local results took every turn of the chain stage behind a
slow output. ``occ_tready`` and ``chain_in_ready`` took a transfer at the edge
at which the core reset cleared the logic behind them. Occasions that ended
early could write rows into the free slot of a searching engine without
bound, and stretched its capped search to about 1,500 cycles. r34 mends the
RTL, adds a bench phase for each rule, builds the layout anew and signs it
off.

2. RTL and bench
================

The sources took the fix of release 1.2 from eco/ (result bit 47), and the
three mends are in ``rtl/result_chain.sv``, ``rtl/reset_sync.sv``,
``rtl/occ_loader.sv`` and ``rtl/sd_engine.sv``.

* ``passing_owed`` keeps the passing side's claim to the next turn from a
  local word taken into the stage until its turn comes. Before, the next
  turn was decided from ``local_fire``, which is 0 in the cycle in which a
  stalled output takes the skid word, so a waiting local result won every
  turn.
* The synchronizer has a third flop, which resets the core logic one cycle
  after the synchronizer output. ``occ_tready``, ``chain_in_ready`` and
  ``chain_out_valid`` are gated by the reset of the second or the third flop,
  and so are the transfers inside the loader and the chain stage.
* An engine that has taken a row write during its current search is not
  open under rule 2 until the search ends.

The first version gated the ports with the synchronizer output alone and held
the loader's rows once an engine had taken 32 writes in its search. The
review of the mends (design review, section 6) showed that the first opens
the ports one cycle before the logic's last reset edge after a pulse whose
first flop resolves late (R1), and that the second stops a well-formed
occasion and the stream in mid-occasion while other engines idle (R2).
Commit 9361485 made the second version, before the layout started.

The bench phases, each seen to fail on the RTL of release 1.2 with every
other run passing, are the following.

.. code-block:: text

   CHECK FAILED (chain): turns under a slow output: 3 local results in a row
   while a passing word waited on chain_in (order so far PPLLL)
   CHECK FAILED (reset_core): core reset 0.12 of a cycle after an edge: ports
   open after edge 2 of the reset: beats taken at edges 3; chain_in words
   taken at edges 3; chain_out words given at edges 3
   CHECK FAILED (capped_load): capped search under early ends: P left 1504
   cycles after its last beat, alone 1032; the limit is 1100

On the current RTL all 16 runs pass. The capped search leaves 1,032 cycles
after its last beat alone and 1,062 under the 24 early-ended occasions, and
the turns under a slow output give the order ``PPLPLP...PLL``. Four new faults
put back the behaviour of release 1.2 (``turns_local_first``,
``reset_ports_late``, ``rows_unlimited``) and of the first version of the
reset mend (``reset_ports_early``, caught only by pulses low at one clock
edge). The errors run's phase copies on two engines now ends its errored
K = 11 occasions on their second beat, before any row is written, because
the new rule 2 would otherwise close engine 1 whether or not its copy was
cancelled. ``copy_cancel`` still fails it.

``signoff run --only lock,design,bench,mutants,coverage`` on commit 70fd0e9
gave the following. The five survivors are those of r03 and r26.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 689 s
   lines 98.858 % (779 of 788), branches 98.433 % (314 of 319)
   mutants all 28 of 30, control 17 of 20

3. Flow
=======

The flow ran in a clean clone of commit 9361485 with its build folder empty,
8 threads a stage and 12 for detailed routing (``make views``). Synthesis to
the views took 4 h 01 min, with a peak of 30.3 GB. An earlier start on the
first version of the RTL was stopped in the clock tree stage when the
review's findings came in. Synthesis gave 62,321 cells, against 62,697 for
the sources of release 1.2 in r32.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Stage
     - r34
   * - Placement, setup (flow estimate)
     - +2.7 ps
   * - Clock tree, setup and hold after repair
     - +0.64, +10.01 ps, 2,036 hold buffers
   * - Global route, overflow and wire length
     - 0, 761,080 um (r28: 756,838 um)
   * - Global route, setup and hold after repair
     - +10.03, +9.69 ps, 315 hold buffers
   * - Detailed routing, violations after each pass
     - 17,329, 3,234, 2,378, 59, 0 (r28: 22,836, 3,453, 2,554, 137, 19,
       4, 0)
   * - Detailed routing, time and peak memory
     - 2 h 52 min, 29.6 GB (r28: 1 h 17 min)
   * - Routed repair, setup and hold (flow estimate)
     - +25.2, +4.24 ps

Detailed routing took more than twice as long as in r28. Bench and mutant
runs of two to four cores ran beside it for most of its time, and its
passes 1 to 3 took about 57, 38 and 29 min.

4. Sign-off and the project's checks
====================================

The clone was moved to commit a92d3bc, which adds the bench, the documents
and the views of r34 and changes no input of a flow stage, and ``make
signoff`` ran there with every stage's inputs unchanged. Its sign-off run
gave SIGNOFF PASS, with the record within 2% of r28's figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 840 s
   PASS  gatesim      24 of 24 items passed, 1281 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_engine_interval_cycles=1042 synth_cells=61828
     die_area_um2=37631 core_area_um2=36774 cell_area_um2=10872
     wire_length_um=6.3034e+05 power_mw=43.526 period_ns=1.0172
     setup_slack_ns=0.025202 hold_slack_ns=0.004239 timed_endpoints=56252
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The worst output path of ``occ_tready`` now starts at the synchronizer's
second flop (``u_core_reset_sync/stage2 QN to occ_tready``, +168.4 ps at SS).
The static drop is 0.91% on VDD and 1.10% on VSS at the workload's 43.5 mW.
The release run, ``signoff run signoff/uci_sd.toml --release -j 8 --out
build/signoff/uci_sd_release``, ran beside it in the same checkout.

The release run took 56 min and failed on its faults check alone. Of the
24 bench faults, 23 were planted and caught, and the patch of
``reset_overlap`` no longer applied.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2329 s
   ERROR faults       23 of 24 items passed, 760 s
         error reset_overlap: patch exited with 1: 1 out of 1 hunk FAILED
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL uci_sd (not signed off): 30 passed; failed: faults

Among the faults caught, ``reset_hold_core`` failed ``reset_core`` (an ``ID``
read with a core reset at 21.6 ns returned 0 without an error), and
``turns_local_first``, ``reset_ports_late``, ``reset_ports_early`` and
``rows_unlimited`` failed ``chain``, ``reset_core`` and ``capped_load`` as
named.

The patch of ``reset_overlap`` had been written again for the third
synchronizer flop, and commit
9361485 then renamed the synchronizer's port and realigned its instance, so
the context no longer matched. No check had planted the patch between the
two. It was written again after the run for the current ``rtl/uci_sd.sv``.
Every patch in tests/bench_faults now applies (``patch --dry-run``), and
sign-off's faults check, on the sources of the final commit with a copy of
the configuration that keeps only this fault without ``release = true``,
caught it.

.. code-block:: text

   PASS  faults       1 of 1 items passed
     reset_overlap  caught by bench:run/test=reset_apb: CHECK FAILED
     (reset_apb): both resets, core end -23.3 ns after the APB end: first
     beat taken 17 cycles after both ended

The release run was not run again.

The project's checks gave the following against r28.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Check
     - Limit
     - r28
     - r34
   * - Insertion delay, skew at SS
     - 350, 80 ps
     - 329.1, 48.2 ps
     - 322.1, 56.7 ps
   * - North and south chain registers at SS
     - 20 ps
     - 11.4 ps
     - 20.8 ps, missed
   * - Utilization
     - 55 to 57%
     - 56.33%
     - 56.25%
   * - SLVT share
     - 25%
     - 3.11%
     - 3.13%
   * - Models against the block, SS, TT, FF
     - 5 ps
     - 3.5, 2.2, 1.4 ps
     - 6.1 (missed), 3.9, 2.8 ps
   * - Abutted copies on the models, hold at FF, setup at SS
     - met
     - 62.1, 197.5 ps
     - 51.4, 228.8 ps
   * - Flat copies, hold at FF, setup at SS
     - met
     - 64.9, 193.4 ps (r32)
     - 53.7, 224.1 ps

Two targets are missed. The chain registers' arrivals, read with a copy of
``scripts/check_clocks.tcl`` that prints every chain register, put the
output bank (``chain_out_data``) at 283.1 to 285.1 ps and the skid bank
(``skid_data``) at up to 303.9 ps. The synchronizer's second and third
flops, now chain registers on both sides, lie at 301.0 and 298.1 ps, and
``passing_turn`` at 296.7 ps, so the spread comes from the skid bank's
branch of the tree. The SS model of ``occ_tready`` differs from the block by
6.1 ps late and 6.0 ps early, on the arc that now starts at the
synchronizer's second flop. Both stand in signoff/pending.

5. Not run
==========

* The two misses were not repaired. A clock fix of the skid bank's branch
  and a look at the model of the gated ``occ_tready`` on the routed
  database, as a scripted ECO stage, with the views and sign-off after it,
  are the next work.
* ``make signoff`` did not run in one piece from the empty build folder. The
  flow ran to the views at commit 9361485, and the sign-off target ran after
  the clone was moved to a92d3bc, whose changes touch no stage input.
* The release runs of releases 1.1 and 1.2 were not run again (r33).
* CI was not run on these commits. Its flow part, the constraint, floorplan
  and spare checks with their refusals and the early sign-off, passed on
  r34's placed database (``scan_stitch.odb``, built with timing-driven
  placement, where CI places without).
