==========================
uci_sd integration notes
==========================

1. Macro
========

``uci_sd`` is an ASAP7 hard macro that runs its core at 983.04 MHz. Six copies
are placed in a column beside the PUSCH demapper, abutted north to south, and
pass their results up a shared result chain (specification, section 1). The
macro has one supply pair (VDD, VSS) and two asynchronous clocks.

This document describes release 1.4, whose layout carries spare cells for
metal-only fixes (specification, section 9.1). The routed, clock, drop,
scan-chain and model figures of sections 2 to 11 come from r28, the release
build of 1.1, and sections 14 and 15 give those of r35 and r36, the release
builds of 1.3 and 1.4, where they moved. The outline, pin, grid and
obstruction figures were read from the databases of r21, a build of the
current outline, and r28, r35 and r36 have the same pins, grid and
abstract. The power grid database holds the pins placed at floorplan
together with the supply pins. Sections 12 to 15 give what changed for an
integrator in releases 1.1 to 1.4.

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
     - Abstract with size, signal pins, M8 and M9 supply pins and
       obstructions
   * - ``uci_sd.v``
     - Routed netlist without tap, filler and decap cells
   * - ``uci_sd_func.sdc``, ``uci_sd_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes as the block was
       timed, propagated clocks
   * - ``uci_sd.spef``
     - Parasitics of the routed block, extracted by the finishing stage
   * - ``uci_sd.gds``
     - Layout with the standard cells merged in, a copy of the finishing
       stage's ``final.gds``
   * - ``uci_sd_ss.lib``, ``uci_sd_tt.lib``, ``uci_sd_ff.lib``
     - Late timing model of each corner
   * - ``uci_sd_ss_early.lib``, ``uci_sd_tt_early.lib``,
       ``uci_sd_ff_early.lib``
     - Early timing model of each corner

Each corner is written in an OpenROAD session of its own, because with several
corners loaded the fast model took the slow clock-to-output. The abstract,
netlist, functional constraints, parasitics and GDS do not depend on the
corner and come with the SS session. The shift-mode constraints are written in
a session of their own, because a second reading of the constraints adds to the
first. The abstract and the six models of a release are also kept in views/
(``make release-views``), and sign-off compares them with the ones that
``make views`` has just built.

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

3. Outline and column
=====================

The die is a rectangle of 1.6:1 with its long sides north and south and a core
margin of 1.08 um on every side (specification, section 9). Its figures, read
from the power grid database of r21, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die, width by height
     - 245.376 x 153.36 um (37,630 um2)
   * - Core
     - 1.08 to 244.296 um in x, 1.08 to 152.28 um in y
   * - Height in row pairs of 0.54 um
     - 284
   * - Height in M4 pitches of 0.048 um
     - 3,195
   * - Column pitch
     - 153.36 um
   * - Column of six copies, width by height
     - 245.376 x 920.16 um
   * - Orientation
     - R0 for every copy

Every copy is placed in R0 at the same x, and copy n of the column (0 at the
bottom) has its origin n x 153.36 um above that of copy 0. A mirrored copy
cannot take part. Mirrored about the x axis, it would have its ``chain_in``
pins on the north edge, facing those of the copy above. Mirrored about the y
axis, it would have its pins on the east edge and its chain pins at 245.376 um
less their offsets, away from those of its neighbours.

The column's origin must lie on a multiple of 0.048 um in x and in y from the
chip's origin. The M4 and M5 tracks of the platform have that pitch with an
offset of 0.012 um, and the macro's west pins sit on its M4 tracks and its
chain pins on its M5 tracks. Because the height is a whole number of M4
pitches, the west pins of every copy then lie on the chip's M4 tracks.

The cell rows of a copy run from a VSS rail at the bottom of the core to a VSS
rail at its top. The height is a whole number of row pairs, so the rails of
two abutted copies alternate across the joint with the same phase as inside
a copy, 2.16 um (four row pairs) from the top VSS rail of the lower copy to
the bottom VSS rail of the upper one.

The chain pins of the north and south edges are at identical x offsets (table
of section 4). Bit i of ``chain_out_data`` on the north edge of a copy and bit
i of ``chain_in_data`` on the south edge of the copy above meet across the
joint, and so do the two valid pins and the two ready pins. The pin shapes
reach the die edge, so the pins of abutted copies touch and the chain nets of
a joint need no wire.

The chain and the shared inputs of the column are connected as the following
table gives.

.. list-table::
   :header-rows: 1
   :widths: 24 24 28 24

   * - Ports
     - Bottom copy
     - Between copies
     - Top copy
   * - ``chain_in_valid``
     - Tied low
     - From ``chain_out_valid`` of the copy below
     - As between copies
   * - ``chain_in_data[63:0]``
     - Value free, tied to any constant
     - From ``chain_out_data`` of the copy below
     - As between copies
   * - ``chain_in_ready``
     - Left open
     - To ``chain_out_ready`` of the copy below
     - As between copies
   * - ``chain_out_valid``, ``chain_out_data[63:0]``
     - As between copies
     - To ``chain_in_*`` of the copy above
     - To the top level, the column's results
   * - ``chain_out_ready``
     - As between copies
     - From ``chain_in_ready`` of the copy above
     - Driven by the top level, high when it takes every word
   * - ``rst_core_n``
     - One net for the column
     - One net for the column
     - One net for the column
   * - ``clk_core``
     - Same arrival at every copy
     - Same arrival at every copy
     - Same arrival at every copy

The chain stage reads ``chain_in_data`` only in a cycle in which
``chain_in_valid`` is high, so the data pins of the bottom copy carry no
meaning. The ``rst_core_n`` inputs of a column are driven together, because a
core reset drops the content of the copy's chain stage along with its
searches, partial occasions and waiting results (interface reference,
section 7.1), and a copy reset on its own would lose words passing up the
column.

4. Pins
=======

The pins are placed at floorplan, and the power grid stage adds the supply
pins. The signal pins of the floorplan and power grid databases of r21 are the
same. The tables below were generated by ``scripts/pin_table.tcl`` from the
power grid database of r21, the first stage that has the supply pins.

.. include:: pins.rst

The west edge holds 397 pins on M4 in three groups from south to north: the
clocks, resets and scan ports above the table SRAM, the occasion stream, and
APB. The pins of a bus are not placed in bit order, so the chip takes each
pin's position from the abstract. The 66 chain pins of each edge are on M5 in
the strip east of the table SRAM, in bit order. The east edge has no pins.

5. Power
========

The cell rows have VDD and VSS rails on M1 and M2. M9 straps run north to
south with via stacks two cuts wide down to the rails and to the SRAM supply
pins on M4. M8 straps run east to west, each midway between a VSS and a VDD
rail, and join the grid where they cross an M9 strap of their net. They stop
at the SRAM halos. The M8 and M9 straps are the supply pins of the abstract,
and their widths, pitches and offsets are those of the supply table of
section 4.

In the power grid database of r21 the first VSS strap is centred 3.0 um from
the core edge on M9 and 0.675 um from it on M8, and every VDD strap lies half a
pitch (5.4 um) east of or above a VSS strap. The core edge lies 1.08 um from
the die origin on every copy, so the M9 straps of a column share their x
offsets and form lines from the bottom copy to the top one.

The supply pins of a copy end inside its die and do not touch those of the
next copy, so the chip's grid must reach every copy. It drops onto the M9
pins, either with its own M9 straps at the same x laid over them or through V9
from straps above. It can also land on the M8 pins through V8 from its own M9
straps between those of the macro, because M9 is not obstructed there. The M8
straps keep their offsets from the south edge of each copy, and the die height
is not a whole number of their pitch. The top strap of a net in one copy and
the bottom strap of that net in the copy above therefore lie 12.96 um apart.

The static IR drop of the routed macro is 0.81% on VDD (5.7 mV) and 1.23% on
VSS (8.6 mV) at TT, with 43.5 mW from the bench's workload (r28). The limit is
3% per rail. These figures start at the M9 supply pins, fed over their whole
length, and the top level's own drop to the pins adds to them, so the 3% is
shared between the macro and the chip.

6. Blockages
============

The abstract obstructs every layer below M9 as the following table gives
(``flow/views.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Layer
     - Obstruction
     - Use by the chip
   * - M1 to M7
     - The whole die, 0 0 to 245.376 153.36 um
     - No route over the macro. Routes reach the signal pins at the die
       edge only.
   * - M8
     - The whole die outside the M8 supply pins, because M8 also holds the
       landing pads of the grid's via stacks
     - The M8 supply pins only
   * - M9
     - None
     - Routes and straps between the M9 supply pins

The macro needs no halo. Its cells, rails and straps stay inside the core,
1.08 um from the die edge, so only the signal pins reach the edge. Chip cells
and routes can come up to the die, with the spacing to pins and obstructions
that the kit's rules give for any block. The chip must leave room along the
west side of the column for M4 routes to the 397 west pins of each copy, and
at the two ends of the column for the chain pins of the top copy and the ties
of the bottom copy.

7. Clocks
=========

The two clocks are asynchronous to each other, and all crossings between them
are inside the macro. In ``func`` mode (``scan_en`` at 0) ``clk_core`` has a
period of 1017.25 ps and ``pclk`` of 10 ns. In ``shift`` mode (``scan_en`` at
1) both have a period of 10 ns. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in both modes.

The ``clk_core`` tree figures of the following table are the routed,
extracted ones of r28 at SS, measured by ``scripts/check_clocks.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure at SS
     - Limit
     - Routed (r28)
   * - Latest register arrival
     - 350 ps
     - 329.1 ps
   * - Skew over the registers
     - 80 ps
     - 48.2 ps
   * - North and south chain registers
     - 20 ps
     - 11.4 ps

The models count their arcs from the ``clk_core`` pin, so the macro's tree
delay is inside them. The top level balances its tree to the latency the views
give. It delivers ``clk_core`` to the pins of all copies of a column at the
same time, and it treats each pin as a sink with the macro's insertion delay
so that its own registers at the ports are clocked near the macro's mean
arrival. The port budgets count from that arrival (section 8). The clock pins
also carry the model writer's minimum and maximum clock tree path arcs, which
``flow/views.tcl`` leaves as written.

The chip's tree balances to the mean register arrival of each clock, which
sign-off reports at each corner as given in the following table (r28).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mean register arrival
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 306.8 ps
     - 247.5 ps
     - 217.5 ps
   * - ``pclk``
     - 139.8 ps
     - 109.9 ps
     - 94.4 ps

8. Port timing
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
copies the chain budget is covered by the two-copy check of section 10.

9. Scan
=======

Each copy has 16 scan chains with their own ports, ``scan_in[15:0]`` and
``scan_out[15:0]``, and one ``scan_en``, all on the west edge among the clock
and reset pins above the table SRAM (table of section 4). Chains 0 to 14 hold
the ``clk_core`` flops and chain 15 the ``pclk`` flops, each with the spare
flops of its clock. Their lengths, read from the routed database of r28, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Chains
     - Clock
     - Flops
     - ``scan_out``
   * - 1, 2, 4 to 6, 8 to 10, 12 to 14
     - ``clk_core``
     - 875 each
     - Inverted
   * - 0, 3, 7, 11
     - ``clk_core``
     - 874 each
     - Not inverted
   * - 15
     - ``pclk``
     - 102
     - Not inverted

Every one of the 13,223 scan flops of that database is on a chain, the 97
spare flops among them. Each flop
passes its inverted output to the next scan input, so a chain of odd length
delivers at ``scan_out`` the complement of the bit shifted in at ``scan_in``.

The chains of a copy start and end at its west edge. No scan path crosses the
north or south edge, so the chip connects the 16 chains of every copy to its
test logic separately, 96 chains for the column. In ``shift`` mode
``scan_en`` is high and both clocks run at 10 ns, ``clk_core`` for chains 0 to
14 and ``pclk`` for chain 15. Every clock gate has its test enable on
``scan_en``, so every flop shifts. The scan budgets are those of section 8.

10. Model checks
================

``make check-models`` runs after ``make views`` and fails if any of its three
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

``scripts/check_flat.tcl`` (``make check-flat``) times the same pair flat at
SS and FF, each corner in an OpenSTA session of its own. Both copies are read
from ``uci_sd.v``, and each reads ``uci_sd.spef`` under its instance. The
pair-level nets join the port ends of the copies' wires with the same 3 fF at
each joint, and ``clk_core`` and ``scan_en`` reach both copies from one port
each, ``scan_en`` held at 0. Clock, uncertainty and derates are those of the
model check, with the constraints' 10% on the SRAMs. A session stops if the
link meets an unknown cell or if a driver with loads has no wires in the
SPEF. The worst setup and hold slack over the paths through the joint must be
at least 0 ps, and each of the 66 joint nets must reach a timed load. The
report also gives the worst setup and hold slack of the paths inside the
upstream copy. A test of the script may leave out the SPEF by setting
``FLAT_WITHOUT_SPEF=1``, and its report then says that the figures are not for
sign-off.

On the views of r28 the model, abutted and flat checks pass. The models differ
from the block by at most 3.5 ps at SS, 2.2 ps at TT and 1.4 ps at FF. The
following table compares the worst chain slack of the two copies timed with
the models and timed flat (r28).

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Corner
     - Check
     - Models (ps)
     - Flat (ps)
     - Flat less models (ps)
   * - SS
     - setup
     - 197.5
     - 192.9
     - -4.6
   * - SS
     - hold
     - 149.5
     - 155.0
     - +5.5
   * - TT
     - setup
     - 430.5
     - not timed
     - –
   * - TT
     - hold
     - 95.4
     - not timed
     - –
   * - FF
     - setup
     - 560.9
     - 558.7
     - -2.2
   * - FF
     - hold
     - 62.1
     - 64.4
     - +2.3

The worst paths are the same in both views: setup from the downstream
``chain_in_ready`` register to the upstream output stage's clock gate, and hold
from the upstream ``chain_out_data[6]`` register to the downstream skid
register. The models are within 5.5 ps of flat timing, pessimistic on hold and
optimistic on setup, and every chain slack is above 60 ps, so a chip that
times the column with the models keeps a margin well above that difference.
Flat timing also reports the worst paths inside the upstream copy, +27.2 ps of
setup at SS and +5.0 ps of hold at FF. The hold figure is the block's own
sign-off figure. The block's worst setup path (+18.7 ps) starts at the
``occ_tvalid`` port, which the flat pair does not constrain, and +27.2 ps is
the block's worst path between registers.

11. Limits of the views
=======================

Besides the derates and the input drivers of section 2, the views leave out
the following.

* The models are written in ``func`` mode with ``scan_en`` at 0. Shift-mode
  timing of the scan ports is covered by the budgets of section 8 and the
  block's own sign-off, and the model writer's scan arcs are not set from the
  block's paths.
* The block was timed with SRAM models that have a typical view only, derated
  by 10% at every corner (specification, section 6).
* The abstract holds pins and obstructions only. A chip-level check of
  density or fill finds the macro's own shapes in ``final.gds``.

12. Changes in release 1.1
==========================

Release 1.1 adds 83 groups of spare cells to the core, 1,092 cells in all,
so that a later logic fix can be made in the metal layers (specification,
section 9.1). The RTL, the constraints, the outline and the pins are those of
1.0.1, and the layout was built again with the spares. For an integrator the
following changes.

* Pins, pin order, outline, supply pins and obstructions are unchanged. The
  abstract of r28 equals that of 1.0.1 byte for byte, and the pin tables
  written from r28's power grid database equal those of section 4.
* The GDS is new, with the cells placed and routed again. The block has
  68,160 cells, of which 1,092 are spare cells with their tie cells.
* Every arc of the six timing models moved, by the amounts of the table
  below. The pin capacitances moved by up to 1.6 fF (``scan_en``).
* The tree's insertion delay and the mean register arrivals are lower
  (section 7), and the scan chains are longer (section 9).
* The workload's power is 43.5 mW, against 42.8 mW.

The following table gives the least and the most change of the late models'
arcs, new less old, for each group of ports (``scripts/liberty_diff.py``
against the views of 1.0.1). The early models move by the same amounts
within 2.5 ps. A negative change of a setup or hold figure or of a
clock-to-output delay is a smaller value in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports and arc
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``chain_in_data`` setup
     - -32.9 to +43.5
     - -28.5 to +28.6
     - -25.4 to +22.3
   * - ``chain_in_data`` hold
     - -28.1 to +17.1
     - -17.0 to +10.3
     - -11.5 to +7.1
   * - ``chain_in_valid`` setup, hold
     - -43.8, +18.6
     - -29.6, +12.2
     - -22.1, +6.2
   * - ``chain_out_ready`` setup, hold
     - -10.2, -10.6
     - -8.2, -7.1
     - -6.9, -7.3
   * - ``chain_out_data`` clock-to-output
     - -16.9 to +2.0
     - -10.5 to +1.5
     - -6.8 to +1.4
   * - ``chain_out_valid``, ``chain_in_ready`` clock-to-output
     - -49.1, -14.1
     - -31.9, -10.8
     - -25.0, -11.5
   * - ``occ_*`` inputs, setup
     - -33.7 to +36.7
     - -21.6 to +24.0
     - -14.8 to +16.3
   * - ``occ_*`` inputs, hold
     - -29.7 to +30.4
     - -19.1 to +19.3
     - -13.6 to +13.3
   * - ``occ_tready`` clock-to-output
     - -14.6
     - -12.5
     - -12.1
   * - ``apb_*`` inputs, setup
     - -6.0 to +10.9
     - -4.3 to -0.9
     - -3.4 to -1.1
   * - ``apb_*`` inputs, hold
     - -11.3 to +5.9
     - -6.6 to +4.4
     - -6.5 to +3.5
   * - ``apb_*`` outputs, clock-to-output
     - -3.5 to +7.8
     - -1.4 to +5.8
     - -0.7 to +4.7
   * - ``scan_out`` clock-to-output
     - -34.8 to +54.5
     - -23.0 to +32.0
     - -17.7 to +23.3
   * - ``clk_core`` maximum, minimum clock tree path
     - -19.5, -10.8
     - -20.0, -8.4
     - -18.0, -6.7

A top level that was balanced or closed on the views of 1.0.1 must be timed
again with those of 1.1. Two abutted copies of 1.1 keep at least 62.1 ps of
chain hold and 197.5 ps of chain setup on the models (section 10).

13. Changes in release 1.2
==========================

Release 1.2 is a metal-only fix of release 1.1 (specification, section 9.2).
It sets result bit 47, ``no_leaf``, when error is 0 and the metric is
0xFFFFFFF, and ``ID`` reads 0x53440101 (interface reference, sections 4 and
6). A result consumer can mark a codeword as not transmitted from bit 47
alone. Bit 47 of a passing word leaves a copy as it arrived, so a column may
mix copies of 1.1 and 1.2, and a result from a copy of 1.1 reads bit 47 as 0.
Software tells the releases apart by ``ID``. For an integrator the following
changes, as measured on the layout of r31, which r32 built again unchanged.

* Pins, pin order, outline, supply pins and obstructions are unchanged. The
  abstract of r31 equals that of 1.1 byte for byte, and sign-off's frozen
  check finds the pins, pin order, outline and base layers equal.
* The GDS differs from that of 1.1 in M1 to M7 and V1 to V6, so these 13
  masks are made again. V0, V7 to V9, M8, M9 and every base layer are those
  of 1.1 (scripts/gds_layers.py).
* Every arc of the six timing models moved, by at most 3.4 ps at SS
  (``occ_tdata[100]`` setup), 2.4 ps at TT and 2.2 ps at FF (``scan_out[12]``
  clock-to-output). The chain ports moved by at most 1.3 ps, and the pin
  capacitances by at most 0.10 fF (``occ_tdata[179]``). The early models
  move by the same amounts.
* Two abutted copies keep 198.0 ps of chain setup at SS and 62.6 ps of chain
  hold at FF on the models, against 197.5 and 62.1 ps for 1.1.

14. Changes in release 1.3
==========================

Release 1.3 mends three rules at the ports (interface reference, sections
5.2, 5.3 and 7.1), carries result bit 47 of release 1.2 in its RTL, and
reads ``ID`` as 0x53440102. Its layout is built anew from these sources with
the flow, outline, pins and spare cells of 1.1. For an integrator the
following changes.

* Waiting local and passing results take turns at the chain stage also while
  the output stalls. In a column, the copies below keep their share of the
  chain when the copies above send results.
* ``occ_tready``, ``chain_in_ready`` and ``chain_out_valid`` are low from the
  second ``clk_core`` edge after ``rst_core_n`` falls until the core logic
  has left reset. The first beat, word or access after a core reset is
  taken about four ``clk_core`` cycles after ``rst_core_n`` rises, one cycle
  later than in 1.2. The three outputs are still driven from registers, now
  ANDed with the register of the reset synchronizer.
* An engine that has taken a row write during its current search is not
  given another occasion until the search ends. With well-formed occasions
  the assignment is that of 1.2. After an occasion that ended early the next
  one can go to another engine, or wait at its first beat. Release 1.4
  replaces this rule (section 15).
* Pins, pin order, outline, supply pins and obstructions are unchanged. The
  abstract of r35 equals that of 1.1 and 1.2 byte for byte.
* The GDS is new in every layer, with the cells placed and routed again.
* Every arc of the six timing models moved. The following table gives the
  least and the most change of the late models' arcs at SS, new less old,
  for each group of ports (``scripts/liberty_diff.py`` against the views of
  1.2). At TT and FF the largest change is +96.9 ps and +63.2 ps
  (``occ_tdata[206]`` setup). The pin capacitances moved by up to 2.0 fF
  (``occ_tdata[246]``).
* The tree's insertion delay is 322.1 ps and its skew 56.7 ps at SS (r28:
  329.1 and 48.2 ps). The north and south chain registers lie 7.2 ps apart
  (r28: 11.4 ps). The clock gate of the chain stage's output bank is an RVT
  cell, so that bank is clocked with the skid bank, and its enable, which
  ``chain_out_ready`` and ``chain_in_valid`` reach, must settle earlier.
* The models match the block within 2.3 ps at SS, 1.6 ps at TT and 1.2 ps
  at FF. Each output arc is fitted at the load that a timer reads, the
  constraints' 10 fF and the pin's own capacitance.
* Two abutted copies keep 207.4 ps of chain setup at SS and 56.9 ps of chain
  hold at FF on the models, against 198.0 and 62.6 ps for 1.2.

The arcs of the three gated outputs now pass through the AND with the reset
synchronizer's register, and the stream inputs were placed again, so these
groups move most.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ports and arc
     - Change at SS (ps)
   * - ``chain_in_data`` setup
     - -53.0 to +96.7
   * - ``chain_in_data`` hold
     - -51.9 to +13.4
   * - ``chain_in_valid`` setup, hold
     - -31.1, +17.1
   * - ``chain_out_ready`` setup, hold
     - +50.2, -21.2
   * - ``chain_out_data`` clock-to-output
     - -11.9 to +4.5
   * - ``chain_out_valid``, ``chain_in_ready`` clock-to-output
     - +85.1, -53.7
   * - ``occ_tdata``, ``occ_tuser`` setup
     - -57.3 to +157.0
   * - ``occ_tdata``, ``occ_tuser`` hold
     - -100.3 to -4.9
   * - ``occ_tvalid`` setup, hold
     - -109.4, +43.9
   * - ``occ_tlast`` setup, hold
     - +65.0, -14.0
   * - ``occ_tready`` clock-to-output
     - +57.0
   * - ``apb_*`` inputs, setup and hold
     - -33.7 to +37.6
   * - ``apb_*`` outputs, clock-to-output
     - -2.0 to +63.8
   * - ``scan_out`` clock-to-output
     - -99.5 to +37.1
   * - ``clk_core`` maximum, minimum clock tree path
     - -6.6, -14.6

A top level that was closed on the views of 1.2 must be timed again with
those of 1.3. A column may mix copies of 1.2 and 1.3, since bit 47 of a passing word leaves
a copy as it arrived. Software tells the releases apart by ``ID``.

15. Changes in release 1.4
==========================

Release 1.4 counts each row write that a search takes after its 32nd as a
search cycle, and gives a slot that an errored occasion releases during a
search to the next occasion at once (specification, section 4.3, and
interface reference, section 5.2). ``ID`` reads 0x53440103. Its layout is
built anew from these sources with the flow, outline, pins and spare cells
of 1.1. For an integrator the following changes.

* With well-formed occasions nothing changes at the ports. Capped results,
  the assignment and the interval are those of 1.3.
* An occasion that ends early no longer closes the engine whose free slot
  it took. The next occasion goes to that slot and loads during the search,
  so every engine with an occasion waiting retires one within 1,100 cycles.
* A capped search that meets more than 32 row writes, which only occasions
  that end early can bring, stops after fewer search cycles and can return
  another leaf than the occasion alone. The ports do not show this. A
  search lasts at most ``CYCLE_CAP`` + 34 cycles.
* Pins, pin order, outline, supply pins and obstructions are unchanged. The
  abstract of r36 equals that of 1.1 to 1.3 byte for byte.
* The GDS is new in every layer, with the cells placed and routed again.
* Every arc of the six timing models moved. The following table gives the
  least and the most change of the late models' arcs at SS, new less old,
  for each group of ports (``scripts/liberty_diff.py`` against the views of
  1.3). At TT and FF the largest change is +95.4 ps and +72.3 ps
  (``occ_tdata[124]`` setup). The pin capacitances moved by up to 1.29 fF
  (``occ_tdata[142]``).
* The tree's insertion delay is 341.6 ps and its skew 55.7 ps at SS (r35:
  322.1 and 56.7 ps). The north and south chain registers lie 9.6 ps apart
  (r35: 7.2 ps). The repair stage moved the clock gate of the chain stage's
  skid bank from SLVT to LVT, and the output bank's gate stays SLVT, where
  1.3 had it RVT, so ``chain_out_ready`` and ``chain_in_valid`` need their
  setup 74.0 and 45.7 ps later than in 1.3.
* The models match the block within 2.4 ps at SS, 1.8 ps at TT and 1.3 ps
  at FF.
* Two abutted copies keep 276.7 ps of chain setup at SS and 76.9 ps of chain
  hold at FF on the models, against 207.4 and 56.9 ps for 1.3.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Ports and arc
     - Change at SS (ps)
   * - ``chain_in_data`` setup
     - -61.7 to +88.5
   * - ``chain_in_data`` hold
     - -29.9 to +33.0
   * - ``chain_in_valid`` setup, hold
     - -45.7, +5.7
   * - ``chain_out_ready`` setup, hold
     - -74.0, +34.4
   * - ``chain_out_data`` clock-to-output
     - +19.2 to +33.9
   * - ``chain_out_valid``, ``chain_in_ready`` clock-to-output
     - +30.9, -14.8
   * - ``occ_tdata``, ``occ_tuser`` setup
     - -88.6 to +136.2
   * - ``occ_tdata``, ``occ_tuser`` hold
     - -111.5 to +42.1
   * - ``occ_tvalid`` setup, hold
     - +88.0, +15.3
   * - ``occ_tlast`` setup, hold
     - +35.6, -58.1
   * - ``occ_tready`` clock-to-output
     - +46.1
   * - ``apb_*`` inputs, setup and hold
     - -35.1 to +30.1
   * - ``apb_*`` outputs, clock-to-output
     - -59.4 to -8.0
   * - ``scan_out`` clock-to-output
     - -82.7 to +53.0
   * - ``clk_core`` maximum, minimum clock tree path
     - +21.7, +10.7

A top level that was closed on the views of 1.3 must be timed again with
those of 1.4. A column may mix copies of 1.3 and 1.4. Software tells the
releases apart by ``ID``.

16. Status
==========

Release 1.0 is the layout of r25, ``make signoff`` in a clean clone of commit
3fcc702. Its sign-off run and the release run give SIGNOFF PASS, and the
clock, model, abutted and flat checks pass on it (runs/r25_release.rst).

Release 1.0.1 (commit 661a8da) changes the testbench, its cases and the
documents only. Every concurrent-request rule of the interface reference now
has a bench run, and none failed on the RTL of 1.0 (runs/r26), so the layout
is rebuilt from the same flow inputs. Nothing changes for an integrator. The
pins, the outline and the views are those of 1.0, the committed abstract and
models equal the ones that r27 built from commit 661a8da, and every layout
and timing figure of r27 repeats r25's.

Release 1.1 is the layout of r28, ``make signoff`` in a clean clone of commit
bbd5f3e. Its sign-off run and the release run give SIGNOFF PASS, and the
clock, floorplan and spare, scan, model, abutted and flat checks pass on it
(runs/r28_spare_layout.rst). The committed abstract and models are those
that r28 built.

Release 1.2 is the layout of r32, ``make signoff`` in a clean clone of
commit 7d66087, which built release 1.1 and then applied the fix. Both
configurations give SIGNOFF PASS, the release run of the fix's configuration
passes, and the clock, floorplan and spare, scan, model, abutted and flat
checks pass on both layouts (runs/r32_release_1_2.rst). The layout of r32
equals that of r31 (runs/r31_metal_fix_1_2.rst), and the committed abstract
and models of 1.2, in eco/views, are those that r32 built.

Release 1.3 is the layout of r34, routed in a clean clone from an empty
build folder at commit 9361485, with the repair, finishing and view stages
run again in r35 at commit 6e44e20 and the sign-off target at commit
61f4ded. Its sign-off run and the release run give SIGNOFF PASS, the release
run catching all 24 bench faults, and the clock, floorplan and spare, scan,
four-state, model, abutted and flat checks pass on it
(runs/r35_chain_clock_models.rst). The committed abstract and models in
views/ are those that r35 built.

Release 1.4 is the layout of r36, built in a clean clone from an empty
build folder at commit 668943d, with the repair, finishing and view stages
at commit 9fc03ca and the sign-off target at commit bd744dc. Its sign-off run and the release run give
SIGNOFF PASS, the release run catching all 27 bench faults, and the clock,
floorplan and spare, scan, four-state, model, abutted and flat checks pass
on it
(runs/r36_release_1_4.rst). The committed abstract and models in views/ are
those that r36 built.

Release 1.4.1 (commit 6f16e65) changes the testbench, its sign-off
configuration and the documents only. The run ``reset_core`` checks that a
core reset that hits as a capped result is taken into the chain stage
leaves ``RESULTS_SENT`` and ``CAPPED_RESULTS`` at 0. Nothing changes for an
integrator. The pins, the outline, the views and ``ID`` are those of 1.4,
and r37 rebuilt the layout from an empty build folder with all seven views
equal to the committed ones. Its sign-off run and the release run give
SIGNOFF PASS, the release run catching all 28 bench faults, and the project's
checks pass on it (runs/r37_release_1_4_1.rst).
