==========================
uci_sd interface reference
==========================

1. Overview
===========

``uci_sd`` takes occasions on a 256-bit AXI4-Stream input, decodes each one in
one of its search engines and sends a 64-bit result word up the result chain.
The chain passes through every copy of the macro in a column. An APB3 port on
``pclk`` gives access to the configuration registers, the counters and the
generator table. All core logic runs on ``clk_core``.

This reference describes release 1.3. The integration notes, section 14,
give how releases 1.1 and 1.2 differ from it at the ports.

2. Ports
========

Every port of the macro is listed below. Directions are seen from the macro.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 983.04 MHz
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``occ_tdata[255:0]``
     - in
     - clk_core
     - Occasion stream data
   * - ``occ_tuser[19:0]``
     - in
     - clk_core
     - Tag (bits 15:0) and K (bits 19:16), read on the first beat only
   * - ``occ_tlast``
     - in
     - clk_core
     - Last beat of an occasion
   * - ``occ_tvalid``
     - in
     - clk_core
     - Beat valid
   * - ``occ_tready``
     - out
     - clk_core
     - Beat accepted when high together with ``occ_tvalid``
   * - ``chain_in_data[63:0]``
     - in
     - clk_core
     - Result word from the copy below
   * - ``chain_in_valid``
     - in
     - clk_core
     - Result word valid; tied low on the bottom copy
   * - ``chain_in_ready``
     - out
     - clk_core
     - Driven from registers, with no path from an input
   * - ``chain_out_data[63:0]``
     - out
     - clk_core
     - Result word to the copy above, driven from a register
   * - ``chain_out_valid``
     - out
     - clk_core
     - Driven from registers, with no path from an input
   * - ``chain_out_ready``
     - in
     - clk_core
     - Taken by the copy above
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - pclk
     - Ends the access
   * - ``apb_pslverr``
     - out
     - pclk
     - Error response, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, low in operation
   * - ``scan_in[15:0]``
     - in
     - shift
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - shift
     - Scan chain outputs

Every output that is timed against ``clk_core`` or ``pclk`` comes from a
register. ``occ_tready``, ``chain_in_ready`` and ``chain_out_valid`` are
gated by the core reset synchronizer, which is a register as well
(section 7.1). The stream, chain and APB handshakes follow their protocols: a beat
or word moves in a cycle in which valid and ready are both high, and valid and
data are held until then.

3. Occasion stream
==================

3.1 Beats and rows
------------------

An occasion is 58 beats. The 32 rows of the rotated system follow each other
with no gap. Row r occupies stream bits 464r to 464r + 463, and beat b carries
stream bits 256b to 256b + 255, so the first beat holds stream bits 255 to 0.
``occ_tlast`` is high on beat 57 (the 58th beat) only.

Each 464-bit row is laid out as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Row bits
     - Field
     - Format
   * - 14j + 13 : 14j
     - entry j, j = 0 to 31
     - 14-bit two's complement
   * - 463 : 448
     - received value y
     - 16-bit two's complement

Entries below the diagonal (j < r) are expected to be zero. They are still
used in the residual, so a nonzero entry there changes the result.

``occ_tuser`` is read on the first beat of an occasion. Bits 15:0 are the tag,
which comes back in the result, and bits 19:16 are K. On other beats it is not
read.

3.2 Errors
----------

The loader checks each occasion as follows. Every errored occasion produces
exactly one error result (section 4) and increments ``ERRORED_OCCASIONS``.

* K outside 3 to 11. The occasion takes no engine slot. Its beats are accepted
  and discarded with the same framing as a good occasion.
* ``occ_tlast`` before beat 57. The occasion ends on that beat and its slot is
  released at once. The next beat is a first beat.
* ``occ_tlast`` missing on beat 57. The occasion ends on beat 57 and its slot
  is released. The following beats are discarded up to and including the next
  beat with ``occ_tlast``, and each of them increments ``DROPPED_BEATS``. The
  beat after that is a first beat.

When a released slot is reused at once, the generator table copy of the
errored occasion is cancelled first, so the new occasion always searches with
its own K.

3.3 Flow control
----------------

``occ_tready`` is low only in these cases, and rises within two ``clk_core``
cycles after the case ends.

* A first beat with a good K finds no slot that it may take (section 5.2).
* A first beat with a good K comes less than four ``clk_core`` cycles after
  the previous first beat with a good K (see below).
* An error result of the loader waits to enter the chain.
* The core reset blocks the ports, from the second ``clk_core`` edge after
  ``rst_core_n`` falls until the core logic has left reset (section 7.1).

The loader takes a first beat with a good K no earlier than the fourth
``clk_core`` cycle after the previous first beat with a good K, because the
slot flags of the engines need three cycles to show a new occasion. The
stream input holds two beats, the one that the loader is deciding on
included, so this shows at the port
only after a one-beat occasion, as one more cycle with ``occ_tready`` low.

The stream source must abandon the current occasion when ``rst_core_n`` is
asserted, and start again with a first beat once ``occ_tready`` is high after
the reset. Beats of a partial occasion sent after a core reset would be taken
as a new occasion.

4. Result word
==============

Each occasion produces exactly one 64-bit result word, except one whose beats
are discarded after a missing ``occ_tlast`` (section 3.2), which produces
none. Its fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - 63:48
     - tag
     - ``occ_tuser[15:0]`` of the occasion's first beat
   * - 47
     - no_leaf
     - 1 when error is 0 and the metric is 0xFFFFFFF, that is, the search
       found no leaf inside the radius, capped or not; 0 otherwise
   * - 46:45
     - engine
     - Index of the engine that searched the occasion, 0 for an error result
   * - 44:41
     - K
     - ``occ_tuser[19:16]`` of the first beat, as received
   * - 40
     - error
     - 1 for an error result of the loader
   * - 39
     - cap
     - 1 when the search stopped at ``CYCLE_CAP``
   * - 38:11
     - metric
     - Metric of the best leaf, or 0xFFFFFFF when no leaf survived
   * - 10:0
     - bits
     - Decoded bits, bit k fixed at search level k; bits K to 10 are 0

An error result carries metric 0xFFFFFFF, bits 0, cap 0, engine 0 and
no_leaf 0. A search that found no leaf carries bits 0, metric 0xFFFFFFF and
no_leaf 1 with error 0, so a consumer can mark the codeword as not transmitted
from bit 47 alone.
The metric cannot reach 0xFFFFFFF otherwise, because 32 rows of at most
2048 squared sum to 2^27.

5. Operation
============

5.1 Engines and slots
---------------------

The macro has three search engines (``ENGINES`` = 3). Each engine holds
two occasions, one per slot, and searches them one at a time in the order in
which they were loaded. The rows of an occasion are written into its slot as
they arrive. The engine copies the occasion's 2K generator table words into a
bank of the slot at the same time. The search starts when all rows are written,
the copy is complete and the engine is free. The search function and its cycle
count are given in the specification, section 4.

An engine frees the slot when the search ends and its result is taken into the
engine's result register. It starts a search only while that register is
empty, so a result that waits for the chain holds back the engine's next
search but not its loading. ``RADIUS_INIT`` and ``CYCLE_CAP`` are read in the
cycle before search cycle 1 and kept to the end of the search, so a write
during a search applies from the next search. The result is written in the
cycle after the last search cycle. With no other traffic on the chain, search
cycle 1 of the next search is the sixth cycle after the last search cycle of
the previous one.

A row write into an engine's other slot during a search can delay the
search by one cycle. The first 32 row writes of a search are not counted
against ``CYCLE_CAP``, and each later one counts as a search cycle
(specification, section 4.3). A well-formed occasion has 32 rows and only
one occasion loads beside a search, so only occasions that end early
(section 3.2) can bring more. A capped search then stops after fewer search
cycles and may return another leaf than the occasion alone would, but it
still leaves within the time that the cap allows.

An occasion is searched with the table words copied into its bank. A table
write after the copy has ended therefore applies only to occasions that start
later.

5.2 Slot assignment
-------------------

At the first beat of an occasion with a good K the loader chooses the engine
as follows.

1. The lowest-numbered engine with both slots free and no table copy running.
2. Otherwise, the lowest-numbered engine with one slot free and no table copy
   running.
3. Otherwise, ``occ_tready`` stays low until one of the above holds.

The occasion takes slot 0 of that engine if it is free, otherwise slot 1.

The loader takes first beats one at a time in stream order, so two occasions
never compete for a slot in the same cycle. When one slot is left, the next
occasion with a good K takes it, and the one after it waits until a search
ends or an errored occasion releases its slot. A slot that an errored
occasion releases during the search of the engine's other occasion is taken
at once, so the next occasion loads while that search runs.

5.3 Result chain
----------------

The chain stage holds up to two result words, one in its output register and
one in a skid register that takes a word while the output stalls. Results
from the copy below (passing results) and results of this copy (local
results) are merged into it.

* Passing results leave in the order in which they arrived.
* When a passing and a local result both wait, they take turns. A local
  result taken into the stage gives the next turn to the passing side, which
  keeps it while a stalled output holds the stage full. A passing turn in
  which ``chain_in_valid`` is low passes the next turn back to the local
  side.
* With no local result waiting, a passing word is taken in every cycle in
  which the output is free.
* Local results of the engines and the loader are taken round robin. The order
  of two local results that are ready in the same cycle is free.
* A word taken from ``chain_in`` on one clock edge is on ``chain_out`` from
  the next edge when the output is free, so each copy adds one register
  stage.

``chain_in_ready`` comes from registers, so ready never ripples through a
column of copies.

5.4 Concurrent requests
-----------------------

Where requests meet on one resource, the outcome is given in the following
table together with the bench run, and where it has one the phase, that makes
the requests meet (verification plan, section 3).

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Requests
     - Outcome
     - Bench run
   * - Row write and row read of one engine in one cycle
     - The write goes first and the read waits one cycle. The first 32 row
       writes of a search are not counted against ``CYCLE_CAP``, and each
       later one counts as one search cycle (specification, section 4.3).
     - ``capped_load`` (capped results are the same alone and under row
       writes, and the phases early ends in a row to caps 895 and 896) and
       ``capped`` (exact capped results)
   * - Occasions that end early and a searching engine's free slot
     - Each takes the free slot at once (section 5.2). Row writes after the
       32nd of the search shorten it (section 5.1).
     - ``capped_load`` (phases early end on beat b beside a search, early
       ends in a row, and capped search under early ends). The next
       well-formed occasion goes to the free slot, each engine with an
       occasion waiting retires one within 1,100 cycles, and P leaves within
       1,100 cycles of its last beat with the result of its reduced cap
       (verification plan, section 3.1).
   * - Two occasions loaded in one engine
     - They are searched in the order in which they were loaded (section 5.1).
     - ``workload`` loads both slots of every engine. In every run the
       results of one engine must leave in the order in which their first
       beats were taken.
   * - Occasions and the last free slot
     - The next occasion with a good K takes the slot, and the one after it
       waits (section 5.2).
     - ``workload`` (the assignment rule is replayed at every first beat) and
       ``errors`` (a released slot reused at once)
   * - A released slot and the copy of its errored occasion
     - The copy is cancelled before the slot is reused (section 3.2).
     - ``errors`` (K = 11 ended on its second beat, then at once K = 3, with
       exact results)
   * - APB table write and an engine's copy of the same word
     - The engine gets the old or the new word, and the order is free. The
       table of a K must be written while no occasion of that K is loaded. A
       write after the copy has ended applies to later occasions only
       (section 5.1).
     - ``apb`` (phase table write over a copy). A mask word of K = 7 is
       written in both directions with the first beat from 13 cycles before
       to 27 cycles after the access phase. Each result is the one with the
       old or the new word, and an occasion sent after the write uses the new
       word.
   * - Table requests of the APB bridge and the engines in one cycle
     - Round robin among the bridge and the engines, one word per cycle. A
       request waits at most one cycle for each other requester.
     - ``workload`` (table reads under load return the loaded word, with at
       most one wait state more than a register read) and ``apb`` (phase
       table write over a copy). A table write that meets a copy of 14 or
       22 words waits at most one ``pclk`` cycle more than the same write on
       an idle macro.
   * - Table copies of two engines
     - Round robin as above. Two copies do not overlap in operation, because
       a copy of at most 22 words ends within the 58 beats of its occasion,
       and the copy of an errored occasion is cancelled when it ends.
     - ``errors`` (phases copies at one engine and copies on two engines).
       After a whole K = 11 occasion, or one ended on beats 0 to 16, the next
       occasion goes to the same engine at once, which it cannot do while a
       copy runs there. A search end swept over short K = 11 occasions puts
       the next copy on another engine. All results are exact. Two copies
       running at once on different engines cannot be seen at the ports.
   * - Results of two engines in one cycle
     - Both are sent, taken round robin, and their order is free.
     - ``chain`` (two or more results wait behind a stalled output, and each
       arrives once)
   * - Error result of the loader and an engine result in one cycle
     - Both are sent, taken round robin, and their order is free.
     - ``errors`` (phase meeting results). An error result after a bad K or
       an early ``occ_tlast`` is swept from 5 cycles before to 3 cycles after
       an engine result, once after a lone error result and once after a lone
       engine result. Each result arrives once, and both orders are seen.
   * - Local and passing results waiting together
     - They take turns (section 5.3).
     - ``chain`` (no three results of one kind in a row once the stalled
       output is released), and phase turns under a slow output. 30 error
       results and 30 passing words wait while the output takes one word in
       15 cycles, and at most two local results leave between two passing
       words while a passing word waits.
   * - A result waiting for the chain and the engine's next search
     - The search waits until the result has entered the chain stage. Loading
       continues (section 5.1).
     - ``chain`` (phase held search, and ``ENGINE_STATUS`` shows the waiting
       results). While both registers of the chain stage are full, an engine
       whose result waits does not search. After the release its capped search gives the exact result and
       leaves as long after the held result as without a hold.
   * - Register write and a search starting in the same cycle
     - The search uses the old or the new value, and the order is free.
     - ``special`` and ``capped`` (phase register write over a search start).
       ``RADIUS_INIT`` and ``CYCLE_CAP`` are written in both directions with
       the last beat from 12 cycles before to 27 cycles after the access
       phase. Each result is the one with the old or the new value.
   * - Register write during a search
     - The search keeps the values that it read at its start (section 5.1).
     - ``special`` and ``capped`` (phase register write during a search).
       ``RADIUS_INIT`` and ``CYCLE_CAP`` are written inside K = 9 searches
       with values that would change their results. The results are those
       with the values at the start, and the next search uses the new value.
   * - Counter event and an APB read of that counter
     - The event is counted in that read or in the next one, and never lost
       or counted twice (section 6.2).
     - ``apb`` (phase counters under traffic). The five counters are read
       back to back under stream, error and capped traffic. Each value lies
       between the events sure before the access and those possible by its
       end, and never steps back. The last read equals the number of events.
   * - Status change and an APB read of ``ENGINE_STATUS``
     - All bits come from one ``clk_core`` cycle (section 6.2).
     - ``workload`` (no engine reads as searching with no slot busy)
   * - Two APB accesses back to back
     - They are performed in order. The second has one more wait state
       (section 6.4).
     - ``apb`` (a read right after a write returns the written value and
       waits longer)
   * - Core reset and an APB access
     - Section 7.1
     - ``reset_core`` (register and table accesses with pulses at ten
       offsets, a long reset that starts in a table write, accesses during
       the reset)
   * - Core reset and the accesses that follow it
     - Accepted once the core logic has left reset (section 7.1).
     - ``reset_core`` (an access on every port in the first cycle after the
       reset)
   * - Core reset and a row write or table copy
     - The occasion is dropped. The table is unchanged, and the content of
       the row store cannot be seen (section 7.1).
     - ``reset_core`` (a pulse while second slots are written, then exact
       results on every engine and a table word read back)
   * - Core reset and stream or chain traffic
     - Partial occasions, searches, waiting results and the chain stage's
       content are dropped. No beat or chain word is taken and no word is
       offered from the edge at which the synchronizer output becomes active
       (section 7.1).
     - ``reset_core`` (pulses in the stream and in chain traffic with
       backpressure, and no dropped result or word comes out afterwards) and
       phase ports closed in reset. A beat, a chain word and a free output
       are offered in every cycle while ``rst_core_n`` falls at four points
       of a cycle, and in pulses low at one clock edge only, which stand in
       for a first flop that resolves late. No transfer is made from the
       third edge after the fall until the logic has left reset.
   * - APB reset and an access in progress
     - Section 7.2
     - ``reset_apb`` (pulses during register and table reads and writes, an
       access that starts as the reset ends)
   * - APB reset and ``apb_pready`` of an answered access
     - The answer to a dropped access never ends the next access, which is
       performed once (section 7.2).
     - ``reset_apb_first`` (pulses of 4 and 12 ns swept in 1 ns steps over a
       register read, a register write and an unmapped read, each followed
       by a new access in the first ``pclk`` cycle after the pulse)
   * - APB reset and core traffic
     - The core logic carries on (section 7.2).
     - ``reset_apb`` (results and counters after the pulses)
   * - Core reset and APB reset together
     - Section 7.2
     - ``reset_apb`` (phase both resets). Overlapping pulses end in either
       order or together, and a first beat, a chain word and an APB access
       follow in the first cycle after both. The access is performed once
       without error, the registers hold their reset values, and the beat and
       the word are taken within 8 cycles.

6. Registers
============

6.1 Address map
---------------

The APB address space is divided as the following table shows. ``apb_paddr``
bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Content
   * - 0x000 to 0x0FF
     - Registers (section 6.2). Unused addresses read 0 and ignore writes,
       without error
   * - 0x100 to 0x3FF
     - Not mapped; the access ends with ``apb_pslverr`` and has no effect
   * - 0x400 to 0x7FF
     - Generator table, word ``apb_paddr[9:2]``
   * - 0x800 to 0xFFF
     - Not mapped; the access ends with ``apb_pslverr`` and has no effect

6.2 Register list
-----------------

The registers are listed below. Writes to read-only registers are ignored and
end without error. Counters are 32 bits wide, wrap, and return to zero on a
core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Offset
     - Name
     - Type
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x53440103
     - Identification
   * - 0x004
     - ``RADIUS_INIT``
     - RW
     - 0x0FFFFFFF
     - Bits 27:0, initial radius of each search. Bits 31:28 read 0
   * - 0x008
     - ``CYCLE_CAP``
     - RW
     - 0x00000400
     - Bits 10:0, search cycles per occasion at most. A write whose bits
       10:0 exceed 1024 stores 1024. Bits 31:11 are ignored and read 0
   * - 0x00C
     - ``ENGINE_STATUS``
     - RO
     - 0
     - For engine e (0 to 2), bit 4e slot 0 busy, bit 4e+1 slot 1 busy,
       bit 4e+2 searching, bit 4e+3 result waiting; bits 31:12 read 0
   * - 0x010
     - ``OCC_ACCEPTED``
     - RO
     - 0
     - First beats accepted, errored occasions included, counted when the
       loader takes the first beat
   * - 0x014
     - ``RESULTS_SENT``
     - RO
     - 0
     - Local results taken into the chain stage
   * - 0x018
     - ``CAPPED_RESULTS``
     - RO
     - 0
     - Local results with the cap flag taken into the chain stage
   * - 0x01C
     - ``ERRORED_OCCASIONS``
     - RO
     - 0
     - Error results of the loader, counted when the error result is formed
   * - 0x020
     - ``DROPPED_BEATS``
     - RO
     - 0
     - Beats discarded while waiting for ``occ_tlast`` (section 3.2)

A register read returns the value of one ``clk_core`` cycle during the access,
and all bits of ``ENGINE_STATUS`` come from that cycle. A counter event that
occurs during the access is counted in that read or in the next one. No event
is lost or counted twice, because each counter steps by at most one per
cycle.

6.3 Generator table
-------------------

The table holds 24 words for each K at base (K − 3) × 24, as the following
table gives. Words that no K uses read back as written.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Content
   * - base + k, k = 0 to 10
     - Generator row of search level k; bit j is rotated codeword bit j
   * - base + 11
     - Reserved
   * - base + 12 + k, k = 0 to 10
     - Completion mask of level k; bit r is set if row r completes at level k
   * - base + 23
     - Reserved

An engine reads words base to base + K − 1 and base + 12 to base + 12 + K − 1.
The table is kept through a core reset and is undefined after power-up.

6.4 APB timing
--------------

The bridge acts on the access phase (``apb_psel`` and ``apb_penable`` high)
and always inserts wait states. ``apb_pready`` is high for exactly one
``pclk`` cycle, which ends the access. A register access takes 5 to 7 ``pclk``
cycles from the setup phase to the cycle with ``apb_pready`` high, and a table
access one more ``clk_core`` cycle for each engine that is copying. An access that follows the previous one with no idle
cycle between them has one more wait state than one that follows an idle
cycle, because the handshake of the previous access must first return to idle.

7. Resets
=========

7.1 Core reset
--------------

``rst_core_n`` is synchronized into ``clk_core`` by two flops, and a third
flop gives the reset of the core logic one cycle after the synchronizer
output. All core logic is reset synchronously while that reset is active.
``rst_core_n`` must be low for at least two ``clk_core`` periods.

* ``occ_tready``, ``chain_in_ready`` and ``chain_out_valid`` are low from the
  second ``clk_core`` edge after ``rst_core_n`` falls (the third when the
  first flop resolves late) until the core logic has left reset. No port
  takes or offers a transfer at an edge at which the logic behind it is
  reset.
* Searches, partial occasions, waiting results and the chain stage's content
  are dropped. A column's ``rst_core_n`` inputs must therefore be driven
  together.
* Registers return to their reset values and counters to zero. A register
  write that completed before the reset is undone.
* The generator table and the row stores keep their contents. A table write
  that completed before the reset stays. A row write that meets the reset may
  or may not reach the row store. This cannot be seen, because every slot is
  free after the reset and an occasion writes all 32 rows of its slot before
  its search starts.
* An APB access that meets the core logic in reset ends with ``apb_pslverr``
  and has no effect. This holds for an access that is waiting for the table
  arbiter when the reset comes. A table write that the arbiter had already
  granted has taken effect and ends without error. An access that the core
  end had answered before the reset ends without error, and a register write
  that it made is undone by the reset.
* The APB side is not reset.

The first beat, chain word or APB access offered in the first cycle after the
reset ends is accepted as soon as the core logic has left reset, about four
``clk_core`` cycles later.

7.2 APB reset
-------------

``presetn`` is sampled in ``clk_core`` and held there until the ``pclk``
side has seen it, so a pulse of at least two ``clk_core`` periods resets both
ends of the bridge even when it falls between two ``pclk`` edges.

* The APB side enters reset by the fourth rising ``pclk`` edge after
  ``presetn`` falls. While it is in reset, ``apb_pready`` is low and no access
  is taken.
* An access in progress when ``presetn`` falls gets no response that the
  master may use. If the core end had already performed it, a write stays
  done. Note that ``apb_pready`` can still rise for that access until the APB
  side enters reset while the master holds ``apb_psel`` and ``apb_penable``
  high. Once the APB side has sampled either of them low during the access,
  the answer to it is dropped and ``apb_pready`` stays low.
* The core logic, its registers and counters, and the stream and chain carry
  on.
* An access whose access phase starts in the first cycle after ``presetn``
  rises is held with wait states until the APB side leaves reset, and is then
  performed once.

The two resets are independent. When they overlap, each part of the macro is
reset as its own reset gives, and an access in progress gets no response.

Both clocks must run while either reset is applied. ``pclk`` may stop
otherwise while no access is in progress.
