=========================================
r16 Clock balance on a global route
=========================================

1. Cause
========

The tree stage balances the clock on a placement estimate. On r15's routed,
extracted block, 12,659 of the 13,125 registers had delay buffers above them
(the tree builder's or the stage's own padding), 52.8 ps of delay on average.
The latest registers, the far groups of the result banks of engines 1 and 2,
carried about 33 ps of padding. Without their delay buffers they would have
arrived at 346.5 ps, and every other register at 339.1 ps or earlier. The
estimate had seen those far groups as early, because it misses their 95 um
of clock wire, and so padded the branches above them. A global route ranks
the arrivals as the routed block does (runs/r14, section 4).

2. Change
=========

Commit 358afb5 ends the tree stage with a second balance on a global route,
with the layer settings of the route stage. Each pass takes the registers
above a ceiling, 17 ps over the median of the first pass, latest first. The
lowest padding buffer above such a register comes out if it has one load
and no register below it would come earlier than the floor, 64 ps under the
ceiling. Where none may come out, a far group gets a copy of its clock gate
in place of the buffer at the end of its long wire. The copy drives the
group's registers directly and is fed from the nearest ungated net that
brings them near the median. Chain port registers move all together or not
at all. Every pass routes the block again.

On r15's placement the tree stage of r16 logs:

.. code-block:: text

   Balance pass 0: 13038 registers from 354.3 to 411.2 ps, 51 above 396.0, floor 332.0
     delaybuf_pad_18                          out, above clkbuf_leaf_48_clk_core
     delaybuf_pad_15                          out, above clkbuf_2_2_0_clk_core
     delaybuf_pad_27                          out, above clkbuf_2_3_0_clk_core
     gate_copy_0                              copy of g_engine\[2\].u_engine/u_result_gate/u_icg fed from clkbuf_3_5__f_clk_core_regs
   Balance pass 1: 13038 registers from 341.4 to 400.7 ps, 234 above 396.0, floor 332.0
     delaybuf_pad_21                          out, above g_engine\[0\].u_engine/delaybuf_20_clk_core
     gate_copy_1                              copy of g_engine\[1\].u_engine/u_result_gate/u_icg fed from clkbuf_3_5__f_clk_core_regs
     gate_copy_2                              copy of g_engine\[1\].u_engine/u_result_gate/u_icg fed from clkbuf_3_5__f_clk_core_regs
   Balance pass 2: 13038 registers from 341.6 to 400.3 ps, 71 above 396.0, floor 332.0
   Padding buffers taken out: 4, gate copies: 3

These figures carry the late derate, and this global route has no pin
access. The trials below were judged on the arrivals midway between early
and late, as the clock check measures them, on a global route with pin
access (runs/r14, section 4: about 26 ps slower than routed).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Tree
     - Latest
     - 99th percentile
     - Median
     - Skew
   * - r15 (tree of r14)
     - 405.4 ps
     - 371.5 ps
     - 354.3 ps
     - 78.5 ps
   * - padding of the tree stage judged on a global route instead of the
       placement estimate
     - 392.3 ps
     - 382.4 ps
     - 363.6 ps
     - –
   * - clock pins moved past the buffer that drives them, in the route
       stage (14 moves)
     - later
     - –
     - –
     - –
   * - single-load padding buffers taken out, in the route stage (3)
     - –
     - –
     - –
     - –
   * - the change above, in a trial run of the stage before r16
     - 374.4 ps
     - 372.2 ps
     - 350.3 ps
     - 52.4 ps

Padding judged on a global route took 81 padding buffers against 37 and
raised the bulk by 9 ps. Moving clock pins up loaded the upper nets with new
wire, so 1,293 registers came out above the ceiling instead of 310, and the
incremental route then stopped on GRT-0116. Taking out padding buffers in the
route stage brought the latest register from 434.4 to 419.6 ps on that
stage's late reading, still 21 ps over its ceiling, and the repair after
it stopped on ``EST-0104 inconsistent parasitics state``, so the balance
moved to the end of the tree stage, where no repair follows it.

3. Run
======

``make signoff`` ran in a clean clone of commit 358afb5. The stages through
placement were taken from the build folder of r15, since their inputs were
the same (their stamps matched), and every stage from the clock tree on ran
again. The route stage
first stopped on the legalization after its hold repair:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  g_engine\[1\].u_engine/u_row_store/wire9753
   [ERROR DPL-0036] Detailed placement failed.

Commit 97aac93 gives that legalization a reach of 60 um, and its largest
move was then 32.7 um. Global route added 560 hold buffers (r15: 395) and ended at
+10.29 ps setup and +8.30 ps hold on its estimate, against -54.8 ps before
its repair (r15: -79.7 ps). On the global-route database the clock arrivals
were 371.4 ps latest, 347.1 ps median and 53.2 ps skew on the estimate of
section 2.

Detailed routing took 1 h 34 min on 12 threads (30.2 GB peak), with 24,160
violations after the first pass, then 3,853, 2,712, 95, 9, 9 and none. The
routed repair ended at +8.76 ps setup. Its own reading of hold listed 14
chain input paths into ``u_chain/skid_data`` that no swap mends, the worst at -3.07 ps
(``chain_in_data[23]``). Sign-off's timing of the same layout meets hold on
every path, with +5.4 ps at FF, so the two readings differ by about 8 ps on
these paths.

4. Results
==========

``signoff run`` inside ``make signoff`` gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 344 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS uci_sd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clock check on the routed, extracted block:

.. code-block:: text

   Insertion delay                       346.1 ps   limit 350.0
     registers, earliest                 301.6 ps   g_engine[1].u_engine/g_bank[0].g_word[0].mask_word[24]$_DFF_P_
     registers, latest                   346.1 ps   u_loader/previous_beat[118]$_DFF_P_
   Skew over 13038 registers              44.5 ps   limit  80.0
   North against south chain registers      9.7 ps   limit  20.0
   Clock targets met

The table compares r15 and r16.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15
     - r16
   * - Insertion, skew, chain spread (routed, SS)
     - 379.7, 81.2, 10.6 ps
     - 346.1, 44.5, 9.7 ps
   * - Setup slack, SS
     - +8.6 ps
     - +8.8 ps
   * - Hold slack, func and shift, FF / TT / SS
     - +2.1 / +14.8 / +29.5 ps
     - +5.4 / +16.0 / +32.3 ps
   * - Hold buffers at global route
     - 395
     - 560
   * - IR drop, worst rail at TT
     - 1.98%
     - 2.00%
   * - Power at TT
     - 43.0 mW
     - 43.1 mW
   * - Cells placed and routed
     - 67,889
     - 68,080
   * - Utilization, SLVT share
     - 54.13%, 3.14%
     - 54.17%, 3.13%

Scan shift through all 16 chains (13,125 flops) and the four-state run pass.
The models match the block within 3.3 ps at SS, 1.7 ps at TT and 1.3 ps at
FF, and the two abutted copies meet chain timing at every corner (worst hold
62.2 ps at FF, worst setup 296.9 ps at SS). The clock gates' test enables,
copies included, are on ``scan_en``. ``make signoff`` failed only on the
utilization check (54.17% against the 55 to 57% that the script accepts).
runs/signoff.csv (r13) passed the record check and was not written again.

5. Not run
==========

A margin of 20 ps more on the chain inputs at global route, for the routed
repair's reading of section 3, was started as r17 and stopped in detailed
routing once sign-off had met hold on r16. It is not in the flow.
