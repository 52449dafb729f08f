=====================================================
r13 Clean rebuild with the scan-input hold repair
=====================================================

1. Run
======

``make signoff`` ran in a clean clone of commit 10388d7, whose global-route
stage times the hold of the ``scan_in`` paths (commit ee18728). Every stage
ran from synthesis on. Synthesis to GDS took 3 h 25 min, of which detailed
routing took 2 h 33 min on 12 threads (31.2 GB peak). The stages through the
clock tree gave the figures of r11.

Global route left no overflow (M2 at 45.9%). Its repair added 40 slew buffers
and 353 hold buffers on 319 endpoints, against 327 on 310 in r11, and ended at
+10.05 ps setup and +6.10 ps hold on the estimate. Detailed routing went from
24,019 violations after its first pass to 3,585, 2,811, 96, 5 and 5, and to
none after the stubborn-tile pass.

The routed repair found setup at +3.49 ps and took it to +6.62 ps with 14
threshold swaps. One slew swap (``place6333``, ``BUFx6f`` LVT to SLVT) left
no pin over the limit. No hold swap applied, and two endpoints were listed as
beyond a swap:

.. code-block:: text

   Hold endpoints that no swap mends: 2
     g_engine[2].u_engine/u_row_store/read_row[283]$_DFF_P_/SI      -7.25 ps
     g_engine[1].u_engine/u_row_store/port_data[34]$_DFF_P_/SI       1.32 ps

2. Sign-off
===========

The first sign-off run gave SIGNOFF FAIL, because the record of main figures
still held the hold slack of r09 (-50.9 ps). A second run with ``--record``
on the same layout wrote runs/signoff.csv and gave the verdict below.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 570 s
           fail hold/shift/FF: -0.000977 ns (at least 0), scan_in[6] to
           g_engine[2].u_engine/u_row_store/read_row[283]$_DFF_P_/SI; 1 of 27912 endpoints miss
   SIGNOFF OPEN uci_sd (not signed off): 27 passed; open: slack

The shift-mode miss went from -33.9 ps on 8 endpoints (r12) to -1.0 ps on one.
Its path is the input buffer (``BUFx2`` RVT) and 20 ps of wire to the first
register of chain 6, so it needs one delay buffer, which the routed repair
cannot add. The table compares r12 and r13.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r12
     - r13
   * - Verdict
     - SIGNOFF OPEN (27 pass)
     - SIGNOFF OPEN (27 pass)
   * - Setup slack, SS
     - +12.4 ps
     - +6.6 ps
   * - Hold slack, func, FF
     - met
     - +2.1 ps
   * - Hold slack, shift, FF
     - -33.9 ps, 8 endpoints
     - -1.0 ps, 1 endpoint
   * - IR drop, worst rail
     - 2.00%
     - 1.97%
   * - Power at TT
     - 43.0 mW
     - 43.0 mW
   * - Cells placed
     - 67,821
     - 67,847
   * - Insertion, skew, chain spread
     - 379.3, 80.4, 11.9 ps
     - 379.5, 81.2, 11.7 ps
   * - Utilization, SLVT share
     - 54.12%, 3.15%
     - 54.13%, 3.15%
   * - Models against the block (SS, TT, FF)
     - 3.5, 2.2, 1.4 ps
     - 3.4, 2.2, 1.4 ps
   * - Two abutted copies, worst hold at FF
     - 61.1 ps
     - 61.5 ps

Scan shift through all 16 chains (13,125 flops) and the four-state run pass.
Lock passed, since this clone had the locked limits beside it.

3. Clock gate cloning trial
===========================

The latest registers of the tree stage sit on gates whose banks spread over
up to 110 um, and the far end of such a bank came last by about 50 ps. A trial
of ``flow/cts.tcl`` on the placed database of this run cloned every gate
whose registers spanned over 40 um, splitting at the middle of the longer
side, and placed each copy at the middle of its registers (241 copies). The
latest arrival before padding fell from 386.7 to 381.5 ps, but the result on
the tree stage's estimate did not improve:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, placement estimate
     - r13 tree
     - gates cloned
   * - Insertion
     - 355.5 ps
     - 354.9 ps
   * - Skew
     - 42.9 ps
     - 57.1 ps
   * - Chain spread
     - 8.9 ps
     - 12.6 ps

The latest register moved to engine 1's row-store write bank. The trial was
not kept. Its path listing shows the shared cause of all trials so far: the
root lies at the die's centre, 110 ps from the pin, and the padding buffers
that bring early branches up sit on shared nets, so they also delay the
latest branch. A tree whose padding sits only on the branches that need it
was not tried.

4. Not run
==========

No picture of this layout was made. No routed ECO for the last hold endpoint
was tried.
