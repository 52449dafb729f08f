===============================================
r11 Routed hold repair and a clean rebuild
===============================================

1. Hold on the routed block
===========================

The route of r06 missed hold by 9.5 ps at FF on 6 endpoints (r09). Buffers
need new wires, and the detailed router of this release rerouted the whole
block when it was given the changed nets alone (r09), so the routed repair
stage (``flow/eco.tcl``) now mends hold the way it mends setup, by threshold
swaps that keep every wire. A cell of the worst short path moves to the next
slower flavour (SLVT to LVT, LVT to RVT), the launching register included. The
swap is undone when any pin of the cell then loses setup slack below 5 ps or
hold slack below 2 ps. An endpoint that no swap mends is listed.

On the route of r06, after the 14 setup swaps of r09, the stage gave the
following figures (both corners, extracted, flow constraints with
``scan_en`` free).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Worst hold slack
     - -9.49 ps
     - +1.19 ps
   * - Worst setup slack
     - +7.44 ps
     - +7.44 ps
   * - Cells swapped for hold
     - –
     - 13 registers, LVT to RVT
   * - Endpoints left under the 2 ps margin
     - –
     - 1 (``u_loader/previous_beat[174]``, +1.19 ps)

Ten of the 13 registers are the best-leaf bits of engine 2's search control.

2. Global-route hold margin
===========================

The 15 ps margin of commit 086b7f3 took 5,254 hold buffers. The hold slacks
at FF on the global-route estimate of the new tree, before any repair, show
why. The table counts endpoints by slack.

.. list-table::
   :header-rows: 1
   :widths: 40 30

   * - Hold slack at FF (ps)
     - Endpoints
   * - below 0
     - 6
   * - 0 to 5
     - 15
   * - 5 to 10
     - 289
   * - 10 to 15
     - 4,920
   * - 15 to 20
     - 6,056

In r09 a 5 ps margin left 6 endpoints below zero after routing, worst
-9.5 ps, which the swaps above mend. The margin is now 10 ps, which repairs
about 300 endpoints.

3. Clock tree trials
====================

The tree of r10 reaches 355.5 ps at the tree stage. Five changes were tried on
the placed database of the main line and measured by
``scripts/check_clocks.tcl`` on the placement estimate. None was kept.

.. list-table::
   :header-rows: 1
   :widths: 50 14 10 10 16

   * - Change
     - Insertion (ps)
     - Skew (ps)
     - Chain (ps)
     - Hold buffers
   * - tree of r10 (commit 6da17ed)
     - 355.5
     - 42.9
     - 8.9
     - 1,936
   * - gates one and two sizes up (ICGx3, ICGx4), stopped after padding
     - latest register before padding 386.2 and 386.5 ps late, against 386.7
     - –
     - –
     - –
   * - far register groups join a leaf buffer of their gate within 20 um
     - 354.0
     - 41.4
     - 8.9
     - 1,986
   * - one trimming pass ahead of the padding, then padding and trimming
     - 362.4
     - 62.3
     - 17.3
     - 2,736
   * - one trimming pass ahead of the padding, no trimming after it
     - 349.8
     - 49.8
     - 20.3
     - 2,219
   * - a trunk east from the pin along the central band, a tap north and
       south of it in each of four columns, the tree builder below each tap
       and gate
     - 411.5
     - 50.9
     - 8.3
     - 2,376

Before padding the latest registers are engine 0's generator banks, at
386.7 ps with the late derate. Their path holds three delay buffers of the
tree builder (about 90 ps) that also drive other branches, so they cannot be
taken out without slowing those branches. The root of the tree builder's
H-tree sits at the die centre. From the clock pin on the west edge, the
clock reaches it at 110 ps and then runs back west, and the upper levels of
the tree reach their leaf buffers at 165 to 195 ps. Padding then brings
every gated subtree up to the latest branch, so over 1,600 registers lie
within 10 ps of the insertion delay.

The trunk reached its third column at 143 ps, against 165 to 195 ps for the
H-tree's upper levels, but the tree builder then put three levels between
each tap and its clock gates. The latest register before padding became
engine 1's row-store write bank (439.9 ps with the late derate), whose gate
output arrived at 284 ps and whose single gate drives registers over 110 um.
With the gates fed straight from the trunk, 12 to a buffer, that gate output
arrived at 249 ps, but the trunk
buffers then drove 9 to 12 loads at slews up to 52 ps, and the bank's own tree
took 123 ps, because the tree builder placed two of its buffers beside a
stray register 50 um from their loads. The latest register before padding
stayed at 405.3 ps (late). Moving such buffers to the centre of their loads
made it 422.5 ps. A shorter insertion needs a trunk that drives only its next
stage and one distribution buffer per column, and the wide banks split below
their gates. That remains to be done.

4. Rebuild from a clean checkout
================================

``make signoff`` ran in a fresh clone of commit 4344c8c with an empty build
folder, 8 threads a stage and 12 for detailed routing. Every stage through the
clock tree gave a database byte for byte equal to the one that ``make route``
had built from commit 6c94b85 in the last session (r10). The stages took the
times below.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stages
     - Time
   * - synthesis
     - 3 min
   * - floorplan, taps, grid, scan swap, placement, scan stitching, repair
     - 14 min
   * - clock tree
     - 6 min
   * - global route and repair
     - 14 min
   * - detailed route
     - 3 h 38 min
   * - routed repair
     - 4 min

Global route left no overflow (M2 at 45.9%, M3 at 39.3%). Its repair added
40 buffers for slew and 327 hold buffers on 310 endpoints, and ended at
+10.05 ps setup and +6.10 ps hold on the global-route estimate. Detailed
routing passed from 23,887 violations after its first pass to 3,803, 2,792,
86 and 4, and to none after the stubborn-tile pass, with 655 mm of wire.

The routed repair read the extracted block at both corners. It found setup met
by 1.91 ps and hold by 1.97 ps under the flow constraints, took setup to
+11.00 ps with 10 swaps to a faster flavour (most of them in the result chain),
and hold to +2.05 ps with one register of engine 1's row store moved from LVT
to RVT.

5. Whole sign-off run of the clean build
========================================

The same ``make signoff`` then ran the whole sign-off run and the project's
own checks on the finished layout. The sign-off run took 29 minutes and gave
SIGNOFF FAIL, with 25 checks passed, slack and clocks failed and electrical
open. Lock was not applicable, since the clone had no locked limits beside
it. The table gives the classes that did not pass and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - slack
     - Setup met at every corner and mode (+11.0 ps). Hold in ``func`` met at
       every corner, so the pending row of FF hold failed as stale. Hold in
       ``shift`` missed by 29.2 ps at SS, 31.8 ps at TT and 33.9 ps at FF, on
       5, 5 and 8 endpoints, all from ``scan_in`` ports into the first
       register of a chain.
   * - clocks
     - Clock slew met at every corner, so the pending row of TT clock slew
       failed as stale. Nothing else failed.
   * - electrical
     - 52 pins over 320 ps at SS, worst 346.3 ps, all loads of nets in engine
       2's search control.
   * - ``scripts/check_clocks.tcl``
     - Insertion 379.3 ps (limit 350), skew 80.4 ps (limit 80), chain
       registers 11.9 ps apart (limit 20). Misses insertion and skew.
   * - ``scripts/utilization.tcl``
     - 54.12% (target 56)
   * - ``scripts/slvt_share.tcl``
     - 3.15% (limit 25%)
   * - scan shift, 16 chains
     - pass, 13,125 scan flops
   * - four-state run
     - pass
   * - ``make check-models``
     - Models within 3.5 ps of the block at SS, 2.2 ps at TT and 1.4 ps at
       FF. Two abutted copies met, worst hold 61.1 ps at FF, worst setup
       325.5 ps at SS.

``make signoff`` ended 5 h 35 min after it started, with status 2 from the
failed sign-off checks and the missed insertion, skew and utilization targets.

The tree's estimate at the tree stage (355.5 ps) was 23.8 ps short of the
routed figure, where the old tree's had been within 1 ps.

The shift-mode misses have one cause. The global-route stage took the
``func`` false path from ``scan_in`` back with ``unset_path_exceptions
-hold``, which leaves an exception set for setup and hold in place, so the
repair never saw those paths. A session on the global-route database shows
them at -48.2 ps for ``scan_in[0]`` once the false path is removed as a whole
and set again for setup alone. The histogram of section 2 left them out for
the same reason. Global route does so from commit ee18728, which has not been
routed.
