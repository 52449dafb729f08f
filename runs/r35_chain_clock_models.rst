==================================================
r35 Release 1.3, chain clock and model arcs closed
==================================================

1. Purpose
==========

r34 built release 1.3 and gave SIGNOFF PASS, but two of the project's own
targets were missed: the north and south chain registers lay 20.8 ps apart
against 20 ps, and the SS model's ``occ_tready`` clock-to-output differed
from the block by 6.1 ps against 5 ps. Its release run could not plant the
fault ``reset_overlap``. r35 mends both targets with scripted changes to the
routed repair stage and the view writer (commit 6e44e20), runs the stages
from the routed repair onward on r34's routed database, and repeats the
sign-off target and the release run.

2. Cause and fix
================

The chain registers were read at SS with every arrival printed. The output
bank (``chain_out_data``) was clocked at 283.1 to 285.1 ps, and the skid bank
(``skid_data``) at 300.8 to 303.9 ps. The single chain registers on shared
leaves, ``passing_turn``, ``skid_valid``, ``output_valid`` and the
synchronizer's second and third flops, lay at 296.7 to 302.0 ps. The clock
gate of the skid bank sits behind a delay buffer of the tree
(``delaybuf_22_clk_core``, 232.6 ps at the gate), where the output bank's
gate is clocked at 213.3 ps, so the output bank alone was early.

The new step ``flow/chain_clock.tcl`` runs in the repair stage, in a
session of its own with the slow corner only. It finds the chain registers
as ``scripts/check_clocks.tcl`` does, and slows the branch of the earliest
register by one threshold step at a time, as high in the branch as a clock
cell serves chain registers alone. A swap stays while the spread falls, and
the step stops at 10 ps. Threshold flavours share footprint and pins, so no
wire changes and the extracted SPEF still holds. On r34's routed database it
gave the following.

.. code-block:: text

   Chain port registers: 133, spread 20.8 ps
     u_chain/u_output_gate/u_icg    ICGx2_ASAP7_75t_SL to ICGx2_ASAP7_75t_L, spread 15.1 ps
     u_chain/u_output_gate/u_icg    ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_R, spread 7.2 ps
   Chain port registers: 2 swaps, spread 7.2 ps (296.7 to 303.9 ps)

The model's arc of ``occ_tready`` was traced in a session on the block and
in the model. The block gives 629.8 ps at SS to the port with its 10 fF load.
The model writer gives each output pin the capacitance of the block's own
wire (1.84 fF on ``occ_tready``), and the timer adds it to the load, so the
model was read at 11.84 fF while ``flow/views.tcl`` had fitted the arc at
10 fF. ``occ_tready`` is driven by a ``BUFx2`` whose table rises by about
3.2 ps per fF, so the model read 6.1 ps late. The writer now fits every
output arc at the constraints' load plus the pin's capacitance.

3. Flow
=======

The clone of r34 was moved to commit 6e44e20, and ``make views THREADS=8``
ran the repair, finishing and view stages on r34's routed database in
27 min. The stages up to detailed routing found their inputs unchanged.
The repair after the chain step made the same 12 setup, 1 slew and 1 hold
swaps as in r34, on the same cells, and gave the same flow estimate, +25.2 ps setup and
+4.24 ps hold. The new views were committed (61f4ded), and the abstract is
unchanged byte for byte.

4. Sign-off and the project's checks
====================================

The clone was moved to commit 61f4ded, and ``make signoff THREADS=8`` ran
with every stage's inputs unchanged. Beside it ran the release run,
``signoff run signoff/uci_sd.toml --release -j 8 --out
build/signoff/uci_sd_release``. The sign-off target ended with status 0
after 66 min, and the release run took 65 min.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_engine_interval_cycles=1042 synth_cells=61828
     die_area_um2=37631 core_area_um2=36774 cell_area_um2=10872
     wire_length_um=6.3034e+05 power_mw=43.525 period_ns=1.0172
     setup_slack_ns=0.025202 hold_slack_ns=0.003662 timed_endpoints=56252
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   PASS  faults       24 of 24 items passed, 861 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uci_sd: 31 passed; not applicable: frozen, antenna, levels

The release run planted all 24 bench faults and each failed its named run,
``reset_overlap`` in ``reset_apb`` (first beat taken 17 cycles after both
resets ended). The worst hold is now 3.7 ps at FF (``occ_tlast`` to
``u_loader/skid_beat[276]``), against 4.2 ps in r34, and setup is unchanged
at +25.2 ps. The static drop is 0.91% on VDD and 1.10% on VSS.

The project's checks gave the following against r34.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Check
     - Limit
     - r34
     - r35
   * - Insertion delay, skew at SS
     - 350, 80 ps
     - 322.1, 56.7 ps
     - 322.1, 56.7 ps
   * - North and south chain registers at SS
     - 20 ps
     - 20.8 ps, missed
     - 7.2 ps
   * - Utilization
     - 55 to 57%
     - 56.25%
     - 56.25%
   * - SLVT share
     - 25%
     - 3.13%
     - 3.13%
   * - Models against the block, SS, TT, FF
     - 5 ps
     - 6.1 (missed), 3.9, 2.8 ps
     - 2.3, 1.6, 1.2 ps
   * - Abutted copies on the models, hold at FF, setup at SS
     - met
     - 51.4, 228.8 ps
     - 56.9, 207.4 ps
   * - Flat copies, hold at FF, setup at SS
     - met
     - 53.7, 224.1 ps
     - 59.4, 200.6 ps

The floorplan and spare rules, the scan shift through all 16 chains and the
four-state run pass as in r34. The output bank's gate in RVT needs its
enable earlier, so the setup of ``chain_out_ready`` and ``chain_in_valid``
in the SS model rose by 35.1 ps against r34. The worst abutted and flat
setup paths end on that enable as in r34, with 21.4 and 23.5 ps less slack.
Hold at the chain joint gained 5.5 ps on the models and 5.7 ps flat, because
the output bank launches later.

5. Not run
==========

* ``make signoff`` did not run in one piece from an empty build folder. The
  stages up to detailed routing are r34's, built from commit 9361485 whose
  flow inputs equal those of 61f4ded for those stages, and the repair stage
  onward ran at 6e44e20.
* The layout picture was not drawn again. r35 differs from r34 in the
  masters of one clock gate and the cells that the repair swapped, so
  runs/r34_routed.png stands for it.
