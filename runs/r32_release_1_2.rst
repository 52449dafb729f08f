==================================
r32 Release run and build of 1.2
==================================

1. Purpose
==========

r31 made the fix of release 1.2 on r28's build folder. r32 gives the two
steps that release 1.2 still needed: the release run of the fix's
configuration, which the out-of-memory killer had stopped in r31, and
``make signoff`` from a clean checkout, which builds release 1.1, signs it
off, applies the fix and signs that off.

2. Release run on r31's build
=============================

Each of the 19 faults of the fix's configuration builds the bench again, and
sign-off's own process holds about 8 GB. The command's ``-j`` option limits
the cores that it uses, so the release run was started again on r31's build
with four:

.. code-block:: text

   signoff run signoff/uci_sd_eco1.toml --release -j 4

It shared the machine with the detailed route of section 4 (27 to 28 GB)
from its gate-level simulations on, and the machine's memory in use peaked
at 47.5 GB, sampled every 30 s, while a fault's bench compiled. The run
passed in 61 min:

.. code-block:: text

   PASS  faults       19 of 19 items passed, 1061 s
           note: the project is over 3 GB, so its copies lack 44 built files of over 1 MB; a fault's needs = [paths] adds some
           note: nothing fails under the pending row uci_sd_eco1:faults in signoff 1.6d: remove the row if its fault is mended
   SIGNOFF PASS uci_sd_eco1: 32 passed; not applicable: antenna, levels

Its figures equal those of r31. The 'tool:' row of the faults check was
removed, and ``make eco1-release`` runs the release run on four cores, in a
folder of its own.

3. Order of the build
=====================

The build ran in a clean clone with an empty build folder, 8 threads a stage
and 12 for detailed routing. The clone was made at commit 159efc5 and
fast-forwarded twice while the flow ran, to 9bc7fc2 during 1.1's detailed
route and to 7d66087 during the fix's route. Those commits change the
Makefile's release target (``make eco1-release``), signoff/pending and
documents, and no input of any stage, so each stage ran once on the inputs of
7d66087.

``make signoff`` ran in the clone from 22:33. Two parts ran beside it to save
time, each as its own make target in the same folder. ``make eco1-synth``
ran during 1.1's detailed route. ``make eco1-route`` started when 1.1's
sign-off run ended, so that the fix's route ran beside 1.1's project checks,
and ``make signoff`` was held at its ``make eco1-signoff`` step until the
route had written its stamps. It then found the synthesis, edit, route and
output stages of the fix unchanged and went on with the fix's views, its
sign-off run and its project checks. The release run (section 7) started
after the fix's views, beside the fix's sign-off run.

4. Release 1.1 in the build
===========================

1.1 took 2 h 24 min from synthesis to its views, with detailed routing at
1 h 36 min (peak 30.0 GB), longer than r28's 1 h 17 min because the release
run of section 2 shared the machine. ``make signoff`` was held during global
route and let go once the release run's processes were marked as the first
that the out-of-memory killer takes, so detailed routing started 2.5 min
after global route ended. Its sign-off run gave SIGNOFF PASS with
every figure equal to r28's, and the finished DEF, netlist, abstract and SS
model are byte for byte those of r28:

.. code-block:: text

   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_engine_interval_cycles=1042 synth_cells=62610 ... setup_slack_ns=0.018664 hold_slack_ns=0.005032

Its project checks passed with r28's figures: insertion delay 329.1 ps, skew
48.2 ps, chain registers 11.4 ps, utilization 56.33%, SLVT 3.11%, the
floorplan and spare rules, scan shift through 16 chains, the four-state run,
the models within 3.5, 2.2 and 1.4 ps, two abutted copies at 197.5 ps setup
and 62.1 ps hold, and flat at 192.9 and 64.4 ps.

5. The fix in the build
=======================

The edit took under a minute. The first route attempt stopped in the
router's third pass after 55 min, on the pin of r30 and r31. The script
tore up that cell's nets and routed again, clean in 1 h 05 min with a peak
of 31.2 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin g_engine\[1\].u_engine/u_search_ctrl/_07176_/A does not have access point
   Attempt 1 stopped on g_engine[1].u_engine/u_search_ctrl/_07176_/A (DRT-1231), its cell's nets are routed again
   Detailed route in attempt 2, blocked cells: 1 {g_engine[1].u_engine/u_search_ctrl/_07176_}

The route's violations per pass (2098, 1436, 1395, 15, 3, 2, 0) are r31's,
and the fixed DEF and netlist are byte for byte those of r31. The shell that
waited on ``make eco1-route`` to note its exit status was stopped by mistake
while the route ran. The route, its outputs and their stamps were written,
and ``make signoff`` then found those stages unchanged.

6. Sign-off and project checks of the fix
=========================================

The fix's sign-off run gave SIGNOFF PASS in 18 min, and its record check
found every figure within 2% of r31's, which runs/signoff.csv holds. Every
figure of its report equals that of the release run of section 2 on r31's
build, the simulation time aside:

.. code-block:: text

   SIGNOFF PASS uci_sd_eco1: 31 passed; not applicable: antenna, levels, faults
   figures: bench_engine_interval_cycles=1042 synth_cells=62697 ... wire_length_um=6.2856e+05 power_mw=43.441 ... setup_slack_ns=0.01752 hold_slack_ns=0.005276

The project's checks on the fixed layout passed with r31's figures, as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - r31
     - r32
   * - Insertion delay, skew, chain registers at SS (ps)
     - 330.2, 49.1, 11.4
     - 330.2, 49.1, 11.4
   * - Utilization, SLVT share
     - 56.33%, 3.11%
     - 56.33%, 3.11%
   * - Spare check, and its three refusals
     - pass
     - pass
   * - Scan shift through 16 chains, four-state run of the patched RTL
     - pass
     - pass
   * - Models against the block at SS, TT, FF (ps)
     - 3.5, 2.2, 1.4
     - 3.5, 2.2, 1.4
   * - Abutted on the models, setup at SS and hold at FF (ps)
     - 198.0, 62.6
     - 198.0, 62.6
   * - Abutted flat, setup at SS and hold at FF (ps)
     - 193.4, 64.9
     - 193.4, 64.9

``scripts/gds_layers.py`` on 1.1's GDS against the fix's found every base
layer equal and the same 13 changed masks as r31 (M1 to M7, V1 to V6).
``make signoff`` ended at 04:22 with status 0, 5 h 49 min after it started.

7. Release run on the build
===========================

``make eco1-release`` started at 03:37, a minute after the fix's views and
beside the fix's sign-off run and project checks. With both runs on the
machine, memory in use peaked at 38.4 GB. It passed in 60 min, every fault
of the configuration caught:

.. code-block:: text

   PASS  faults       19 of 19 items passed, 909 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uci_sd_eco1: 32 passed; not applicable: antenna, levels

The abstract and the six models of the fix's build equal those in eco/views
byte for byte, and its abstract equals that of 1.1.

8. Not run
==========

The release run of release 1.1's configuration was not repeated, since its
finished DEF, netlist, abstract and SS model equal r28's, and r28's release
run stands. CI was not run here on the final commit. A route that holds the
other nets' wires as special wires, which can keep whole masks, was not
tried.
