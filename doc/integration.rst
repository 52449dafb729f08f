==========================
uci_sd integration notes
==========================

1. Macro
========

``uci_sd`` is an ASAP7 hard macro that runs its core at 983.04 MHz. Six copies
are placed in a column beside the PUSCH demapper, abutted north to south, and
pass their results up a shared result chain (specification, section 1). The
macro has one supply pair (VDD, VSS) and two asynchronous clocks.

2. Views
========

``make views`` runs after ``make finish`` and writes the hand-off views of the
finished layout into build/flow. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``uci_sd.lef``
     - Abstract with size, signal pins, M9 supply pins and obstructions
   * - ``uci_sd.v``
     - Routed netlist without tap, filler and decap cells
   * - ``uci_sd.sdc``
     - Functional-mode constraints as the block was timed, propagated clocks
   * - ``uci_sd.spef``
     - Parasitics of the routed block, extracted by the finishing stage
   * - ``final.gds``
     - Layout with the standard cells merged in, written by ``make finish``
   * - ``uci_sd_ss.lib``, ``uci_sd_tt.lib``, ``uci_sd_ff.lib``
     - Late timing model of each corner
   * - ``uci_sd_ss_early.lib``, ``uci_sd_tt_early.lib``,
       ``uci_sd_ff_early.lib``
     - Early timing model of each corner

Each corner is written in an OpenROAD session of its own, because with several
corners loaded the fast model took the slow clock-to-output. The abstract,
netlist, constraints and parasitics do not depend on the corner and come with
the SS session.

The late model of a corner is read as its maximum library and the early model
as its minimum library. In OpenSTA this is done as follows.

::

  read_liberty -max uci_sd_ss.lib
  read_liberty -min uci_sd_ss_early.lib

Two models are needed because a Liberty arc holds one delay, and the earliest
clock-to-output often comes from another register or clock edge than the
latest. Every check and clock-to-output arc of the functional ports is set
from the routed block's worst path at that port and transition. The scan ports
keep the arcs of the model writer, since they are false paths in operation.

The clock-to-output delays are nominal. The top level applies its usual 5%
on-chip variation derates to the macro like any cell (early 0.95, late 1.05),
and this gives back the block's own figures. The setup and hold checks already
hold the block's derates, because a top level derates no check. All figures
were taken with the constraints' ``BUFx2_ASAP7_75t_R`` on each input and
10 fF on each output. The arcs leave out the delay of those drivers, because
in use the top level's own driver meets the model's pin in their place.

3. Outline and pins
===================

The die is 249.696 x 156.060 um (1.6:1) with its long sides north and south
(runs/r07). Its height is a whole number of row pairs of 0.54 um, so the rails
of copies abutted north and south alternate across the joint as they do
inside. The abstract obstructs M1 to M8 over the whole die, M8 because it
holds the landing pads of the supply via stacks. Top-level routes can cross
the macro on M9 between the straps only.

Pins are placed as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Pins
     - Edge
     - Layer
   * - ``clk_core``, ``pclk``, ``rst_core_n``, ``presetn``, ``scan_*``
     - west, south part above the table SRAM
     - M4, M6
   * - ``occ_*``
     - west, central band
     - M4, M6
   * - ``apb_*``
     - west, north part
     - M4, M6
   * - ``chain_in_data``, ``chain_in_valid``, ``chain_in_ready``
     - south
     - M5
   * - ``chain_out_data``, ``chain_out_valid``, ``chain_out_ready``
     - north
     - M5
   * - ``VDD``, ``VSS``
     - M9 straps over the die
     - M9

The east edge has no pins. The 66 chain pins of each edge sit in the west
strip east of the table SRAM, 0.024 x 0.288 um at a pitch of 0.192 um. Bit i
of ``chain_in_data`` on the south edge and bit i of ``chain_out_data`` on the
north edge have identical x offsets, and the same holds for the two valid pins
and the two ready pins. A copy placed on top of another in the same
orientation therefore meets the chain pins of the copy below without a route.

The column is connected as follows.

* The bottom copy ties ``chain_in_valid`` low.
* The top copy's ``chain_out_*`` ports carry the column's results to the top
  level.
* The ``rst_core_n`` inputs of all copies in a column are driven together. A
  core reset drops the content of the copy's chain stage along with its
  searches, partial occasions and waiting results (interface reference,
  section 7.1), so a copy reset on its own would lose words passing up the
  column.

4. Power
========

The cell rows have VDD and VSS rails on M1 and M2. They are fed from straps on
M9 alone, which run north to south with via stacks down to the rails and to the
SRAM supply pins on M4. The straps are the supply pins of the abstract. An M8
strap would run along the rails and block the via stacks beneath it, so the
grid has none.

The straps are 1.6 um wide at a pitch of 10.8 um per net, with the first at an
offset of 3.0 um (flow/settings.tcl). VDD and VSS straps alternate half a pitch
apart, 23 of each net (runs/r11). Pitch and offset are the same on every copy,
so the straps of a column line up and the top-level grid can drop onto them at
any copy. The exact positions are those of the supply pins in ``uci_sd.lef``.

The static IR drop of the routed macro is 2.00% on VDD (14.0 mV) and 1.10% on
VSS at TT, with 43.1 mW from the bench's workload (runs/r16). The limit is 3%
per rail. These figures start at the M9 straps. The top level's own drop to
the straps adds to them.

5. Clocks
=========

The two clocks are asynchronous to each other, and all crossings between them
are inside the macro. In ``func`` mode (``scan_en`` at 0) ``clk_core`` has a
period of 1017.25 ps and ``pclk`` of 10 ns. In ``shift`` mode (``scan_en`` at
1) both have a period of 10 ns. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in both modes.

The ``clk_core`` tree figures below are the routed, extracted ones of
runs/r16 at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure at SS
     - Limit
     - Routed (runs/r16)
   * - Latest register arrival
     - 350 ps
     - 346.1 ps
   * - Mean register arrival, as sign-off reports it
     -
     - 325.9 ps
   * - Skew over the registers
     - 80 ps
     - 44.5 ps
   * - North and south chain registers
     - 20 ps
     - 9.7 ps

The models count their arcs from the ``clk_core`` pin, so the macro's tree
delay is inside them. The top level balances its tree to the latency the views
give. It delivers ``clk_core`` to the pins of all copies of a column at the
same time, and it treats each pin as a sink with the macro's insertion delay
so that its own registers at the ports are clocked near the macro's mean
arrival. The port budgets count from that arrival (section 6). The clock pins
also carry the model writer's minimum and maximum clock tree path arcs, which
flow/views.tcl leaves as written. runs/r16 gives no figure for the ``pclk``
tree.

6. Port timing
==============

The budgets below are the delays outside the macro that its constraints
allow, counted from the mean clock arrival at the macro's registers
(specification, section 7). The top level must fit its part of each path
within them. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load
10 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 22 26 20

   * - Ports
     - Clock
     - Delay in and out
     - Minimum
   * - ``occ_*``
     - ``clk_core``
     - 510 ps
     - 0
   * - ``chain_*``
     - ``clk_core``
     - 355 ps
     - 0
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 0
   * - ``scan_in``, ``scan_out``, shift mode
     - ``clk_core``, ``pclk`` (chain 15)
     - 3 ns
     - 0

The scan ports are false paths in ``func`` mode. ``rst_core_n`` and
``presetn`` reach only the first stage of their synchronizers and are bounded
to one ``clk_core`` period (1017.25 ps) with no hold check. Between abutted
copies the chain budget is covered by the two-copy check of section 7.

7. Model checks
===============

``make check-models`` runs after ``make views`` and fails if either of its two
parts fails. ``make signoff`` runs it as well.

``scripts/check_models.tcl`` runs once per corner. It times the routed block
from ``final.odb`` with ``uci_sd.spef``, and then a wrapper that holds one
model instance, read as above, under the same functional constraints. For
each chain, occasion and APB port it compares the setup and hold of an input,
or the latest and earliest clock-to-output of an output. A difference over
5 ps, or a figure found in one view only, is a miss. Scan, clock and reset
ports are left out.

``scripts/check_abutted.tcl`` joins two copies of the models at each of SS, TT
and FF. The upstream ``chain_out_*`` ports drive the downstream ``chain_in_*``
ports, and the downstream ``chain_in_ready`` returns to the upstream
``chain_out_ready``, with 3 fF on each joint net. ``clk_core`` reaches both
copies from one undriven port as a propagated clock, so each model keeps its
tree delay. Clock uncertainty and derates are those of the constraints. The
worst setup and hold slack over the 66 chain endpoints must be at least 0 ps.
On the views of runs/r16 both parts pass. The models differ from the block by
at most 3.3 ps at SS, 1.7 ps at TT and 1.3 ps at FF, and the abutted copies
have a worst hold slack of 62.2 ps at FF.

8. Status
=========

The macro is not signed off. The whole sign-off run on the layout of
runs/r16 gives SIGNOFF PASS and the clock tree meets its limits, but the
project's own check of utilization misses its target. signoff/pending lists
the miss with its figure, and the README gives the open items. The clock, IR
and model figures above are those of runs/r16.
