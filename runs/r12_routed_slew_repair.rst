=============================================
r12 Routed slew repair and a second whole run
=============================================

1. Cause
========

The whole run of r11 found 52 pins over the 320 ps slew limit at SS, worst
346.3 ps, while TT and FF were within it. All are loads of one wide net in
engine 2's search control, driven by ``place6333`` (``BUFx6f`` RVT). Global
route's repair had kept that net under its 10% margin on the global-route
estimate, and the extracted wire is slower.

2. Fix
======

The routed repair (``flow/eco.tcl``, commit e616832) moves the driver of each
net over the limit to the next faster flavour, unless that costs hold below
its margin, and repeats while pins are over. It keeps every wire. On the route
of r11 one round swapped ``place6333`` to LVT and left no pin over.

The same commit takes the false path from ``scan_in`` back as a whole and sets
it again for setup alone, so the hold swaps see the shift-mode paths of r11.
No swap mends them. The stage lists 9 such endpoints, worst -40.45 ps on the
flow's view, whose only cell is the input buffer (``BUFx2`` RVT). They need
the hold buffers that global route adds from commit ee18728.

3. Run
======

The build folder of r11 was copied into a clone of commit 9f1ecfa, which
holds that repair and the corrected pending list. ``make signoff`` found every
stage through detailed routing unchanged by content and reran the routed
repair, fill, the views, the whole sign-off run and the project's checks. The
table compares the two runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11
     - r12
   * - Verdict
     - SIGNOFF FAIL (slack, clocks failed on stale pending rows; electrical open)
     - SIGNOFF OPEN (27 pass, slack open)
   * - Worst setup slack
     - +11.0 ps
     - +12.4 ps
   * - Worst hold slack, shift mode
     - -33.9 ps at FF
     - -33.9 ps at FF
   * - Pins over the slew limit at SS
     - 52, worst 346.3 ps
     - 0, worst 319.1 ps
   * - Models against the block (SS, TT, FF)
     - 3.5, 2.2, 1.4 ps
     - 3.5, 2.2, 1.4 ps
   * - Insertion, skew, chain spread
     - 379.3, 80.4, 11.9 ps
     - 379.3, 80.4, 11.9 ps
   * - Utilization, SLVT share
     - 54.12%, 3.15%
     - 54.12%, 3.15%

The shift-mode hold from the scan inputs is the only sign-off miss left on
this layout. Insertion delay, skew and utilization stay missed in the
project's own checks. Scan shift, the four-state run, both model checks and
the abutted copies pass. Lock was not applicable, since the clone had no
locked limits beside it.
