=====================
uci_sd verification
=====================

1. Approach
===========

The reference model (``model/uci_sd_model.py``) computes every result bit
exactly, including capped searches, from the function in the specification.
The case generator (``model/gen_cases.py``) writes the generator table and sets
of occasions with their expected results into ``tests/cases/``. The top-level
testbench (``tb/uci_sd_tb.sv``) drives the macro's ports only, reads those
cases, and checks every result word, register and handshake against the
interface reference.

2. Case files
=============

All case files are read with ``$readmemh``. The table file and the files of
each case set are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``table.memh``
     - 256 lines of 8 hex digits, generator table words 0 to 255
   * - ``NAME.cfg.memh``
     - 8 hex digits per line. Line 0 ``RADIUS_INIT``, line 1 ``CYCLE_CAP``,
       line 2 number of occasions N, line 3 number of beats B, line 4
       expected ``DROPPED_BEATS`` after the set, line 5 expected number of
       error results. A set with an APB write adds line 6, the APB address
       written, and line 7, the value written
   * - ``NAME.beats.memh``
     - B lines of 70 hex digits, one beat each. Bit 276 is ``occ_tlast``,
       bits 275:256 ``occ_tuser`` and bits 255:0 ``occ_tdata``. Bits 279:277
       are 0. Beats of all occasions follow each other, errored occasions and
       discarded beats included
   * - ``NAME.expect.memh``
     - N lines of 16 hex digits, the expected result word of each occasion in
       stream order, with the engine field 0
   * - ``NAME.cycles.memh``
     - N lines of 8 hex digits, the search cycle in which each occasion ended,
       ``CYCLE_CAP`` for a capped one and 0 for an error result
   * - ``NAME.alt.memh``
     - N lines of 16 hex digits, the expected result of each occasion after
       the set's APB write, for a set that has one
   * - ``NAME.caps.memh``
     - 1,025 lines of 16 hex digits, the expected result of the set's first
       occasion at each ``CYCLE_CAP`` from 0 to 1024, with the engine field 0

Tags are unique within a set, so results are matched to occasions by tag. A
set in a folder of its own (``empty_leaf/``, ``late_rows/``) comes with its
own ``table.memh``, which the bench writes over APB before sending the set.

The set ``late_rows`` holds 12 occasions of K = 9. Its table completes no row
at levels 0 to 7 and all 32 rows at level 8, so every search issues rows in
most cycles and runs to the cap. Its first occasion (P) is the only one with
a ``caps.memh``. At the present seeds P gains leaves in search cycles 81, 230
and 896.

Three sets come with an APB write that changes the result of every one of
their occasions, so that the bench can tell which value a search used. They
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Set
     - Write
     - Occasions
   * - ``table_write``
     - Completion mask of level 3 of K = 7 without its highest row
     - Four of K = 7
   * - ``radius_write``
     - ``RADIUS_INIT`` of half the lowest best metric of the set
     - Four of K = 3 to 5 and two long searches of K = 9
   * - ``cap_write``
     - ``CYCLE_CAP`` one cycle below the end of the K = 3 searches, which
       keeps their leaf and sets the cap flag
     - Four of K = 3 and two long searches of K = 9

3. Test plan
============

The testbench has the runs in the following table. Each has a watchdog and
ends with ``BENCH PASS`` or ``BENCH FAIL``. All runs together take under
40 seconds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``k_all``
     - Every K from 3 to 11, uncapped, exact results
   * - ``capped``
     - Capped searches at ``CYCLE_CAP`` 1024 and at a small cap, and a cap
       of 0, exact results. ``CYCLE_CAP`` is written over the start of short
       searches, at each offset in both directions (phase register write
       over a search start), and inside long searches (phase register write
       during a search)
   * - ``workload``
     - Sustained load with every engine busy on capped occasions; prints
       ``FIGURE engine_interval_cycles N``, the longest number of
       ``clk_core`` cycles between two results of one engine; gives the
       activity for power. Every engine holds two occasions at a time, and
       the results of each engine leave in load order, which every run checks
   * - ``capped_load``
     - The same capped occasions alone and then under full load, with row
       writes into the searching engines, give identical results. Row writes
       beyond the first 32 of a search are covered by the phases of
       section 3.1
   * - ``special``
     - Ties, an initial radius that prunes everything, saturated rounding,
       and a K = 11 table whose last level completes no row. ``RADIUS_INIT``
       is written over search starts and inside searches as ``CYCLE_CAP`` is
       in ``capped``
   * - ``errors``
     - Bad K, early and missing ``occ_tlast``, a released slot reused at
       once, followed by good occasions; counters read over APB; the
       loader's extra cycle after a one-beat occasion. An error result is
       swept over an engine result (phase meeting results). Occasions follow
       errored K = 11 occasions whose copies are cancelled, on the same engine
       and on another one (phases copies at one engine and copies on two
       engines)
   * - ``chain``
     - Backpressure on ``chain_out`` and passing traffic on ``chain_in``;
       order of passing results, turns between passing and local results, no
       loss and no duplicate. A result held behind a full chain stage holds
       back its engine's next search, which afterwards gives the exact capped
       result with unchanged timing (phase held search). Error results and
       passing words wait together while the output takes one word in 15
       cycles (phase turns under a slow output)
   * - ``apb``
     - Every register, reset values, ``CYCLE_CAP`` clamp, read-only writes,
       unmapped addresses, table write and read-back, and accesses back to
       back against accesses after an idle cycle. The counters are read back
       to back under traffic (phase counters under traffic), and a table word
       is written over the copies of the occasions that use it (phase table
       write over a copy), where each write may wait at most one ``pclk``
       cycle more than on an idle macro
   * - ``reset_core``
     - ``rst_core_n`` pulses shorter than one ``pclk`` period during stream
       traffic, chain traffic, APB register writes and reads and table
       accesses; the 3-cycle window; an access on every port in the first
       cycle after the reset ends. A beat, a chain word and a free output are
       offered in every cycle while ``rst_core_n`` falls at four points of a
       cycle, and in pulses low at one clock edge only (phase ports closed
       in reset). A capped search of K = 3 at ``CYCLE_CAP`` 128 is sent once
       without a reset and then ten times, with ``rst_core_n`` falling in ten
       successive cycles up to the one in which the result left
       ``chain_out`` without a reset. ``RESULTS_SENT`` and
       ``CAPPED_RESULTS`` must read 0 after each reset (phase capped result
       at a core reset)
   * - ``reset_apb``
     - ``presetn`` pulses shorter than one ``pclk`` period during an access,
       and an access in the first cycle after the reset ends. Overlapping
       ``rst_core_n`` and ``presetn`` pulses end in either order or together,
       and an access on every port follows in the first cycle after both
       (phase both resets)
   * - ``reset_apb_first``
     - ``presetn`` pulses of 4 and 12 ns swept in 1 ns steps over a dropped
       access, each followed by a new register read or write whose access
       phase starts at the first ``pclk`` edge after the pulse; the new
       access must end with its own response and a write must be performed
       once
   * - ``sparse``
     - Occasions spread in time go to all engines; the first occasion after
       reset on every engine; no duplicate result at the end of a burst

3.1 Row writes beside a capped search
-------------------------------------

A search takes 32 row writes into its engine's other slot without cost to
its cap, and each later write counts as a search cycle (specification,
section 4.3). With X such writes, all well before the end, a capped search
gives the model's result at ``CYCLE_CAP`` − X. The phases of ``capped_load``
in the following table check this with ``late_rows`` at ``CYCLE_CAP`` 1024.
In each, P goes to engine 0 and the next two occasions go to engines 1 and 2,
so only occasions that end early can bring engine 0 more than one
occasion's rows during P's search.

An occasion with ``occ_tlast`` on beat b writes the rows that complete on
beats before b. Row r completes on beat (464r + 463) / 256, rounded down, so
an early end on beat 1, 2, 29 or 56 writes 0, 1, 16 or 30 rows. R is the first
well-formed occasion after the early ends.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Phase
     - Stream
     - Checks
   * - Early end on beat b beside a search, b = 1, 2, 29 and 56
     - P, two occasions, Q with ``occ_tlast`` on beat b, and nine
       well-formed occasions, all without an idle cycle. Q's first beat is
       taken 174 cycles after P's
     - R goes to engine 0 and loads during P's search. P leaves within
       1,100 cycles of its last beat and R within 1,100 cycles of P. R's 32
       rows take the allowance, so P gives the result at 1024 − X, where X
       is the number of Q's rows
   * - Early ends in a row to cap c, c = 895 and 896
     - P, two occasions, a one-beat occasion, one with ``occ_tlast`` on beat
       1, as many on beat 56 as X allows, one more for the remaining rows,
       and six well-formed occasions, all without an idle cycle
     - As above, with X = 1024 − c, the rows of all the early ends
   * - Capped search under early ends
     - P, two occasions, and 24 occasions with ``occ_tlast`` on beat 56,
       which go on past the end of P's search
     - P leaves within 1,100 cycles of its last beat, with the result of a
       cap between the bounds that the rows completed before its result
       give (section 6). Every early end gives its error result

The bench takes c from ``caps.memh``. It is the last search cycle from 640
to 1000 in which P's result changes, and one below it. In every phase all
other results are exact, each engine that has an occasion waiting sends its
next result within 1,100 cycles of the previous one, and the engine of each
well-formed occasion is replayed against the assignment rule.

4. Result bit 47 and ID
=======================

Result bit 47 (``no_leaf``) and ``ID`` are checked as follows.

* The model sets result bit 47 when error is 0 and the metric is 0xFFFFFFF,
  so every expected result of every set carries the flag, and its self-test
  checks each case file's bit 47 against the search outcome.
* A set ``no_leaf`` of 14 occasions runs in ``special``. At ``RADIUS_INIT``
  10036 and ``CYCLE_CAP`` 136 it holds two searches each with a leaf, without
  a leaf, capped with a leaf and capped without one, a pair of zero systems
  whose best leaves lie 1 below and exactly at the radius, and four errored
  occasions (K = 0, K = 13, ``occ_tlast`` on beat 5, a missing
  ``occ_tlast``). Every engine must send results with and without the flag.
  The set is sent again at ``CYCLE_CAP`` 0 and at ``RADIUS_INIT`` 0.
* Every local result is also checked on its own: bit 47 equals error 0 and
  metric 0xFFFFFFF. In ``chain`` every other passing word has bit 47 set, and
  every other pair carries error 0 with an all-ones metric, and each leaves
  unchanged.
* ``ID`` is read as the first access after power-up in every run, after each
  core reset, after each pulse of ``reset_core`` and ``reset_apb``, and in the
  first ``pclk`` cycle after a long core reset, and must read 0x53440103.

No RTL fault is caught by the ``no_leaf`` set alone, because the other sets
already give results without a leaf. A compare input stuck at 1 shows only on
a leaf whose other 27 metric bits are all 1, about 2^27, and no case reaches
such a metric.

5. Bench faults
===============

Every concurrent-request, reset and port rule of the bench has a fault in
tests/bench_faults that turns one of its checks from pass to fail. The
sign-off configuration plants each of the 28 faults at a release run and
names the run that must fail. The faults are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Patch
     - Fault
     - Run
   * - ``table_collision``, ``arbiter_fixed``, ``counter_lost``
     - Table write in an engine's cycle, fixed table priority, a lost
       ``OCC_ACCEPTED`` event
     - ``apb``
   * - ``copy_cancel``, ``loader_merge``, ``local_merge``
     - Copy of an errored occasion not cancelled, error result taken with any
       local result, every waiting local result taken at once
     - ``errors``
   * - ``cap_torn``, ``cap_live``
     - ``CYCLE_CAP`` stored in two cycles, cap compared with the live register
     - ``capped``
   * - ``radius_model``, ``radius_live``
     - Stale expected results after the ``RADIUS_INIT`` write, radius reloaded
       until the first leaf
     - ``special``
   * - ``reset_overlap``
     - Core held in reset after an overlap until the APB reset hold clears
     - ``reset_apb``
   * - ``reset_hold_core``
     - Core reset also sets the APB reset hold, so an access during it ends
       without ``apb_pslverr``
     - ``reset_core``
   * - ``held_search``
     - A search starts while the engine's result waits
     - ``chain``
   * - ``load_order``
     - Slot 0 searched first when both slots are loaded
     - ``workload``
   * - ``no_leaf_error``, ``no_leaf_passing``, ``id_old``
     - Bit 47 formed at the local select, bit 47 of passing words forced to
       0, ``ID`` of release 1.3
     - ``errors``, ``chain``, ``apb``
   * - ``no_leaf_capped``, ``no_leaf_engine``, ``no_leaf_expect``
     - Bit 47 clear on capped searches, engine 1's bit 47 left on its tie,
       expected bit 47 clear
     - ``capped``, ``capped``, ``special``
   * - ``turns_local_first``
     - A waiting local result takes every turn of the chain stage
     - ``chain``
   * - ``reset_ports_late``
     - The ports are blocked by the logic's reset, one edge late
     - ``reset_core``
   * - ``reset_ports_early``
     - The ports are blocked by the synchronizer output alone and open one
       cycle before the logic's last reset edge
     - ``reset_core``
   * - ``rows_uncounted``
     - Row writes beyond the first 32 of a search not counted
     - ``capped_load``
   * - ``allowance_31``, ``allowance_34``
     - 31 or 34 row writes of a search taken without cost, not 32
     - ``capped_load``
   * - ``written_closed``
     - An engine that took a row write during its search gets no other
       occasion until the search ends
     - ``capped_load``
   * - ``capped_kept``
     - The ``CAPPED_RESULTS`` event keeps its value through a core reset
     - ``reset_core``

``turns_local_first`` and ``reset_ports_late`` give the behaviour of release
1.2, and so does ``rows_uncounted`` for the count of row writes.
``written_closed`` gives the assignment rule of release 1.3. On the RTL of
release 1.2 the phases of turns and of closed ports fail with these first
lines.

.. code-block:: text

   CHECK FAILED (chain): turns under a slow output: 3 local results in a row
   while a passing word waited on chain_in (order so far PPLLL)
   CHECK FAILED (reset_core): core reset 0.12 of a cycle after an edge: ports
   open after edge 2 of the reset: beats taken at edges 3; chain_in words
   taken at edges 3; chain_out words given at edges 3

On the RTL of release 1.3 the case with ``occ_tlast`` on beat 2 fails as
follows, and so do beats 29 and 56. Beat 1 passes, because Q writes no row.

.. code-block:: text

   CHECK FAILED (capped_load): early end on beat 2 beside a search: R went to
   engine 1, not to the free slot of engine 0
   CHECK FAILED (capped_load): early end on beat 2 beside a search: R left
   1144 cycles after P; the limit is 1100
   CHECK FAILED (capped_load): early end on beat 2 beside a search: an engine
   with an occasion waiting took 1113 cycles between two results; the limit
   is 1100

6. Limits of the checks
=======================

* Turns under a slow output bound runs of local results only. The waiting
  local results come from the loader, with no engine result among them.
* Ports closed in reset checks the port levels until the logic has left
  reset, after pulses low at six clock edges and at one. A flop cannot
  resolve late in simulation, so three pulses that are low at one edge only,
  below the two-period minimum, give the synchronizer the input of a
  two-period pulse whose fall the first flop resolves late. Only these
  pulses catch ``reset_ports_early``.
* Capped result at a core reset judges the counters, not the chain stage.
  The ports do not show in which cycle the stage took the result, which is
  dropped at every step with ``rst_core_n`` falling three or more cycles
  before the edge at which it leaves without a reset. The bench takes that
  edge from a run without a reset, and requires the result to leave at the
  first steps and to be dropped at the last three at least. With the
  synchronizer of the interface reference, section 7.1, only the step with
  the fall four cycles before that edge has the stage take the result in the
  last cycle before the logic's reset (five cycles for a first flop that
  resolves late), so a reset lost on the ``RESULTS_SENT`` or
  ``CAPPED_RESULTS`` event shows at that step alone. ``rst_core_n`` falls at
  one point of the cycle, 0.8 of a cycle after an edge, with one engine
  searching and no passing traffic.
* An error result carries engine 0, so the ports do not show which engine
  took an occasion that ended early. The bench counts the rows of every
  early end into engine 0, as the assignment rule gives when each early end
  releases its slot at once (interface reference, sections 3.2 and 5.2). An
  early end sent to another engine would show only in P's result.
* With the ``late_rows`` table no leaf can be found in search cycles 992 to
  1024, because no node of level 8 is decided there, so the four cases of an early end beside a search give the
  result of P alone for every X that they reach. The count is checked by
  the two runs of early ends, at the search cycle of a leaf of P and one
  below it. An allowance off by one in either direction changes P's result
  in one of them.
* In capped search under early ends the writes go on past P's end. The
  ports give the cycle of each beat but not the search cycle in which P
  stops, so X is bounded by the rows completed before P's result and before
  the cycle 24 cycles earlier (``RESULT_LATENCY_MAX``), and the cap may be
  two cycles higher for a stop delayed by stalled reads. P's result must be
  one of the results in that range, which may hold two results at most.
* ``model/test_model.py`` does not read the case sets in folders of their own
  (``empty_leaf``, ``late_rows``), except ``late_rows.caps.memh``, which it
  compares with one search of P cut at every cap.
  ``model/uci_sd_model.py --check`` passes on both sets and on
  ``caps.memh``.
