=================================================
r31 Release 1.2 metal fix on the layout of 1.1
=================================================

1. Purpose
==========

r31 makes the change of release 1.2 (result bit 47 ``no_leaf`` and ``ID``
0x53440101) on the finished database of release 1.1, with the spare cells of
the specification, section 9.1, by the plan of section 9.2. It ran in the
build folder of r28, the ``make signoff`` build of commit bbd5f3e, whose
stages the content stamps kept, so ``make eco1-route`` started from r28's
``final.odb`` without building 1.1 again. The commits that hold the fix are
d6b9998 and the ones after it. A ``make signoff`` from a clean checkout,
which builds 1.1 and then the fix, was not run, so release 1.1 stays the
release. The plan was reviewed before the fix was routed (design review,
section 5). The fix script was drafted while that review ran, and its two
findings changed the plan's text and figures but no line of the script.

2. Plan against the result
==========================

``eco/eco1.tcl`` connected the 36 spare cells of the plan and compared every
used output's loads with ``eco/eco1_spares.txt`` before it wrote the edited
database. It split the metric bits between the two groups of each engine as
the plan gives:

.. code-block:: text

   Engine 0: group 15 takes bits 11 12 13 14 15 16 17 18 20 21 22 23 24 25 26 29, group 14 takes bits 19 27 28 30 31 32 33 34 35 36 37 38
   Engine 1: group 16 takes bits 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26, group 17 takes bits 27 28 29 30 31 32 33 34 35 36 37 38
   Engine 2: group 26 takes bits 19 20 22 24 26 27 28 29 30 32 33 34 35 36 37 38, group 27 takes bits 11 12 13 14 15 16 17 18 21 23 25 31
   Spare cells used: 36
   Nets routed again: 141, guides: 947

The following table compares the plan's wires with the routed ones (lengths
from ``final.def``, all 36 new nets together 337 um).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Wire
     - Plan (um)
     - Routed (um)
     - Layers
   * - Engine 0 flag to the bit-47 buffer
     - 16.7
     - 17.3
     - M2 to M4
   * - Engine 1 flag
     - 37.8
     - 39.3
     - M2 to M4
   * - Engine 2 flag
     - 36.2
     - 37.1
     - M2 to M4
   * - Joins between groups A and B (9)
     - 18.8 each
     - 18.0 to 25.1
     - M2 to M6 (engine 1's two NAND4 joins reach M6)
   * - ``ID`` bit 0 nets (3)
     - 7.6 (output)
     - 1.4, 1.9 and 7.9
     - M2 to M4

The spare check (``eco/check_spares.tcl``) passed on the fixed database:
36 spares in use and 36 planned, every output with the plan's loads, every
used spare dont_touch, and the floorplan check of release 1.1 passing on a
copy with the used spares returned to their ties. Its fault test
(``eco/check_spares_fault.sh``) refused an unlisted spare in use, an output
with one load more, and a list short of one spare.

3. Routing
==========

The touched nets lost their wires and guides and got new guides on M1 to M4.
The first route attempt stopped in the router's third pass, 65 min after the
start, on a pin that no fix touches, the same pin as in r30:

.. code-block:: text

   [ERROR DRT-1231] Pin g_engine\[1\].u_engine/u_search_ctrl/_07176_/A does not have access point

The script's second attempt first failed to find the cell, because it kept the
database's escapes in the name. That was mended (commit d6b9998), and the
route ran again with the cell named ahead in ``ECO_BLOCKED``, which gives the
second attempt's route without the failing one. The cell's three nets lost
their wires as well. The route was clean in 1 h 06 min on 12 threads, with a
peak of 30.7 GB:

.. code-block:: text

   iteration     0      1      2      3     4     5     6
   violations    2098   1436   1395   15    3     2     0
   Routing violations: 0, antenna violations: 0

The router's first pass found 2,098 markers, 421 of them M1 spacing as in
r30's first pass, on a database that 1.1 had routed clean. Its first three
passes route only nets without wires and leave these markers, and the fourth
removed all but 15 by routing the nets next to them again. Those nets keep no
guide of the fix, so they moved wires up to M7. The wire length rose by
2,193 um, from 626,362 um in r28 to 628,555 um.

After a change to the script the stage stamps of the edit and route steps
were written by hand with the make rule's hash, since the route had already
run with the same attempt code. The extraction and GDS moved into a stage of
their own (``eco/eco1_outputs.tcl``), because the first driver passed the
extraction its files as arguments instead of SCRIPT_ARGS.

4. Masks
========

``scripts/gds_layers.py`` on r28's GDS against r31's gave every base layer
equal. The metal and via layers changed as follows (exclusive-or area in
um2):

.. code-block:: text

   18/0   V0             3433404    3433404       0.0000
   19/0   M1             2213329    2213362       0.2157
   20/0   M2             1056375    1057007      20.7620
   21/0   V1             2963292    2963325       0.8531
   25/0   V2              436454     436888       2.1222
   30/0   M3              834144     837163      40.2393
   35/0   V3              118006     119509       1.5997
   40/0   M4              226150     228892      60.5942
   45/0   V4               50057      50292       0.7966
   50/0   M5              107563     108062      12.7069
   55/0   V5               28885      28975       0.2488
   60/0   M6               62415      62556       5.5068
   65/0   V6               23571      23575       0.0328
   70/0   M7               24360      24366       0.3451
   75/0   V7               22008      22008       0.0000
   BASE LAYERS EQUAL

The attempt to keep the fix to M1 to M4 by its guides held 98.8% of the new
nets' wire segments there (5,456 of 5,524 segments of the nets on used spare
pins), and the plan's expectation of seven masks was not met. M5 and M6
changed through 68 segments of those nets and through the repaired nets, and
M7 and V4 to V6 through the repaired nets alone. Release 1.2 therefore needs
new masks for M1 to M7 and V1 to V6, 13 masks, as r30 did. V0, V7 to V9, M8,
M9 and every base layer are those of 1.1. The frozen table of
signoff/uci_sd_eco1.toml holds V7 to V9, M8 and M9.

5. Sign-off
===========

``signoff run signoff/uci_sd_eco1.toml --record`` on r31 gave SIGNOFF PASS
with 30 checks passed, among them frozen (base layers, pins, pin order,
outline, clock tree and the upper layers), equiv and rtl against the patched
RTL synthesized again (62,697 cells against 62,610), gatesim on both
netlists, goals (cells added, moved and resized 0), mutants and coverage.
Against r28 the following changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r28 (1.1)
     - r31 (1.2)
     - Change
   * - Setup slack, sign-off (ps)
     - +18.66
     - +17.52
     - -1.14
   * - Hold slack, sign-off (ps)
     - +5.03
     - +5.28
     - +0.25
   * - Wire length (um)
     - 626,362
     - 628,555
     - +2,193
   * - Workload power (mW)
     - 43.5
     - 43.4
     -
   * - Insertion delay, SS (ps)
     - 329.1
     - 330.2
     - +1.1
   * - Skew (ps)
     - 48.2
     - 49.1
     - +0.9
   * - North against south chain registers (ps)
     - 11.4
     - 11.4
     - 0
   * - Utilization, SLVT share
     - 56.33%, 3.11%
     - 56.33%, 3.11%
     - 0

No cell moved, so utilization and the SLVT share cannot change. The clock tree
keeps its cells and places (frozen, clock_tree), and insertion delay and skew
moved with the wires that the repair passes routed again near clock pins.

6. Timing of the new paths
==========================

``eco/eco1_paths.tcl`` timed r31 with sign-off's SS and FF extraction in the
``func`` mode. The following table gives the worst new path of each compare,
setup at SS and hold at FF (slack in ps). In the ``shift`` mode no new path is
timed, since every one ends at a D pin and scan_en at 1 selects SI.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Compare
     - Worst setup through
     - Setup at SS
     - Hold at FF
   * - Engine 0, groups 15 and 14
     - ``spare_14_nand2_2``
     - +386.9
     - +147.9
   * - Engine 1, groups 16 and 17
     - ``spare_16_nor2_3`` (flag)
     - +170.7
     - +151.8
   * - Engine 2, groups 26 and 27
     - ``spare_26_nor2_3`` (flag)
     - +303.6
     - +160.3
   * - ``ID`` bit 0, group 04
     - ``spare_04_inv_0``
     - +265.4
     - +77.0

Every new path ends at ``chain_out_data[47]`` or ``response_data[0]``. The
worst, engine 1's, lies 14 ps under the corrected plan's +185 ps, because its
flag wire and joins came out 1.5 to 6 um longer. Every path keeps more than
the 40 ps rule of section 9.1.5.

The five worst setup endpoints of the whole block are those of r28, and four
of the five worst hold endpoints, as the following lines of the flow's timing
with sign-off's extraction give (func mode, ``eco/eco1_paths.tcl`` on both
databases). The fifth hold endpoint of r31 is
``g_engine[2].u_engine/u_row_datapath/t2_carry[2]`` D at +6.85 ps, where r28
has ``port_data[7]`` D at +7.43 ps.

.. code-block:: text

   r28 setup at SS                                        r31
   u_loader/u_main_gate/u_icg/ENA                  17.85  19.36
   g_engine[0] ... node_generator[17] D            27.18  25.57
   g_engine[2] ... metric_zero[8] D                31.90  31.42
   g_engine[2] ... node_codeword[10] D             32.48  32.75
   g_engine[2] ... node_codeword[8] D              33.76  34.04
   r28 hold at FF
   g_engine[1] ... port_data[453] SI                5.03   5.28
   g_engine[1] ... q1_sum[16] SI                    5.60   5.74
   g_engine[0] ... generator_word[17] SI            5.70   5.71
   g_engine[2] ... port_data[418] D                 6.81   6.58

In the ``shift`` mode the worst hold path is
``g_engine[1].u_engine/u_search_ctrl/rows_left[15]`` SI at +8.12 ps in both
layouts. No new path ends at a path that lost slack. On engine 0's decision
loop (``node_generator[17]``, -1.6 ps in the flow's timing of both databases
with their own extraction) the launching register's clock arrives 0.9 ps
later, 326.9 against 327.8 ps, and the data path takes 0.9 ps more, so the
loss comes from wires that the repair passes routed again near the clock and
data nets of that path. Sign-off's setup slack fell by 1.14 ps in the same
way. Hold rose by 0.25 ps on the same worst endpoint.

7. Project checks
=================

The project's checks were run on r31 with the commands of ``make
eco1-signoff`` and all passed. Their figures are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - r28 (1.1)
     - r31 (1.2)
   * - Spare check and its fault test
     - (floorplan check of 1.1)
     - passed, three refusals seen
   * - Scan shift, 16 chains
     - passed
     - passed, 0 of 64 bits wrong on every chain
   * - Four-state run
     - passed
     - passed on the patched RTL
   * - Models against the block, SS, TT, FF (ps)
     - 3.5, 2.2, 1.4
     - 3.5, 2.2, 1.4
   * - Abutted copies on the models, setup at SS and hold at FF (ps)
     - 197.5, 62.1
     - 198.0, 62.6
   * - Flat copies, setup at SS and hold at FF (ps)
     - 192.9, 64.4
     - 193.4, 64.9

The abstract of r31 equals that of 1.1 byte for byte.

8. Release run
==============

``signoff run signoff/uci_sd_eco1.toml --release`` on r31 was stopped twice
by the kernel's out-of-memory killer, each time after the goals check, as the
faults check began. The killed process was sign-off's own (8.6 to 8.9 GB
resident), and the first time a bench compiler as well, while a CI run shared
the machine:

.. code-block:: text

   Out of memory: Killed process 11897 (python3) total-vm:13662872kB, anon-rss:8914736kB
   Out of memory: Killed process 20667 (python3) total-vm:13679384kB, anon-rss:8630488kB

The faults check copies the project with its build folder, which then held
23 GB, the sign-off and release outputs of r28 among them, and the
configuration has 19 faults against the 13 of release 1.1. r28's outputs were
moved out of the build folder (14 GB left) and the release run was started a
third time. It was killed in the same place, with 39 GB of the machine in
use as the fault copies started:

.. code-block:: text

   Out of memory: Killed process 24282 (python3) total-vm:13937884kB, anon-rss:8984304kB

No setting of the command to limit the copies it runs at once was found, so the
faults check stands in signoff/pending as a fault of the command on this
machine. In its place each of the 19 faults was applied to the patched copy
by hand and its named bench run seen failing, as doc/verification.rst,
section 4, gives for the faults of the fix. Every other check of the release
run passed each time, 30 in all.

The row was wrong. ``signoff run -j`` limits the cores that the command uses,
and with ``-j 4`` the release run on this build passed (r32).

9. Not run
==========

``make signoff`` from a clean checkout was not run for release 1.2, so 1.1
stays the release. The route ran in r28's build folder with the stamps of
bbd5f3e.
