==========================================
r27 Worst paths of the released layout
==========================================

1. Source
=========

The paths below come from sign-off's own timing reports (``setup.rpt`` and
``hold.rpt`` of each mode and corner, five paths for each path group) of
r27, a build of the release 1.0 flow inputs whose layout equals r25's. The
run was ``signoff run signoff/uci_sd.toml --only timing`` on that build, and
the whole sign-off run of r27 gives the same worst slacks (+14.45 ps setup,
+5.49 ps hold). Times are in ps, with the 5% derates, the uncertainty of the
specification and the parasitics that sign-off extracted.

2. Setup of ``clk_core`` at SS in ``func``
==========================================

The five worst setup paths of the ``clk_core`` group are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 32 32 10 26

   * - Start
     - End
     - Slack
     - Limited by
   * - ``g_engine[2].u_engine/u_row_datapath/metric_one[4]``
     - ``g_engine[2].u_engine/u_row_datapath/metric_zero[5]``
     - +14.4
     - search loop
   * - ``occ_tvalid`` (port)
     - ``u_loader/u_main_gate/u_icg`` (gating check)
     - +16.5
     - port budget and an early clock gate
   * - ``g_engine[2].u_engine/u_row_datapath/metric_one[4]``
     - ``g_engine[2].u_engine/u_row_datapath/metric_zero[6]``
     - +19.5
     - search loop
   * - ``g_engine[2].u_engine/u_row_datapath/metric_one[4]``
     - ``g_engine[2].u_engine/u_row_datapath/metric_zero[8]``
     - +21.2
     - search loop
   * - ``g_engine[2].u_engine/u_row_datapath/metric_one[4]``
     - ``g_engine[2].u_engine/u_row_datapath/metric_zero[4]``
     - +25.5
     - search loop

Four of the five are the decision cycle of engine 2 (stage D of the
specification, section 5). The one child's metric goes through the child
compare (``zero_first``) and the radius compare in ``u_search_ctrl``, whose
result selects the next node's starting metric, back into the zero child's
accumulator. The compare output drives 24 loads through ``place4107``. The
launch and capture registers sit behind the datapath's two clock gates, and
the capture clock arrives 43.5 ps before the launch clock (318.1 against
274.6 ps from the clock port).

.. code-block:: text

   0.3181 ^ g_engine[2].u_engine/u_row_datapath/metric_one[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.8423 v g_engine[2].u_engine/u_search_ctrl/place4107/Y (BUFx5_ASAP7_75t_R)
   1.2487 v g_engine[2].u_engine/u_row_datapath/metric_zero[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   1.2632   data required time
   0.0144   slack (MET)

The second path starts at the stream port. Its 510 ps input delay counts from
the mean register arrival (332 ps), and ``occ_tvalid`` then decides in four
gates whether the skid buffer's main register loads. The end is the enable of
that register's clock gate, whose clock pin is 196 ps from the port, about
136 ps before the mean register arrival, and which needs 40 ps of setup.

.. code-block:: text

   0.8422 v input external delay
   1.1263 v u_loader/u_main_gate/u_icg/ENA (ICGx2_ASAP7_75t_SL)
   1.2130 ^ u_loader/u_main_gate/u_icg/CLK (ICGx2_ASAP7_75t_SL)
   1.1428   data required time
   0.0165   slack (MET)

No path through an SRAM output is among the five.

3. Hold of ``clk_core`` at FF
=============================

The five worst hold paths of the ``clk_core`` group are the same in ``func``
and ``shift``, with the same slack. Four end on a scan input (``SI``), and
sign-off reports them in both modes. They are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 32 32 10 26

   * - Start
     - End
     - Slack
     - Limited by
   * - ``g_engine[1].u_engine/u_row_datapath/metric_one[2]``
     - ``g_engine[1].u_engine/u_row_datapath/q1_sum[16]`` (SI)
     - +5.5
     - scan link, capture clock 39 ps later
   * - ``g_engine[0].u_engine/g_bank[1].g_word[3].generator_word[3]``
     - ``g_engine[0].u_engine/g_bank[1].g_word[9].generator_word[17]`` (SI)
     - +5.5
     - scan link between two bank gates, capture clock 46 ps later
   * - ``u_chain/chain_out_data[39]``
     - ``g_engine[0].u_engine/u_search_ctrl/node_generator[7]`` (SI)
     - +6.1
     - scan link through one hold buffer (``hold9079``), capture clock
       42 ps later
   * - ``g_engine[2].u_engine/u_row_datapath/t1_correction[0]``
     - ``g_engine[2].u_engine/u_row_datapath/t2_carry[2]`` (D)
     - +7.5
     - carry-save stage T1 to T2, one gate, capture clock 33 ps later
   * - ``g_engine[0].u_engine/g_bank[0].g_word[8].generator_word[22]``
     - ``g_engine[0].u_engine/g_bank[0].g_word[1].generator_word[7]`` (SI)
     - +7.5
     - scan link between two bank gates, capture clock 36 ps later

Each is a short path from a register to a neighbour whose clock arrives
later, behind another clock gate or leaf, and none is a long buffer chain.
The worst ``pclk`` hold path is
the ``apb_paddr[10]`` input into ``u_bridge/hold_address[8]`` at +9.7 ps.

.. code-block:: text

   0.1868 ^ g_engine[1].u_engine/u_row_datapath/metric_one[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   0.2304 v g_engine[1].u_engine/u_row_datapath/q1_sum[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.2259 ^ g_engine[1].u_engine/u_row_datapath/q1_sum[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2249   library hold time
   0.0055   slack (MET)

4. Not read
===========

The TT corner, setup at FF, hold at SS and the ``pclk`` setup paths were
not read for this record. All of them pass in the same run.
