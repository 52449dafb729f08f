==========================================
r25 Release build of commit 3fcc702
==========================================

1. Cause
========

r21 and r23 closed every target at the 56% outline, but the flat check of two
abutted copies did not run. ``make check-flat`` stopped on the first filler
cell of ``uci_sd.v``:

.. code-block:: text

   ss session failed ... module FILLER_ASAP7_75t_L not found

The finishing stage and the views wrote their netlists with
``write_verilog -remove_cells`` and a list built by ``get_lib_cells`` on the
names of taps, fillers and decaps. Fillers and taps have no Liberty cell in
those sessions, so the list missed them, and r21's ``uci_sd.v`` kept 489,807
fillers and 4,317 taps.

2. Change
=========

Commit 3fcc702 takes the masters to leave out from the database: every master
of class spacer, well tap, antenna or end cap, and every master without a
signal pin (the decaps), 30 masters in all. The writer then searches the
netlist for a FILLER, TAPCELL or DECAP name and fails if it finds one. With
the fillers left off its list on purpose, it failed as it must. The same
writer serves ``final.v`` of the finishing stage. No layout changes, and the
LEF and Liberty views do not depend on the netlist.

Before the release build, the writer was tried on r23's database. The netlist
shrank from 806,345 to 312,221 lines, and ``make check-flat`` on it passed at
SS and FF in 4 min. A ``signoff run --release`` of commit 3fcc702 on r23's
build gave SIGNOFF PASS (30 passed).

3. Flow
=======

``make signoff`` ran in a clean clone of commit 3fcc702 with an empty build
folder, 8 threads a stage and 12 for detailed routing. The stages from
synthesis to the finished layout took 3 h 42 min (detailed routing 2 h 35
min, against 2 h 21 min in r21, while CI and a sign-off run shared the machine
in its first hour), and the whole target 4 h 57 min, with a peak resident set
of 30.3 GB. Every figure of the flow repeats r21.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r21
     - r25
   * - After repair at global route: setup, hold, hold buffers
     - +10.44 ps, +9.94 ps, 370
     - +10.44 ps, +9.94 ps, 370
   * - Detailed routing violations after each pass
     - 22,485, 3,497, 2,487, 96, 8, 3, 3, 0
     - 22,485, 3,497, 2,487, 96, 8, 3, 3, 0
   * - Routed repair, after: setup, hold
     - +14.45 ps, +5.49 ps
     - +14.45 ps, +5.49 ps
   * - Routed netlist ``uci_sd.v``
     - 806,345 lines, fillers and taps kept
     - 312,221 lines, none kept

The DEF of r25 equals that of r23 line for line once its header is left out,
the SPEF differs only in its date, and the layout picture of r25 is byte for
byte that of r23.

4. Sign-off and the project's checks
====================================

The sign-off run inside ``make signoff`` gave SIGNOFF PASS.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_engine_interval_cycles=1042 synth_cells=62610 die_area_um2=37631
     core_area_um2=36774 cell_area_um2=10743 wire_length_um=6.2168e+05 power_mw=42.81
     period_ns=1.0172 setup_slack_ns=0.01445 hold_slack_ns=0.005486 ...
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The release run, ``signoff run signoff/uci_sd.toml --release --out
build/signoff_release`` on the same build, started when the first run had
ended and ran beside the project's checks. It took 27 min 28 s with a peak of
9.3 GB and gave the same verdict, with the release flag set in its report and
no check left out.

.. code-block:: text

   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks in ``make signoff`` passed, and the target ended with
status 0.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Limit
     - r25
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

Flat timing reads 4.5 ps less setup slack at SS and 5.5 ps more hold slack
than the models (2.2 and 2.3 ps at FF). The paths inside the upstream copy
read +14.4 ps of setup at SS and +5.5 ps of hold at FF, as in the block's own
sign-off.

5. Not run
==========

TT is timed with the models only, not flat. The IR drop and power rest on
the bench's workload at TT and on the SRAMs' assumed power, and every figure
through an SRAM rests on its typical-only view. Five mutants survive, as in
r03. No chip-level grid or clock tree was built.
