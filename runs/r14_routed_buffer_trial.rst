==================================================
r14 Scan-input margin, routed delay buffers, tree
==================================================

1. Run
======

``make signoff`` ran in a clean clone of commit 7a223fa, whose global-route
stage gives the scan inputs 15 ps more hold margin than the rest. Synthesis
to detailed routing took 1 h 50 min, of which detailed routing took 1 h
27 min on 12 threads (30.5 GB peak). Its violations went from 23,591 after
the first pass to 3,643, 2,831, 78, 13, 12, 12, 4, 4 and none. The stages through the clock tree gave exactly the figures of r13
(355.5 ps insertion and 42.9 ps skew on the tree stage's estimate).

Global route added 363 hold buffers (r13: 353) and ended at +10.11 ps setup
and +6.10 ps hold on its estimate. The routed repair then listed the same
endpoint as r13:

.. code-block:: text

   Hold endpoints that no swap mends: 1
     g_engine[2].u_engine/u_row_store/read_row[283]$_DFF_P_/SI      -8.34 ps

The path from ``scan_in[6]`` is the input buffer and 130 um of wire to the
first register of chain 6, in engine 2's row store. A session on the
global-route database gives it +24.5 ps of hold on the global-route estimate,
so the 15 ps margin did not reach it. The estimate of that wire is at least
33 ps slower than the routed wire.

2. Routed delay buffers
=======================

Commit 1db789b let the routed repair add delay buffers in front of such an
endpoint and route the changed nets again. On the platform's routed gcd
example the router kept the wires of 425 of 432 nets and ended with no
violation. On this block it added three ``BUFx2`` RVT buffers (+9.4 ps on
the repair's estimate), but the router's first iteration over the whole
block took 23 min and left 1,313 spacing violations on M1 and M2, the second
left 1,311, and the third stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_engine\[2\].u_engine/u_row_datapath/t1_sum\[35\]$_DFF_P_/SE does not have access point

Commit 6351fb6 returned the routed repair to threshold swaps alone, and
commit 023d8ef raised the scan inputs' extra margin at global route from 15 to
40 ps. The same session shows the endpoint at -11.3 ps with that margin, so
global route will buffer it. That change has not yet been routed.

3. Sign-off
===========

The clone then took commit 6351fb6, and ``make signoff`` went on from the
routed database (the swap-only repair, fill, views, the whole sign-off run
and the project's checks). The verdict is that of r13:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 362 s
           fail hold/shift/FF: -0.001964 ns (at least 0), scan_in[6] to
           g_engine[2].u_engine/u_row_store/read_row[283]$_DFF_P_/SI; 1 of 27912 endpoints miss
   SIGNOFF OPEN uci_sd (not signed off): 28 passed; open: slack

The record of main figures (runs/signoff.csv, from r13) passed within its
tolerance, so it was not written again. The table compares r13 and r14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r13
     - r14
   * - Setup slack, SS
     - +6.6 ps
     - +11.8 ps
   * - Hold slack, func, FF / TT / SS
     - +2.1 / +15.1 / +29.9 ps
     - +2.6 / +14.4 / +29.0 ps
   * - Hold slack, shift, FF / TT / SS
     - -1.0 / +5.1 / +8.9 ps
     - -2.0 / +2.6 / +7.8 ps
   * - Power at TT
     - 43.0 mW
     - 43.0 mW
   * - Wire length
     - 655,453 um
     - 655,480 um
   * - Insertion, skew, chain spread (routed, SS)
     - 379.5, 81.2, 11.7 ps
     - 380.8, 82.3, 10.8 ps
   * - Utilization, SLVT share
     - 54.13%, 3.15%
     - 54.13%, 3.15%

Scan shift through all 16 chains (13,125 flops) and the four-state run pass.

4. Clock tree on the routed block
=================================

A session on the routed database of this run, with extracted parasitics,
compared every register's clock arrival at SS with the tree stage's
placement estimate (clock wires on M5). The bulk of the tree is faster
routed than estimated, but seven registers come out far later:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register arrival at SS
     - Placement estimate
     - Routed, extracted
   * - Mean
     - 336.3 ps
     - 328.3 ps
   * - Median
     - 336.5 ps
     - 328.1 ps
   * - 99th percentile
     - 351.0 ps
     - 346.2 ps
   * - Latest
     - 355.5 ps
     - 380.8 ps

Only 21 registers arrive after 350 ps routed. Seven of them, 369.8 to
380.8 ps, are far groups of the result banks of engines 1 and 2, which the
tree stage's split placed beside their registers about 95 um east of the
buffer that feeds them. The wire to ``clock_split_2`` takes 45.5 ps routed
against 19.2 ps estimated, and the wires to ``clock_split_6`` and
``clock_split_7`` take 36 ps against 20 ps. Clock wires under 40 um are
within 1 ps of their estimate. The next latest register is at 350.7 ps, so
without those far groups the insertion delay would be about 351 ps.

The same comparison on the global-route estimate (a session on the
global-route database with ``estimate_parasitics -global_routing``) puts the
median at 354.7 ps and the latest at 406.0 ps. It is about 26 ps slow
everywhere but ranks the far groups last as routing does, so tree trials are
judged on it below.

5. Tree trials
==============

Each trial ran the tree stage on the placed database of this run and stopped
before the repair. None was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Change
     - Insertion, placement estimate
     - Skew, placement estimate
     - Latest, global-route estimate
     - 99th percentile, global-route estimate
   * - tree of r14
     - 355.5 ps
     - 42.9 ps
     - 406.0 ps
     - 374.2 ps
   * - tree builder without its gate insertion delay
       (``-no_insertion_delay``)
     - latest 400.8 ps late after padding
     - –
     - –
     - –
   * - padding buffers above the latest register moved below its fork,
       after the trimming
     - 352.0 ps
     - 43.8 ps
     - –
     - –
   * - the same after the SRAM and chain register hook-up
     - 360.7 ps
     - 52.5 ps
     - –
     - –
   * - far half of a split fed from the nearest buffer of its bank's
       subtree
     - –
     - –
     - 395.1 ps
     - 382.2 ps
   * - far group over 60 um from the rest of its bank clocked by a copy of
       its gate, fed from the nearest earlier buffer of the main tree
       (5 copies)
     - 359.9 ps
     - 56.4 ps
     - 386.0 ps
     - 381.8 ps

Moving padding buffers stopped at 376.4 ps (late) on a register with no
padding above it. Done after the hook-up, its last move gave the sibling
branch a buffer that made it the latest, and nothing undoes a move. Feeding
the far halves from higher up took 11 ps off the latest register on the
global-route estimate, but the padding then raised the bulk by 3 to 8 ps.
Copies of the gates for the five far groups took 20 ps off the latest
register on the global-route estimate, and the latest became the loader's
history bank (386.0 ps), whose path holds a delay buffer of the tree builder
and no padding buffer. The earliest registers also came earlier, so the
skew grew on both estimates. With the offset of section 4 the copies would
give about 360 ps routed, still over the limit, so they were not kept.

6. Not run
==========

The routed database with the 40 ps scan-input margin (commit 023d8ef) was
not ready for this record. runs/signoff.csv was not rewritten.
