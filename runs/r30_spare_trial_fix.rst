=================================================
r30 Trial metal fix through the spare cells (1.1)
=================================================

1. Purpose
==========

The fix delays of the spare plan (specification, section 9.1.5) were
estimates from the flow's wire model, and no fix had been made with the
spares and routed. r30 makes three of the plan's typical fixes on a copy of
r28's finished database (release 1.1), routes them, and measures the routing,
the base layers and the timing of the changed paths against the estimates.
The trial is not a release. One of its fixes changes a reset value, and
nothing of it enters the build.

2. Fixes
========

``scripts/spare_trial.tcl`` makes the fixes in the following table. It takes
the spare cells out of dont_touch, moves their pins from the tie nets to the
logic, tears up the wires of every net whose pins changed, and routes those
nets again by an incremental global route and a detailed route. No cell is
placed, moved or resized.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fix
     - Spares used
     - Estimate of the plan
   * - Hold buffer on the block's worst hold path, ``spare_57_flop_clk_core``
       through ``hold8239`` to the scan input of engine 1's
       ``port_data[453]``
     - ``BUFx2`` of group 57, in series ahead of the scan input
     - About 20 ps at FF with its wire
   * - Reset value of ``RADIUS_INIT`` bit 0 changed from 1 to 0
     - ``INVx1`` and ``NOR2x1`` of strip group 05 in series on D, the NOR2
       taking the register's synchronized reset
     - About 44 ps at SS at the median distance
   * - Registered flag of engine 2's result, set when the metric field
       (bits 38:11) is 0xFFFFFFF
     - Four ``NAND4xp75`` on the true outputs of bits 11 to 26, three
       ``NOR4xp75`` on QN of bits 27 to 38, a ``NOR4xp75`` joining the four
       NAND4 terms, two ``NAND2x1`` and a ``NOR2x1``, into the D of group
       15's ``clk_core`` flop (groups 15 and 16, 18.8 um apart)
     - Two band groups, about ten gates and one flop

The fixes use 15 spare cells and reroute 51 nets: the 28 result bits, the
register's D and reset nets, the hold link, the six tie nets that lost pins,
and 14 new nets. The second route below added the three nets of one more
cell.

3. Routing
==========

The first detailed route stopped in its third pass (optimization iteration
2), 41 min after the start, on a pin that no fix touches, as the router had
in the r14 repair trial:

.. code-block:: text

   [ERROR DRT-1231] Pin g_engine\[1\].u_engine/u_search_ctrl/_07176_/A does not have access point

The cell is an ``XNOR2x1`` of engine 1's search control at (228.4, 42.9) um,
more than 30 um from every fix. The router had reworked the regions around
it in its first iterations. The second run also tore up the wires of that
cell's three nets (``spare_trial.tcl`` takes the cell's name as an argument)
and routed clean in 1 h 02 min on 12 threads, with a peak of 31.9 GB.

.. code-block:: text

   iteration     0      1      2      3     4     5     6
   violations    1543   1391   1391   15    2     2     0
   Routing violations: 0, antenna violations: 0

The router's wire length rose by 578 um, from 626,362 um in r28 to
626,940 um. A metal fix
of this block is therefore a detailed route of the whole block, which takes
about an hour and the memory of a full route, and the router moves wires far
from the fix. The block must be timed and signed off again after any such
fix.

4. Base layers
==============

``scripts/gds_layers.py`` compares two GDS files layer by layer, by the area
of their exclusive-or. It fails when any layer other than M1 to M9 and V1 to
V9 differs. It was seen to fail on the GDS of r29 (release 1.0.1) against
that of r28 (release 1.1), whose spare cells change every base layer:

.. code-block:: text

   BASE LAYERS DIFFER: 1/0 well, 2/0 fin, 7/0 gate, 10/0 gate cut, 11/0 active, 12/0 nselect,
     13/0 pselect, 16/0 LIG, 17/0 LISD, 18/0 V0, 88/0 SDT, 97/0 SLVT, 98/0 LVT, 100/0 boundary

On r28's GDS against the trial's, every base layer is equal, and so are V7,
M8 and M9. The metal and via layers from M1 to M7 differ, as the following
lines of the comparison give (exclusive-or area in um2).

.. code-block:: text

   18/0   V0             3433404    3433404       0.0000
   19/0   M1             2213329    2213340       0.2016
   20/0   M2             1056375    1056113      18.1293
   21/0   V1             2963292    2963303       0.7494
   30/0   M3              834144     834738      23.7232
   40/0   M4              226150     227428      28.5837
   50/0   M5              107563     108066      12.4738
   60/0   M6               62415      62556       5.4023
   70/0   M7               24360      24372       0.3342
   75/0   V7               22008      22008       0.0000
   BASE LAYERS EQUAL

The fix therefore needs new masks for M1 to M7 and V1 to V6 only. M1 changed
by 0.2 um2, where the new wires reach the spare cells' pins.

5. Timing
=========

``scripts/spare_trial_timing.tcl`` times r28's finished database and the
trial's, each with its own extraction, at SS for setup and FF for hold in the
``func`` mode, with the libraries and scenes of the finishing stage. The
flow's timing of r28 reads +17.85 ps of setup and +5.03 ps of hold, where
sign-off reads +18.66 and +5.03 ps. The following table gives the changed
paths. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - r28
     - Trial
     - Delay of the spares
   * - Hold of the scan link to ``port_data[453]`` at FF
     - +5.03
     - +17.98
     - 12.1 in the BUFx2 and 0.8 in its wires, so 12.9 were added
   * - Setup of ``RADIUS_INIT`` bit 0 at SS
     - +425.5
     - +370.8
     - 18.8 in the INV, 21.9 in the NOR2 and 0.7 of wire; the AO21 ahead
       slowed by 9.4 with its new load, so D came 50.8 later
   * - Hold of ``RADIUS_INIT`` bit 0 at FF
     - +46.1
     - +68.2
     - The INV and the NOR2 in the register's own loop
   * - Setup of the result flag at SS
     - no path (D tied)
     - +636.5
     - 53.2 in a NAND4, 68.4 in the joining NOR4, 16.2 in the NAND2 and
       14.0 in the NOR2
   * - Hold of the result flag at FF
     - no path (D tied)
     - +14.9
     - QN through a NOR4, the NAND2 and the NOR2 of group 15

The hold buffer gave 12.9 ps where the plan expected about 20 ps, so the plan
overstates a spare hold buffer by about 7 ps, and a hold fix of more than
about 12 ps needs two buffers. The reset-value fix cost 50.8 ps against the
estimate of 44 ps, about 10 um from the group, because the plan's
estimate left out the extra load on the driver ahead of the new gates. The
result flag, four gates deep with an 18.8 um join between two groups, has
more than 600 ps to spare.

For the whole block, setup moved from +17.85 to +19.38 ps and hold from
+5.03 to +5.71 ps, since the fixed link was the worst hold path. The new
worst hold path is the scan link into engine 0's ``generator_word[17]``, at
+5.71 ps against +5.70 ps in r28. The rerouted wires moved other paths by
less than 1 ps, such as the worst ``pclk`` hold path from +9.43 to +8.94 ps.

6. Not run
==========

The trial changes the function, so neither equivalence nor a simulation was
run on it, and ``signoff`` was not run on it. The floorplan check was not run
either, since it refuses a database whose spare outputs carry loads. The
timing figures are the flow's own, not sign-off's.
