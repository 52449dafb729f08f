===================================================
r36 Release 1.4, row writes counted against the cap
===================================================

1. Purpose
==========

Release 1.3 bounded the row writes that meet a search at assignment: an
engine with a row written during its search took no other occasion until
the search ended. With a capped occasion P on engine 0, one occasion on
each other engine, and an occasion Q that ends early on beat 2 in engine
0's free slot, the next well-formed occasion R found every engine full or
closed. ``occ_tready`` stayed low until P's search ended, R was loaded while
engine 0 idled, and R's result came 1,113 cycles after P's against the
limit of 1,100. r36 mends the cause in the cycle cap, adds the bench phases
of the case, builds the layout anew and signs it off.

2. RTL, review and bench
========================

The cap did not count a cycle in which a row write held the row store port
while a read was ready, so only the assignment rule bounded the writes that
stretch a search. Commit 668943d counts the row writes of a search in
``rtl/sd_search_ctrl.sv``. The first 32 cost nothing, and each later one
adds one to the count of search cycles. A well-formed occasion has 32 rows
and only one loads beside a search, so capped results under well-formed
traffic are those of the occasion alone. Rule 2 of the slot assignment is
that of release 1.2 again, and ``search_written`` leaves the engine. ``ID``
reads 0x53440103.

The review of the change (design review, section 7) ran cases through the
RTL with a directed testbench of the ports. It found that a result under
early ends depends on cycles that the ports do not fix (C1), that early
ends cut a capped search short, to 593 search cycles under 24 of them (C2),
that a search can last ``CYCLE_CAP`` + 34 cycles rather than + 32 (C3), and
that three bench faults no longer applied (C4). C1 and C4 were mended in the
specification and the bench. C2 and C3 are stated in the specification and
the README, and the RTL stays, because the layout had started and the
interval stays within 1,100 cycles.

The new phases of ``capped_load`` (verification plan, section 3.1) fail on
the RTL of release 1.3 (commit 61f4ded) with these first lines.

.. code-block:: text

   CHECK FAILED (capped_load): early end on beat 2 beside a search: R went to
   engine 1, not to the free slot of engine 0
   CHECK FAILED (capped_load): early end on beat 2 beside a search: an engine
   with an occasion waiting took 1113 cycles between two results; the limit
   is 1100
   CHECK FAILED (capped_load): early ends in a row to cap 895: R left 1199
   cycles after P; the limit is 1100

On commit fa1dd37 all twelve runs pass, with these lines among others.

.. code-block:: text

   early end on beat 2 beside a search: P left 1064 cycles after its last
   beat and 1120 after its first; R went to engine 0, first beat 177 cycles
   after P's, result 1055 cycles after P's
   early ends in a row to cap 895: P left 1054 cycles after its last beat and
   1110 after its first; R went to engine 0, first beat 436 cycles after P's,
   result 1055 cycles after P's
   capped search under early ends: P left 1032 cycles after its last beat,
   with 453 to 466 rows written beside it, for a cap of 590 to 605

The fault ``rows_unlimited`` of release 1.3 is now the design and was
removed. ``rows_uncounted``, ``allowance_31``, ``allowance_34`` and
``written_closed`` each fail ``capped_load``, and ``id_old`` and
``cap_live`` were written again for the new lines, so the configuration
plants 27 faults. Mutants and coverage are unchanged (28 of 30, 17 of 20,
98.86% lines, 98.43% branches).

3. Flow
=======

``make views`` ran in a clean clone of commit 668943d from an empty build
folder, on 8 threads a stage and 12 for detailed routing. The stages gave
the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Placement
     - Worst setup slack +18.3 ps in the flow's estimate (r34: +2.7 ps)
   * - Global route
     - No overflow, 758,786 um of wire. Setup -60.9 ps before the repair
       and +10.72 ps after it, hold +9.71 ps (r34: -54.1 and +10.0 ps)
   * - Detailed route
     - 17,733 violations after the first pass, then 3,037, 2,506, 109, 1 and
       0 in 3 h 10 min
   * - Routed repair
     - Chain registers 11.1 ps apart, 9.6 ps after the skid bank's clock
       gate moved from SLVT to LVT. Setup +6.72 ps, no swap. Hold -0.58 ps
       before and +1.76 ps after three register swaps from LVT to RVT

The repair stage first stopped with an assertion in the timer's property
lookup of a path end, after a hold swap had been tried and taken back. A
swap updates the timer, which frees the path that the loop still held.
Commit 9fc03ca reads the endpoint, slack and cells of each path before the
first swap, and the repair, finishing and view stages then ran on the same
routed database. The abstract is byte for byte that of releases 1.1 to 1.3,
and the six timing models are new (commit bd744dc).

4. Sign-off and the project's checks
====================================

The clone was moved to commit bd744dc, and ``make signoff THREADS=8`` ran
with every stage's inputs unchanged. Beside it ran the release run,
``signoff run signoff/uci_sd.toml --release -j 8 --out
build/signoff/uci_sd_release``. The sign-off target ended with status 0
after 72 min, and the release run gave SIGNOFF PASS (31 checks) in 70 min,
with ``PASS  faults       27 of 27 items passed``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 854 s
   PASS  ir           2 of 2 items passed, 1664 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_engine_interval_cycles=1042 synth_cells=62613
     die_area_um2=37631 core_area_um2=36774 cell_area_um2=10959
     wire_length_um=6.2719e+05 power_mw=43.72 period_ns=1.0172
     setup_slack_ns=0.006717 hold_slack_ns=0.001762 timed_endpoints=56312
   SIGNOFF PASS uci_sd: 30 passed; not applicable: frozen, antenna, levels, faults

   Insertion delay                       341.6 ps   limit 350.0
   Skew over 13141 registers              55.7 ps   limit  80.0
   North against south chain registers      9.6 ps   limit  20.0
   Utilization 56.49 % (20772.3 of 36774.3 um2) in build/flow/final.odb
   SLVT 3.07 % (2114 of 68909 cells) in build/flow/final.odb
   SCAN PASS: 16 chains
   FOURSTATE PASS

The figures against release 1.3 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r35 (1.3)
     - r36 (1.4)
   * - Setup at SS, hold at FF
     - +25.2 ps, +3.7 ps
     - +6.7 ps, +1.8 ps
   * - Cells synthesized, placed
     - 61,828, 67,822
     - 62,613, 68,909
   * - Utilization, SLVT share
     - 56.25%, 3.13%
     - 56.49%, 3.07%
   * - Insertion delay, skew, chain registers at SS
     - 322.1, 56.7, 7.2 ps
     - 341.6, 55.7, 9.6 ps
   * - IR drop, power at TT
     - 1.10% (VSS), 43.5 mW
     - 1.03% (VDD), 43.7 mW
   * - Models against the block, SS, TT, FF
     - 2.3, 1.6, 1.2 ps
     - 2.4, 1.8, 1.3 ps
   * - Abutted on the models, SS setup, FF hold
     - 207.4, 56.9 ps
     - 276.7, 76.9 ps
   * - Flat, SS setup, FF hold
     - 200.6, 59.4 ps
     - 271.3, 79.4 ps
   * - Bench faults caught at the release run
     - 24 of 24
     - 27 of 27

The setup margin is the smallest of any release, on engine 2's decision
loop (``metric_zero[11]`` to ``node_codeword[11]``), and the flow's estimate
after the repair stage (+6.72 ps) equals sign-off's. Hold at FF is 1.76 ps
in both modes, from ``metric_zero[2]`` to the scan input of ``radius[15]``
in engine 0, the one endpoint that no threshold swap mended. The insertion delay rose by 19.5 ps to within
8.4 ps of its limit.


5. Not run or not checked
=========================

``make signoff`` did not run in one piece from an empty build folder,
because the repair stage stopped once and its script was mended on the same
routed database. The stages up to detailed routing ran at commit 668943d
and the rest at 9fc03ca, and their input hashes equal those of bd744dc.
The RTL stays as reviewed for findings C2 and C3 (design review, section
7), so a search under early ends loses search cycles and can last
``CYCLE_CAP`` + 34 cycles. CI ran ``make ci`` with 4 threads a stage in a
clean clone of commit 92e8ca8 beside the routed repair, and passed in
10 min 56 s. The layout picture (r36_routed.png) is written from the
finished GDS and DEF of r36.

