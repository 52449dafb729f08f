=============
r06 Routing
=============

1. First attempts
=================

Two detailed routes were started and stopped before their end. The first ran
``flow/grt.tcl`` and ``flow/drt.tcl`` on the clock-tree database of r04 as a
trial, on 8 threads beside other stages. Global route had no overflow. The
first detailed pass reached 80% in 58 minutes with 20,025 violations, at
25 GB, and was stopped to free the memory for the second.

The second ran on the tree of r05 (commit 524bdea). Global route with one
layer adjustment of 0.25 gave no overflow and the layer loads below, and
repair on its parasitics left setup at +0.08 ps and hold at +4.76 ps after
104 more hold buffers.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              734548        299044           40.71%             0 /  0 /  0
  M3             1025198        356471           34.77%             0 /  0 /  0
  M4              786732        245411           31.19%             0 /  0 /  0
  M5              875765        114126           13.03%             0 /  0 /  0
  M6              715688        120153           16.79%             0 /  0 /  0
  M7              692378         14617            2.11%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 793315 um

Detailed routing on 12 threads then took an hour for its first pass:

::

  [INFO DRT-0199]   Number of violations = 31476.
  [INFO DRT-0267] cpu time = 11:15:55, elapsed time = 01:00:31, memory = 24889.56 (MB), peak = 28290.93 (MB)

The second pass reached 10% in 8 minutes, so the route would not have ended
within the session, and it was stopped. No violation report had been written
yet (the router writes one every fifth pass), so the kinds of violation were
not seen.

2. Change
=========

M2 to M4 carried nearly all the wire while M7 stayed almost empty, and M2
also holds the cells' pin access and every via stack of the grid. Global
route now derates M2 by 0.5, M3 by 0.4, M4 by 0.3 and M5 to M7 by 0.2, so that
long wires rise to the upper layers.

3. Global route with the new derates
====================================

The rerun on the same tree (flow files of 0f22211) again had no overflow.
Demand moved off M2 and M3, as the following table gives in global-route
units, and repair on the global-route parasitics left setup at +1.00 ps and
hold at +4.83 ps after 87 hold buffers. The design then had 68,369 cells and
54.2% utilization.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Layer
     - Demand at 0.25
     - Demand with the new derates
   * - M2
     - 299,044
     - 226,765
   * - M3
     - 356,471
     - 312,732
   * - M4
     - 245,411
     - 272,133
   * - M5
     - 114,126
     - 156,996
   * - M6
     - 120,153
     - 165,826
   * - M7
     - 14,617
     - 25,286

Detailed routing on 12 threads then ran its first pass in 47 minutes, with a
quarter fewer violations than before.

::

  [INFO DRT-0199]   Number of violations = 23635.
  [INFO DRT-0267] cpu time = 08:57:52, elapsed time = 00:46:55, memory = 24534.35 (MB), peak = 27422.52 (MB)

The passes are given in the following table. The second was slowed for
half an hour by a CI run beside it. The route ended clean after six passes,
3 hours 56 minutes in all, with 662,017 um of wire (M2 118,799, M3 186,785,
M4 162,508, M5 86,738, M6 92,450, M7 14,735) and 797,917 vias.

::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  Routing violations: 0

``make finish`` then filled every row, wrote the GDS and the SPEF, and
reported timing with the extracted parasitics at SS and FF: setup −9.03 ps
(TNS −37.6 ps) and hold −8.75 ps. Its own drop analysis at the timer's
default activity read 14.3% on VDD and 8.6% on VSS. ``check_clocks.tcl`` on
the extracted design gave an insertion delay of 272.3 ps, skew 72.8 ps and
42.8 ps between the north and south chain registers. The whole sign-off run
and the other checks on the routed design were not run, because the session
ended.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25

   * - Pass
     - Violations after it
     - Time (minutes)
   * - 1
     - 23,635
     - 47
   * - 2
     - 4,128
     - 82
   * - 3
     - 2,868
     - 59
   * - 4
     - 119
     - 37
   * - 5, 6
     - 1, then 0
     - under 1 each

4. Static drop estimate
=======================

``flow/finish.tcl`` was run on a copy of the trial's globally routed
database to try the stage. The flow's own drop analysis there, at the slow
corner and the timer's default activity (163 mW in all), read the figures in
the following table for VDD. The strap pitch was varied in a scratch session
on the same database, and the worst drop lay beside the SRAMs' east edges,
where the rails of short rows reach the next strap.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - M9 strap pitch
     - Worst VDD drop
   * - 10.8 um (the flow's)
     - 11.6%
   * - 7.2 um
     - 4.9%
   * - 5.4 um
     - 5.2%

These rest on the flow's power estimate, not the sign-off workload, and the
sign-off figure was not measured.
