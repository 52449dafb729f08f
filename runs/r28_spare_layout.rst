===============================================
r28 Spare-cell layout and release build (1.1)
===============================================

1. Purpose
==========

Release 1.1 adds the spare cells of the specification, section 9.1, to the
layout of release 1.0.1. The RTL, the constraints, the outline and the pins
are those of 1.0.1. r28 builds the new layout from an empty build folder,
judges it at global route against r27 (whose layout repeats r25's), signs it
off, and runs the release bars on it.

2. Flow
=======

The flow ran in a clean clone of commit 82bafda with its build folder empty,
8 threads a stage and 12 for detailed routing. Synthesis to the finished
layout took 1 h 49 min and the views 9 min more (``make release-views``).
Detailed routing took 1 h 17 min with a peak of 29.5 GB. An earlier start of
the same flow inputs, from a copy of r27's build folder, was cut off in
detailed routing when the machine was shut down. Every figure that it reached
equals the one below.

The spare stage runs after global placement and places 83 groups. The
following table gives the plan's figures against those of the finished
layout (``final.odb``), counted by an OpenROAD query over the instances named
``spare_*`` and by the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Plan (section 9.1)
     - r28, finished layout
   * - Groups (strip, band, channels, south row)
     - 83 (14, 33, 18, 18)
     - 83 (14, 33, 18, 18)
   * - ``INVx1``
     - 166
     - 166
   * - ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XNOR2x1``,
       ``BUFx2``
     - 83 each
     - 83 each
   * - ``NAND4xp75``, ``NOR4xp75``
     - 66 each
     - 66 each
   * - ``BUFx4``
     - 33
     - 33
   * - ``SDFHx1`` (``clk_core``, ``pclk``)
     - 97 (83, 14)
     - 97 (83, 14)
   * - ``TIELOx1``, ``TIEHIx1``
     - 83 each
     - 83 each
   * - Spare cells, area
     - 1,092, 139.5 um2
     - 1,092, 139.5 um2
   * - Utilization (scripts/utilization.tcl)
     - 56.28%
     - 56.33%
   * - Clock sinks added
     - 97
     - 97 (13,121 ``clk_core`` registers)
   * - Chains 0 to 14, chain 15
     - 874 or 875, 102
     - 874 or 875, 102
   * - Cells within 8.7, 13.5, 16.7 um of a group
     - 50%, 90%, 99%
     - 50%, 90%, 99% of 67,068 logic cells
   * - Longest distance to a group
     - 23.2 um
     - 23.2 um, from a cell beside the table SRAM to ``spare_01``

The distances were measured again on the finished layout with
``scripts/spare_reach.tcl``. The plan's figures came from r27 with the draft
groups added, and the new placement gives the same percentiles.

3. Global route against r27
===========================

The plan stops the run before detailed routing if the insertion delay at
global route rises by more than 7.6 ps over r27's. The figures of the two
global routes are compared in the following table. Those of r27 were read
from its own logs and its ``grt.odb``. Clock figures are from
``scripts/check_clocks.tcl`` on ``grt.odb``, with the clock wires estimated
as the tree stage does.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r27
     - r28
   * - Placed cells, utilization after placement
     - 62,658, 53.4%
     - 63,761, 53.8%
   * - Hold buffers of the tree stage
     - 1,623
     - 1,560
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 751,236 um
     - 756,838 um
   * - M2 usage
     - 46.31%
     - 46.41%
   * - Setup before the repair
     - -39.88 ps
     - -42.75 ps
   * - Setup, hold after the repair
     - +10.44, +9.94 ps
     - +11.26, +10.01 ps
   * - Hold buffers of the global-route repair
     - 370
     - 351
   * - Insertion delay, skew, chain registers
     - 345.0, 47.6, 15.7 ps
     - 341.9, 51.3, 17.4 ps

Insertion delay fell, skew rose by 3.7 ps and the chain registers by 1.7 ps,
all within their limits, so detailed routing went ahead. Detailed routing
left 22,836, 3,453, 2,554, 137, 19, 4 and 0 violations after its passes
(r27: 22,485, 3,497, 2,487, 96, 8, 3, 3, 0). The routed repair found setup
at +17.85 ps and hold at +5.03 ps and swapped one driver for slew.

4. Sign-off and the project's checks
====================================

``signoff run signoff/uci_sd.toml --record`` on the finished layout, in a
checkout of commit 1cdbf52 with the new views in views/, passed every check
but ``gatesim``. The final netlist's runs ``chain``, ``reset_core`` and
``reset_apb`` failed at their first passing word:

.. code-block:: text

   FAIL  gatesim      21 of 24 items passed, 1064 s
   [2062.468 ns] CHECK FAILED (chain): passing word 8000e255da248443 that was never taken on chain_in
   [2069.594 ns] CHECK FAILED (chain): passing word out of order or altered: got 80013fc42216f67a, next in order 8000e255da248443

The fault was in the testbench. A passing word leaves ``chain_out`` one cycle
after ``chain_in`` takes it, so the output monitor meets it on the same
falling edge on which the input driver books it as taken. The two were
separate processes on that edge, and their order is the simulator's choice.
The runs on the RTL and on the synthesized netlist passed, so the driver ran
first there, and with the finished netlist of r28 the monitor ran first. Equivalence and the RTL check passed on
the same netlist, so the logic is that of the RTL. Commit 79fc925 runs both
in one process, driver first. With it the bench passes 16 of 16 and the gate
simulation 24 of 24 on r28 (``--only bench,gatesim``). The same race was in
the bench of release 1.0.1, whose netlists happened to run the driver first.

``make signoff`` then ran in the clean clone, updated to commit bbd5f3e,
which adds the bench fix, the new views and the recorded figures. Every
stage found its inputs unchanged, and the target ran the sign-off run and
the project's checks in 43 min 25 s, with status 0.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 891 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_engine_interval_cycles=1042 synth_cells=62610 die_area_um2=37631
     core_area_um2=36774 cell_area_um2=10900 wire_length_um=6.2636e+05 power_mw=43.502
     period_ns=1.0172 setup_slack_ns=0.018664 hold_slack_ns=0.005032 ...
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

The release run, ``signoff run signoff/uci_sd.toml --release -j 8 --out
build/signoff_release`` in the same checkout, ran beside it and took
35 min 14 s. It planted the thirteen bench faults of the configuration, and
the bench caught each.

.. code-block:: text

   PASS  faults       13 of 13 items passed, 373 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uci_sd: 31 passed; not applicable: frozen, antenna, levels

Coverage is 98.8% of lines and 98.7% of branches, and the mutant check
catches 28 of 30 and 17 of 20, with the five survivors of r26. The static
drop is 0.81% on VDD and 1.23% on VSS at the workload's 43.5 mW. The
project's checks in ``make signoff`` gave the following, against r27.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Check
     - Limit
     - r27
     - r28
   * - Insertion delay, skew, north and south chain registers at SS
     - 350, 80, 20 ps
     - 342.4, 60.4, 17.7 ps
     - 329.1, 48.2, 11.4 ps
   * - Utilization
     - 55 to 57%
     - 55.90%
     - 56.33%
   * - SLVT share
     - 25%
     - 3.10% of 67,083 cells
     - 3.11% of 68,160 cells
   * - Floorplan and spare rules on ``final.odb``
     - every item
     - not run
     - all passed
   * - Scan shift, 16 chains
     - no wrong bit
     - 0 of 64 bits wrong, 13,126 flops
     - 0 of 64 bits wrong, 13,223 flops
   * - Four-state run
     - no unknown control output
     - passed
     - passed
   * - Models against the block at SS, TT, FF
     - 5 ps
     - 3.7, 2.3, 1.5 ps
     - 3.5, 2.2, 1.4 ps
   * - Abutted copies on the models, worst setup and hold
     - 0 ps
     - 172.6 ps (SS), 62.8 ps (FF)
     - 197.5 ps (SS), 62.1 ps (FF)
   * - The same copies timed flat, worst setup and hold
     - 0 ps
     - 168.1 ps (SS), 65.1 ps (FF)
     - 192.9 ps (SS), 64.4 ps (FF)

The insertion delay fell by 13.3 ps, and the routed tree came out 12.8 ps
below its global-route estimate, against 2.6 ps in r27. The chain's worst
hold between copies fell by 0.7 ps on the models and flat. It moved with the
arcs of the re-placed chain stage, whose clock-to-output and hold figures
changed by up to 12 ps at FF (section 7), and stays above 62 ps.

5. Worst paths against r27
==========================

The paths below come from sign-off's own reports of the record run (five
paths a group). r27's are those of runs/r27_worst_paths.rst. Times are in ps.

The five worst ``clk_core`` setup paths at SS in ``func`` are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Rank
     - r27
     - r28
   * - 1
     - +14.4, engine 2 decision loop, ``metric_one[4]`` to ``metric_zero[5]``
     - +18.7, ``occ_tvalid`` to the gating check of the loader's main clock
       gate
   * - 2
     - +16.5, ``occ_tvalid`` to the same gating check
     - +27.2, engine 0 decision loop, ``metric_one[20]`` to
       ``node_generator[17]``
   * - 3
     - +19.5, engine 2, ``metric_one[4]`` to ``metric_zero[6]``
     - +31.9, engine 2, ``metric_one[4]`` to ``metric_zero[8]``
   * - 4
     - +21.2, engine 2, ``metric_one[4]`` to ``metric_zero[8]``
     - +32.5, engine 2, ``metric_zero[22]`` to ``node_codeword[10]``
   * - 5
     - +25.5, engine 2, ``metric_one[4]`` to ``metric_zero[4]``
     - +33.8, engine 2, ``metric_zero[22]`` to ``node_codeword[8]``

Setup gained 4.3 ps. The decision loops of the engines are the same logic as
in r27, placed again, and none is now within 27 ps. The stream-valid gating
check is the worst path, as the specification's table of endpoints below
40 ps expected.

In ``shift`` the worst ``clk_core`` setup paths at SS run to and from the
scan ports with more than 6.5 ns to spare: ``port_data[84]`` of engine 2 to
``scan_out[9]`` at +6,570.4, the spare flop ``spare_46_flop_clk_core`` to
``scan_out[14]`` at +6,578.8, and three more up to +6,602.7. r27's shift
setup paths were not recorded, and its build folder did not survive. r29
rebuilt the 1.0.1 layout from its commit and gives them: the worst is
``scan_in[0]`` to ``u_regs/capped_count[26]`` at +6,584.2, so the worst
shift setup path fell by 13.8 ps. The two lists are compared in
runs/r29_release_1_0_1_rebuild.rst, section 3.

The five worst ``clk_core`` hold paths at FF are the same in ``func`` and
``shift``, with the same slack, and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Rank
     - r27
     - r28
   * - 1
     - +5.5, engine 1 ``metric_one[2]`` to ``q1_sum[16]`` (SI)
     - +5.0, ``spare_57_flop_clk_core`` to engine 1 ``port_data[453]`` (SI)
   * - 2
     - +5.5, engine 0 bank 1 ``generator_word[3]`` to ``generator_word[17]``
       (SI)
     - +5.6, ``spare_79_flop_clk_core`` to engine 1 ``q1_sum[16]`` (SI)
   * - 3
     - +6.1, ``chain_out_data[39]`` to engine 0 ``node_generator[7]`` (SI)
     - +5.7, engine 0 bank 1 ``generator_word[3]`` to ``generator_word[17]``
       (SI)
   * - 4
     - +7.5, engine 2 ``t1_correction[0]`` to ``t2_carry[2]`` (D)
     - +6.8, loader ``row_data[418]`` to engine 2 ``port_data[418]``
   * - 5
     - +7.5, engine 0 bank 0 ``generator_word[22]`` to ``generator_word[7]``
       (SI)
     - +7.4, loader ``row_data[7]`` to engine 2 ``port_data[7]``

Hold fell by 0.5 ps, to +5.0 ps. The two worst paths are scan links from a
spare flop to its successor on the chain. A spare flop hangs on an ungated
leaf, and the successor sits behind a clock gate, so it is clocked later:

.. code-block:: text

   0.2036 ^ spare_57_flop_clk_core/CLK (SDFHx1_ASAP7_75t_L)
   0.2473 v hold8239/Y (BUFx2_ASAP7_75t_R)
   0.2477 v g_engine[1].u_engine/u_row_store/port_data[453]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.2325 ^ g_engine[1].u_engine/u_row_store/port_data[453]$_DFF_P_/CLK (via u_write_gate)
   0.0050   slack (MET)

The repairs before routing put one hold buffer on each link, with their
margin of 10 ps on estimated wires. Extraction left +5.0 and +5.6 ps, above
the routed repair's margin of 2 ps, so that repair added nothing. The
specification (section 9.1.5) expects this case for a used spare
flop that feeds a gated bank. The ``pclk`` hold paths start at +9.4 ps
(``apb_paddr[10]``), as in r27.

6. Floorplan check on the spare plan
====================================

``flow/check_floorplan.tcl`` holds the spare plan on the database where the
spares are first placed (``spares.odb``), on the stitched one that CI checks
(``scan_stitch.odb``) and on the finished one (``final.odb``). On
``spares.odb`` the chains are not yet stitched, so ``scan_chains`` and
``spare_chains`` fail there as they must, and every other spare item passes.
On ``scan_stitch.odb`` and ``final.odb`` every item passes, with the flops
dont_touch on the routed database:

.. code-block:: text

   PASS   spare_groups           83 of 83 planned groups, 1092 cells; missing: , unplanned:
   PASS   spare_kinds            groups with other kinds: , other flavours:
   PASS   spare_grid             pitch 20.0 um; cells off their site: , not fixed:
   PASS   spare_ties             spare inputs not on a tie cell of their group: 0
   PASS   spare_outputs          spare gate outputs with a load: 0
   PASS   spare_protection       routed, flops included; not dont_touch: 0
   PASS   spare_chains           spare flops off a chain or loaded beyond it: 0
   PASS   spare_clocks           spare flops not on an ungated leaf of their clock: 0

The first run of the check on ``final.odb`` stopped with a Tcl error in the
item for signal wires above M7, which called a method that ``dbWire`` does
not have. The check had never run on a routed database before. Commit
1cdbf52 decodes each wire's layers instead. The fault scripts show the check
refusing a database with one group removed (``spare_groups``), one spare
output loaded (``spare_outputs``), one flop untied (``spare_ties``), one
chain pin moved (``chain_offsets``) and a signal wire on M8
(``signal_wires``).

7. Views
========

The abstract equals that of 1.0.1 byte for byte, and the pin tables that
``scripts/pin_table.tcl`` writes from r28's ``pdn.odb`` equal doc/pins.rst.
All 901 arcs of each timing model changed, because the cells were placed
again. ``scripts/liberty_diff.py`` gives the largest change at SS as
+54.5 ps on the clock-to-output of ``scan_out[14]``, and on the functional
ports as -49.1 ps on that of ``chain_out_valid`` and -43.8 ps on the setup
of ``chain_in_valid``. The integration notes give the changes by bus.

8. Not run
==========

TT is timed with the models only, not flat, as in 1.0. The IR drop and power
rest on the bench's workload at TT and on the SRAMs' assumed power, and
every figure through an SRAM rests on its typical-only view. No spare cell
was used in a trial fix in r28. r30 later made three of the plan's fixes on
a copy of this layout and routed them, and the other fix delays of the
specification remain estimates from ``scripts/spare_wire.tcl``.

9. Setup margins for metal fixes
================================

The specification (section 9.1.5) names the endpoints where a spare gate
cannot be added. Its table was first made on r27, and was made again on
r28's finished database with sign-off's SS extraction
(``scripts/setup_margins.tcl``, 1 min 39 s on 4 threads), since any metal
fix of release 1.1 is made on this layout:

.. code-block:: text

   Endpoints with setup slack below      20 ps  40 ps  60 ps  80 ps
   engine 0 u_row_datapath                   0      0      0      8
   engine 0 u_search_ctrl                    0      1      3     47
   engine 1 u_row_datapath                   0      0      0      5
   engine 1 u_search_ctrl                    0      3     20     68
   engine 2 u_row_datapath                   0      3     18     59
   engine 2 u_search_ctrl                    0      7     75    309
   u_loader                                  1      1      1      1
   Endpoints within 80 ps: 497

Against r27, the endpoints below 40 ps fell from 31 to 15 and those below
60 ps from 187 to 117, in line with the 4.3 ps of setup gained. Below
20 ps only the loader's stream-valid gating check remains, where r27 also had
two endpoints of engine 2's decision loop.
