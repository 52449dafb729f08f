=============================================
r29 Rebuild of release 1.0.1 from its commit
=============================================

1. Purpose
==========

Release 1.0.1 must stay buildable from its commit now that release 1.1 is
out, and the r28 record lacked the shift-mode setup paths of the 1.0.1
layout, because r27's build folder had not been kept. r29 rebuilds 1.0.1 in
a clean clone of commit 661a8da with an empty build folder and runs its
``make signoff``. Its sign-off reports give the missing paths.

2. Run
======

``make signoff`` ran on 8 threads a stage and 12 for detailed routing, while
nothing else shared the machine for its first two hours. It took 2 h 29 min
with status 0: synthesis to the finished layout 1 h 55 min, detailed routing
1 h 19 min with a peak of 29.1 GB, the views 5 min, and the sign-off run and
the project's checks the rest.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 590 s
   figures: bench_engine_interval_cycles=1042 synth_cells=62610 die_area_um2=37631
     core_area_um2=36774 cell_area_um2=10743 wire_length_um=6.2168e+05 power_mw=42.81
     period_ns=1.0172 setup_slack_ns=0.01445 hold_slack_ns=0.005486 ...
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The check ``rebuilt`` finds the abstract and the six timing models equal to
those committed in 1.0.1's views/, so the layout is that of r25 and r27. Every
figure of the project's checks equals r27's, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r27
     - r29
   * - Setup at SS, hold at FF (sign-off)
     - +14.45, +5.49 ps
     - +14.45, +5.49 ps
   * - Insertion delay, skew, chain registers at SS
     - 342.4, 60.4, 17.7 ps
     - 342.4, 60.4, 17.7 ps
   * - Utilization, SLVT share
     - 55.90%, 3.10%
     - 55.90%, 3.10%
   * - Models against the block at SS, TT, FF
     - 3.7, 2.3, 1.5 ps
     - 3.7, 2.3, 1.5 ps
   * - Abutted copies on the models, worst setup and hold
     - 172.6 ps (SS), 62.8 ps (FF)
     - 172.6 ps (SS), 62.8 ps (FF)
   * - The same copies timed flat
     - 168.1 ps (SS), 65.1 ps (FF)
     - 168.1 ps (SS), 65.1 ps (FF)
   * - Scan shift, four-state run
     - passed
     - passed

The gate simulation passed 24 of 24 with the bench of 1.0.1, whose chain
driver and monitor race on one clock edge (runs/r28, section 4). On this
layout the simulator still runs the driver first, as in r27. The race stays a
known weakness of the 1.0.1 bench, and the bench of 1.1 has the fix.

3. Shift-mode setup paths of the 1.0.1 layout
=============================================

The five worst ``clk_core`` setup paths at SS in ``shift`` come from r29's
``timing/shift/SS/setup.rpt`` and are listed in the following table beside
those of r28. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Rank
     - r29 (layout of 1.0.1)
     - r28 (layout of 1.1)
   * - 1
     - +6,584.2, ``scan_in[0]`` to ``u_regs/capped_count[26]``
     - +6,570.4, engine 2 ``port_data[84]`` to ``scan_out[9]``
   * - 2
     - +6,598.1, engine 1 ``port_data[424]`` to ``scan_out[10]``
     - +6,578.8, ``spare_46_flop_clk_core`` to ``scan_out[14]``
   * - 3
     - +6,600.2, engine 1 ``partial_zero[1]`` to ``scan_out[13]``
     - +6,598.9, engine 1 ``port_data[409]`` to ``scan_out[10]``
   * - 4
     - +6,609.0, ``scan_in[7]`` to engine 0 ``read_row[360]``
     - +6,601.8, ``scan_in[1]`` to engine 0 ``generator_word[15]``
   * - 5
     - +6,610.3, ``scan_in[5]`` to engine 2 ``generator_word[17]``
     - +6,602.7, engine 1 ``generator_word[6]`` to ``scan_out[12]``

Every path runs between a scan port and the last or first flop of a chain,
and the slack is the 10 ns shift period less the port budgets. The worst fell
by 13.8 ps with the new chain ends, and stays above 6.5 ns. The worst
``pclk`` setup path in ``shift`` is ``apb_psel`` to the bridge at +5,736.1 ps
in r29 and +5,725.8 ps in r28. The hold paths at FF of both modes and the
``func`` setup paths equal those of runs/r27_worst_paths.rst.

4. Not run
==========

The release run (``--release``) was not repeated on r29, because its faults
are planted in the bench, which r27 ran on the same commit.
