===============================================
r26 Bench runs for the concurrent-request rules
===============================================

1. Cause
========

Section 5.4 of the interface reference gives the outcome wherever two
requests meet on one resource. In release 1.0, seven of its rules had no
bench run that made the requests meet, and two more were checked only in
part: the load order of two occasions in one engine (results were matched by
tag, not by order) and the search held behind a waiting result (only
``ENGINE_STATUS`` was read). A rule that no run exercises is a claim.

2. Change
=========

Commit 3e6806e adds phases to the bench's existing runs, so the bench keeps
its twelve runs, and commit 220215a adds the wait check of the table arbiter
(section 5). The phases were written from the interface reference and the
specification, and drive and read the ports only. Three new case sets
(``table_write``, ``radius_write`` and ``cap_write``) come from the reference
model with the results for the value before and after their APB write, and the
model's self-test checks that the write changes every one of their results.
The existing case files are reproduced byte for byte.

The rules and the phases that exercise them are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Rule
     - Run, phase
     - What the run shows
   * - APB table write and an engine's copy of the same word
     - ``apb``, table write over a copy
     - 80 steps with the first beat from 13 cycles before to 27 cycles after
       the write's access phase, both directions at each offset. Every result
       is that of the old or the new word, and an occasion sent after the
       write uses the new word. The old word is seen up to offset −3 and the
       new one from −3.
   * - Table requests of the bridge and the engines in one cycle
     - ``apb``, table write over a copy
     - 24 table writes on an idle macro take 3 ``pclk`` wait states each. The
       same write over a 14-word (K = 7) and a 22-word (K = 11) copy may take
       one more, and takes none more on the RTL.
   * - Table copies of two engines
     - ``errors``, copies at one engine and copies on two engines
     - After a whole K = 11 occasion, or one ended on beats 0, 1, 2, 4, 8 or
       16, the next occasion takes the same engine at once, which the
       assignment rule allows only with no copy running there. A search end
       swept over one or two short K = 11 occasions moves the next occasion
       from engine 1 to engine 0, never to engine 2. All results are exact.
   * - Loader error result and an engine result in one cycle
     - ``errors``, meeting results
     - A bad-K and an early-``occ_tlast`` error result swept from 5 cycles
       before to 3 cycles after an engine result, once after a lone error
       result and once after a lone engine result. Each result arrives once,
       and both orders are seen.
   * - Register write and a search starting in the same cycle
     - ``special`` (``RADIUS_INIT``) and ``capped`` (``CYCLE_CAP``), register
       write over a search start
     - 80 steps with the last beat from 12 cycles before to 27 cycles after
       the access phase, both directions at each offset. Every result is that
       of the old or the new value. The new value is seen from offset 6.
   * - Register write during a search
     - ``special`` and ``capped``, register write during a search
     - Writes 59 to 266 cycles after the last beat of K = 9 searches, with
       values that would change their results. The results are those of the
       values at the start, and the next occasion uses the new value.
   * - Counter event and an APB read of that counter
     - ``apb``, counters under traffic
     - 39 reads of the five counters back to back under stream, error and
       capped traffic. No value steps back or lies outside the events that
       the ports show around the access, and the last reads equal the totals
       (31, 31, 3, 10, 5).
   * - Core reset and APB reset together
     - ``reset_apb``, both resets
     - Nine overlapping pulse pairs whose ends lie 23.3 ns apart to 9.1 ns
       apart in either order, two ending together. A first beat, a chain word
       and an APB access follow in the first cycle after both. The access is
       performed once without error, the registers read their reset values,
       and the beat and the word are taken within 2 to 5 cycles.
   * - A result waiting for the chain and the engine's next search
     - ``chain``, held search
     - With the chain stage full for 262 cycles, ``ENGINE_STATUS`` shows the
       engine waiting and not searching. After the release the next capped
       search gives the exact result and leaves 1,029 cycles after the held
       result, as without the hold.
   * - Two occasions loaded in one engine
     - every run, and ``workload``
     - The results of each engine leave in the order in which their first
       beats were taken. In ``workload`` each engine sends 4 or 5 results
       that were loaded behind another.

3. Bad inputs
=============

Each new check was run once on a copy of the repository with one fault
planted, and failed. The patches are kept in tests/bench_faults/ and apply
with ``patch -p1``. Each one that the bench catches is also a fault of the
sign-off configuration, which a release run plants and runs again. They are
listed in the following table with the first failing line of the bench.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Patch
     - Fault
     - Bench (run)
   * - ``table_collision``
     - The table SRAM writes whenever the bridge asks, also into an engine's
       granted address
     - ``CHECK FAILED (apb): wrong result`` (25 failures)
   * - ``arbiter_fixed``
     - The table arbiter grants by fixed priority with the bridge last
     - ``table write over a K = 11 copy: 7 step(s) waited more than 4 pclk
       cycles`` (apb, wait states 4 or 5 over the copy), and ``table read
       took 5 wait states against 3 for a register read`` (workload)
   * - ``copy_cancel``
     - The copy of an errored occasion is never cancelled
     - ``occasion after a K = 11 occasion ended on beat 1 went to engine 1,
       not 0 (copy not cancelled)`` (errors)
   * - ``loader_merge``
     - The loader's error result is taken whenever any local result is
     - ``1 result(s) missing`` (errors). A first version of the phase, which
       did not vary the previous grant, passed with this fault.
   * - ``local_merge``
     - Every waiting local result is taken with the one granted
     - ``result(s) missing`` (errors)
   * - ``cap_torn``
     - ``CYCLE_CAP`` bits 10:6 are stored one cycle after bits 5:0
     - ``wrong result`` (capped). A first version, with one direction at
       each offset and a cap of 60, passed with this fault.
   * - ``radius_model``
     - The expected results after the ``RADIUS_INIT`` write are those before
       it
     - ``wrong result`` (special)
   * - ``cap_live``
     - The cap is compared with the live ``CYCLE_CAP``
     - ``wrong result`` and ``CYCLE_CAP write did not fall inside the
       search`` (capped)
   * - ``radius_live``
     - The radius is reloaded from ``RADIUS_INIT`` until the first leaf
     - ``wrong result`` (special)
   * - ``counter_lost``
     - An ``OCC_ACCEPTED`` event is lost while that register is addressed
     - ``OCC_ACCEPTED read 12 in cycles 56482 to 56521, events at the ports
       13 sure and 14 possible`` (apb)
   * - ``reset_overlap``
     - The core stays in reset after an overlap until the APB reset hold
       clears
     - ``first beat taken 17 cycles after both ended`` (reset_apb)
   * - ``held_search``
     - A search starts while the engine's result waits
     - ``ENGINE_STATUS 0000008e with a result held`` and ``Y left 760 cycles
       after X, 1027 without a hold`` (chain)
   * - ``load_order``
     - The engine searches slot 0 first when both slots are loaded
     - ``engine 1 sent tag 0005 (first beat in cycle 2119) after tag 000e
       (first beat in cycle 5214)`` (workload)
   * - ``reset_hold_core``
     - The core reset also sets the APB reset hold
     - ``ID read with a core reset at 26.3 ns returned 00000000 without an
       error`` (reset_core), and the same for ``RADIUS_INIT`` and at 33.7 and
       41.2 ns. An access during a core reset waits for the reset's end and
       completes without ``apb_pslverr`` (runs/r33).

4. Result on the release 1.0 RTL
================================

Every new phase passes on the RTL of release 1.0, unchanged since commit
8991f02. No rule of section 5.4 failed, so release 1.0 has no fault there
and no ECO follows. The bench, its cases and the documents change, and the
layout does not.

5. Coverage and mutants
=======================

``signoff run signoff/uci_sd.toml --only lock,design,bench,coverage,mutants``
on commit 3e6806e gave the following.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 182 s
   figures: bench_engine_interval_cycles=1042

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 bench
     - r26
   * - Lines covered
     - 98.8% (766 of 775)
     - 98.8% (771 of 780)
   * - Branches covered
     - 98.4% (308 of 313)
     - 98.7% (312 of 316)
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - RTL simulation of the twelve runs
     - 12.7 s
     - 13.6 s, 9.5 s with the wait check on a lighter machine

The figures of the release 1.0 bench are those of r25, but for its
simulation time, which was measured on the same machine as r26 before the
change. The mutant draw depends on the RTL only, so the five survivors of
r03 were drawn again and run against every new phase. All five still survive. Four
keep the reasons of r03. The settle counter's reset value of 1 passes while
``occ_tready`` is still low after reset. The slot compare of engine 1's copy
cancel is always true when an abort comes, because an abort names the
occasion being loaded, which is the one being copied. The datapath's child
tag is read only with its stage's valid bit. Bit 22 of
``ERRORED_OCCASIONS`` needs over four million errored occasions.

The fifth inverts ``!masked_found`` of the table arbiter for engine 2
only. Engine 2 then takes a turn ahead of the plain order only together with
engine 1, which needs two copies at once, and otherwise lets the bridge go
first, which costs engine 2 one cycle and is allowed. Section 5.4 bounds a
table request's wait at one cycle for each other requester, which no run
had measured, so a check of the write's wait states was added to the phase
table write over a copy. It fails on the same inversion for every requester
(``arbiter_fixed``) but not on the mutant, which survives with the reason of
r03. A second coverage and mutant run with that check gave the same figures
as above.

6. Not checked
==============

The checks have the following limits.

* Only one table word (a completion mask of K = 7) is swept, and the cycle in
  which the write lands in the copy is inferred from where the results change.
* The ``RADIUS_INIT`` sweep can tell only a leaf from no leaf, so a torn
  ``RADIUS_INIT`` at a search start would pass. Only the wrong model file was
  seen to fail there. ``CYCLE_CAP`` uses a new value whose result no other
  cap gives, and the torn write was caught.
* Writes during a search only lower the value.
* The wait check counts ``pclk`` wait states, about ten ``clk_core`` cycles
  each, so it sees a table write held for roughly 11 cycles or more. An
  arbiter that holds the bridge for 2 to 10 cycles would pass, and one
  copying engine is the only other requester exercised.
* Two copies running at once on different engines cannot be seen at the
  ports. The phases read copy activity through the assignment rule, so an
  RTL that ignored copies in the assignment would make them void.
* The counter windows allow 3 cycles on each side of the access.
  ``CAPPED_RESULTS`` sees 3 events and ``DROPPED_BEATS`` 5.
* The APB port is idle while both resets are low, so an access in progress
  during an overlap is not exercised. Nine fixed pulse pairs are run, not a
  sweep.
* The held search is run on engine 0 only, with one hold length.
* When an error result and an engine result meet, the one that waits leaves
  2 cycles late. An occasion after an errored one ends 2 cycles later than
  one after a good occasion, while the error result enters the chain
  (section 3.3 of the interface reference allows ``occ_tready`` low then).
