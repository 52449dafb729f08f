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

Tags are unique within a set, so results are matched to occasions by tag. A
set in a folder of its own (``empty_leaf/``) comes with its own
``table.memh``, which the bench writes over APB before sending the set.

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
       writes into the searching engines, give identical results. A capped
       search leaves within 1,100 cycles of its last beat with the result
       that it has alone while 24 occasions ended on beat 56 follow it (phase
       capped search under early ends, set ``late_rows``)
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
       in reset)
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
  first ``pclk`` cycle after a long core reset, and must read 0x53440102.

No RTL fault is caught by the ``no_leaf`` set alone, because the other sets
already give results without a leaf. A compare input stuck at 1 shows only on
a leaf whose other 27 metric bits are all 1, about 2^27, and no case reaches
such a metric.

5. Bench faults
===============

Every concurrent-request, reset and port rule of the bench has a fault in
tests/bench_faults that turns one of its checks from pass to fail. The
sign-off configuration plants each of the 24 faults at a release run and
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
       0, ``ID`` of release 1.2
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
   * - ``rows_unlimited``
     - An engine that took row writes during its search stays open to
       occasions that end early
     - ``capped_load``

``turns_local_first``, ``reset_ports_late`` and ``rows_unlimited`` give the
behaviour of release 1.2.
On the RTL of release 1.2 the new phases fail with these first lines.

.. code-block:: text

   CHECK FAILED (chain): turns under a slow output: 3 local results in a row
   while a passing word waited on chain_in (order so far PPLLL)
   CHECK FAILED (reset_core): core reset 0.12 of a cycle after an edge: ports
   open after edge 2 of the reset: beats taken at edges 3; chain_in words
   taken at edges 3; chain_out words given at edges 3
   CHECK FAILED (capped_load): capped search under early ends: P left 1504
   cycles after its last beat, alone 1032; the limit is 1100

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
* Capped search under early ends cannot see at the ports which engine took
  each occasion that ended early.
* ``model/test_model.py`` does not read the case sets in folders of their own
  (``empty_leaf``, ``late_rows``). ``model/uci_sd_model.py --check`` passes on
  them.
