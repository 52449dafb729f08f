===========
uci_sd runs
===========

Every run that decided something has a record in this folder. The table
lists them with the stage each reached. Timing is at the SS corner. A dash
means that the stage did not give the figure. Every run number in use has a
row. r17 was stopped in detailed routing and is described in the record of
r16. No figure, report or commit was kept under the numbers r22 and r24, so
their rows are empty.

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 10 10 10 10 10 8

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core (um2)
     - Record
   * - r01
     - synthesis, 4 engines
     - –
     - –
     - –
     - –
     - –
     - –
     - r01_first_synthesis.rst
   * - r02a
     - placement, 4 engines
     - 0.0
     - 0
     - –
     - –
     - –
     - 47,106
     - r02_placement.rst
   * - r02
     - placement, 3 engines
     - +19.3
     - 0
     - –
     - –
     - –
     - 38,096
     - r02_placement.rst
   * - r03
     - sources' sign-off and CI
     - –
     - –
     - –
     - –
     - –
     - –
     - r03_checks_and_ci.rst
   * - r04
     - clock tree, 3 engines
     - +0.8
     - 0
     - −10.2
     - –
     - –
     - 38,096
     - r04_clock_tree.rst
   * - r05
     - clock tree, chains by clock branch
     - −4.6
     - −5
     - +9.9
     - –
     - –
     - 38,096
     - r05_chains_and_tree.rst
   * - r06
     - detailed route
     - +1.0
     - 0
     - +4.8
     - 0
     - 0 after six passes
     - 38,096
     - r06_routing.rst
   * - r07
     - RTL freeze and outline
     - –
     - –
     - –
     - –
     - –
     - 38,096
     - r07_freeze_and_outline.rst
   * - r08
     - whole sign-off run, routed
     - −9.0
     - −38
     - −50.9 (shift), −9.5 (FF)
     - 0
     - 0
     - 38,096
     - r08_whole_signoff.rst
   * - r09
     - routed setup repair, views, whole sign-off run
     - +7.4
     - 0
     - −50.9 (shift), −9.5 (FF)
     - 0
     - 0
     - 38,096
     - r09_routed_repair.rst
   * - r10
     - clock tree rework, tree stage only
     - +3.6
     - 0
     - +10.0
     - –
     - –
     - 38,096
     - r10_clock_tree_rework.rst
   * - r11
     - clean rebuild, routed repair, whole sign-off run
     - +11.0
     - 0
     - −33.9 (shift), met (func)
     - 0
     - 0
     - 38,096
     - r11_routed_hold_repair.rst
   * - r12
     - routed slew repair, whole sign-off run
     - +12.4
     - 0
     - −33.9 (shift), met (func)
     - 0
     - 0
     - 38,096
     - r12_routed_slew_repair.rst
   * - r13
     - clean rebuild, scan-input hold at global route, whole sign-off run
     - +6.6
     - 0
     - −1.0 (shift), +2.1 (func)
     - 0
     - 0
     - 38,096
     - r13_scan_hold_route.rst
   * - r14
     - clean rebuild, scan-input margin, routed delay buffers (stopped), whole sign-off run
     - +11.8
     - 0
     - −2.0 (shift), +2.6 (func)
     - 0
     - 0
     - 38,096
     - r14_routed_buffer_trial.rst
   * - r15
     - global route onward, scan-input margin 40 ps, whole sign-off run (SIGNOFF PASS)
     - +8.6
     - 0
     - +2.1 (shift and func)
     - 0
     - 0
     - 38,096
     - r15_scan_margin_route.rst
   * - r16
     - clock tree onward, clock balance on a global route, whole sign-off run (SIGNOFF PASS)
     - +8.8
     - 0
     - +5.4 (shift and func)
     - 0
     - 0
     - 38,096
     - r16_clock_balance_route.rst
   * - r17
     - 20 ps more chain-input margin at global route, stopped in detailed routing
     - –
     - –
     - –
     - –
     - –
     - 38,096
     - r16_clock_balance_route.rst
   * - r18a
     - 56% outline, engine 2 west, global route (stopped)
     - +10.1
     - 0
     - +9.6
     - 0
     - –
     - 36,774
     - r18_outline_candidates.rst
   * - r18b
     - 56% outline, engine 2 in the middle, global route (stopped)
     - +10.1
     - 0
     - +5.7
     - 0
     - –
     - 36,774
     - r18_outline_candidates.rst
   * - r19
     - global route; detailed routing cut off in its third pass
     - +10.1
     - 0
     - +8.5
     - 0
     - –
     - 36,774
     - r19_flow_timing.rst
   * - r20
     - global route, then stopped in detailed routing for the APB bridge fix
     - +10.1
     - 0
     - +8.5
     - 0
     - –
     - 36,774
     - r21_signoff_56pct.rst
   * - r21
     - whole ``make signoff``, 56% outline, APB bridge fix
     - +14.4
     - 0
     - +5.5
     - 0
     - 0
     - 36,774
     - r21_signoff_56pct.rst
   * - r22
     - no run recorded under this number
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - r23
     - finishing stage again (port net names), views and sign-off
     - +14.4
     - 0
     - +5.5
     - 0
     - 0
     - 36,774
     - r21_signoff_56pct.rst
   * - r24
     - no run recorded under this number
     - –
     - –
     - –
     - –
     - –
     - –
     - –
   * - r25
     - whole ``make signoff`` of commit 3fcc702 and the release run (SIGNOFF PASS), release 1.0
     - +14.4
     - 0
     - +5.5
     - 0
     - 0
     - 36,774
     - r25_release.rst
   * - r26
     - bench runs for the concurrent-request rules, sign-off of the sources
     - –
     - –
     - –
     - –
     - –
     - –
     - r26_concurrent_rules.rst
   * - r27
     - rebuild of the release 1.0 layout, whole ``make signoff`` and release run of release 1.0.1
     - +14.4
     - 0
     - +5.5
     - 0
     - 0
     - 36,774
     - r27_release_1_0_1.rst, r27_worst_paths.rst
   * - r28
     - spare-cell layout from an empty build folder, whole ``make signoff`` of commit bbd5f3e and the release run (SIGNOFF PASS), release 1.1
     - +18.7
     - 0
     - +5.0
     - 0
     - 0
     - 36,774
     - r28_spare_layout.rst
   * - r29
     - rebuild of release 1.0.1 from commit 661a8da in a clean clone, whole ``make signoff`` (SIGNOFF PASS, every figure equal to r27's)
     - +14.4
     - 0
     - +5.5
     - 0
     - 0
     - 36,774
     - r29_release_1_0_1_rebuild.rst
   * - r30
     - trial metal fix with 15 spare cells on a copy of r28's finished layout, detailed route and extraction (not signed off)
     - +19.4
     - 0
     - +5.7
     - –
     - 0
     - 36,774
     - r30_spare_trial_fix.rst
   * - r31
     - release 1.2 metal fix with 36 spare cells on r28's finished layout, incremental detailed route, views, sign-off of signoff/uci_sd_eco1.toml (SIGNOFF PASS) and the project's checks, not yet a release
     - +17.5
     - 0
     - +5.3
     - –
     - 0
     - 36,774
     - r31_metal_fix_1_2.rst
   * - r32
     - release 1.2: the fix's release run on r31's build on four cores, then ``make signoff`` from a clean checkout (1.1 and the fix, both sign-off runs and every project check) and the release run on that build
     - +17.5
     - 0
     - +5.3
     - –
     - 0
     - 36,774
     - r32_release_1_2.rst
   * - r33
     - sign-off's faults check with ``reset_hold_core`` on the sources of releases 1.1 and 1.2, caught by ``reset_core`` in both
     - –
     - –
     - –
     - –
     - –
     - –
     - r33_reset_hold_core.rst
   * - r34
     - release 1.3: the flow from an empty build folder in a clean clone to the views, then ``make signoff`` and the release run with 24 bench faults
     - +25.2
     - 0
     - +4.2
     - 0
     - 0
     - 36,774
     - r34_release_1_3.rst
   * - r35
     - release 1.3: repair, finishing and views again on r34's routed database with the chain clock step and the model fit at the pin's load, then ``make signoff`` and the release run
     - +25.2
     - 0
     - +3.7
     - 0
     - 0
     - 36,774
     - r35_chain_clock_models.rst
   * - r36
     - release 1.4: the flow from an empty build folder in a clean clone to the views, the repair stage again after its hold loop was mended, then ``make signoff`` and the release run with 27 bench faults
     - +6.7
     - 0
     - +1.8
     - 0
     - 0
     - 36,774
     - r36_release_1_4.rst
   * - r37
     - release 1.4.1: the flow from an empty build folder in a clean clone to the views, equal to r36, then ``make signoff`` with the bench phase capped result at a core reset and the release run with 28 bench faults
     - +6.7
     - 0
     - +1.8
     - 0
     - 0
     - 36,774
     - r37_release_1_4_1.rst
