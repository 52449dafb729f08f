===========================================
r27 Release build of commit 661a8da (1.0.1)
===========================================

1. Purpose
==========

Release 1.0.1 adds bench runs for the concurrent-request rules (r26) and
changes no RTL, constraint or flow script. r27 rebuilds the layout from an
empty build folder, signs off the rebuilt block with the new bench, and runs
the release bars, so that the figures of the release come from a build of
its own commit.

2. Flow
=======

The flow ran in a checkout of commit f6873e6, whose flow inputs equal those
of 3fcc702 and 661a8da, with the build folder empty, 8 threads a stage and
12 for detailed routing. Synthesis to the finished layout took 1 h 56 min,
and the views 5 min more. Detailed routing took 1 h 22 min with a peak of
29.4 GB, against 2 h 35 min in r25, which shared the machine with CI and a
sign-off run. Every figure of the flow repeats r25.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r25
     - r27
   * - Detailed routing violations after each pass
     - 22,485, 3,497, 2,487, 96, 8, 3, 3, 0
     - 22,485, 3,497, 2,487, 96, 8, 3, 3, 0
   * - Routed repair, after: setup, hold
     - +14.45 ps, +5.49 ps
     - +14.45 ps, +5.49 ps
   * - Abstract and six timing models against views/
     - 7 of 7 equal
     - 7 of 7 equal

The layout picture was not drawn again, because the session's OpenROAD could
not write an image without a display (``GUI-0078``). The README keeps r25's
picture.

3. Sign-off and the project's checks
====================================

``make signoff`` then ran in a clean checkout of commit 661a8da whose build
folder was a link to r27's. Every stage found its inputs unchanged, and the
target ran the sign-off run and the project's checks on the rebuilt layout.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_engine_interval_cycles=1042 synth_cells=62610 die_area_um2=37631
     core_area_um2=36774 cell_area_um2=10743 wire_length_um=6.2168e+05 power_mw=42.81
     period_ns=1.0172 setup_slack_ns=0.01445 hold_slack_ns=0.005486 ...
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The sign-off run took 20 min. Coverage is 98.8% of lines and 98.7% of
branches, and the mutant check catches 28 of 30 and 17 of 20, with the five
survivors of r26. The static drop is 0.94% on VDD and 1.24% on VSS at the
workload's 42.81 mW.

The release run, ``signoff run signoff/uci_sd.toml --release -j 8 --out
build/signoff_release`` in the same checkout, ran beside ``make signoff``
and took 35 min 21 s. It gave the same verdict with the release flag set and
no check left out, and planted the thirteen bench faults of the
configuration, each of which its bench run caught.

.. code-block:: text

   PASS  faults       13 of 13 items passed, 325 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uci_sd: 31 passed; not applicable: frozen, antenna, levels

The project's checks gave the following.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Limit
     - r27
   * - Insertion delay, skew, north and south chain registers at SS
     - 350, 80, 20 ps
     - 342.4, 60.4, 17.7 ps
   * - Utilization
     - 55 to 57%
     - 55.90%
   * - SLVT share
     - 25%
     - 3.10%
   * - Scan shift, 16 chains, 13,126 flops
     - no wrong bit
     - 0 of 64 bits wrong in every chain
   * - Four-state run
     - no unknown control output
     - passed
   * - Models against the block at SS, TT, FF
     - 5 ps
     - 3.7, 2.3, 1.5 ps
   * - Abutted copies on the models, worst setup and hold
     - 0 ps
     - 172.6 ps (SS), 62.8 ps (FF)
   * - The same copies timed flat, worst setup and hold
     - 0 ps
     - 168.1 ps (SS), 65.1 ps (FF)

The whole target took 37 min 36 s on the existing build and ended with
status 0. Every figure of the table equals r25's.

4. Not run
==========

The flow ran in a checkout of f6873e6 rather than a clean clone of 661a8da.
The two differ in no file that the flow reads, and the stages' input hashes
matched in the clean checkout. TT is timed with the models only, not flat.
The IR drop and power rest on the bench's workload at TT and on the SRAMs'
assumed power, and every figure through an SRAM rests on its typical-only
view. No chip-level grid or clock tree was built.
