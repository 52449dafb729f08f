====================
uci_sd design review
====================

1. Findings on the plan
=======================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below has a
failing case, a severity, the fix that was made to the plan or the reason for
none, and the test or run that covers it. Bench runs are those of
``tb/uci_sd_tb.sv`` (verification plan, section 3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - An idle engine behind a coarse clock gate misses the row writes of its
       first occasion and searches stale rows. At the end of a burst its
       result-valid flop cannot clear, so one tag is sent repeatedly.
     - high
     - No engine-level gate. Gates sit on register banks only and SRAM clocks
       are free.
     - Bench ``sparse``: first occasion on every engine after reset, no
       duplicate tag after the burst
   * - O2
     - At K = 11 some levels complete no row. A decision that waits for the
       level's last row never comes and the search runs into the cap.
     - medium
     - A level with no completing row is decided in its entry cycle. Both
       children carry the parent metric.
     - Bench ``k_all`` and ``capped`` at K = 10 and 11, exact; model self-test
   * - O3
     - Table waits and load stalls counted in the cap change capped results
       with traffic and stretch the interval to about 1,166 cycles.
     - medium
     - Generator words are copied into a bank per slot during loading. The cap
       counts search cycles only.
     - Bench ``capped_load`` (alone and under load identical) and
       ``workload`` (``engine_interval_cycles`` at most 1,100)
   * - O4
     - Sparse occasions all go to engine 0 while the others idle, and latency
       nearly doubles.
     - medium
     - The loader takes the lowest-numbered idle engine first, then the
       lowest with one free slot.
     - Bench ``sparse``: engine index spread
   * - L1
     - A short core reset during an APB write makes the core end take the
       request again, or return 0 for a read without error.
     - high
     - The core end of the bridge is reset from the APB reset only, answers
       each request once, and returns an error while the core is in reset.
     - Bench ``reset_core``
   * - L2
     - Clock gates inserted by synthesis tie their test enable low, so the
       sibling registers corrupt the chains in shift mode.
     - high
     - Every gate is a ``clock_gate`` instance with its test enable on
       ``scan_en``. Synthesis inserts none.
     - Test-enable check of ``flow/check_floorplan.tcl`` on the placed
       design (in CI); scan shift simulation through all 16 chains of the
       placed netlist (``tests/scan/run.sh``, runs/r03)
   * - L3
     - Occasions with a bad K or an early ``occ_tlast`` hold slots forever, and
       a missing ``occ_tlast`` silently drops the next occasion.
     - high
     - An errored occasion takes no slot or releases it at once. The loader
       posts its error result and counts dropped beats.
     - Bench ``errors`` with counters read over APB
   * - L4
     - The ready and valid outputs keep old values for up to 3 cycles after a
       core reset, and a bridge that starts on the setup phase can miss the
       first access after the APB reset.
     - medium
     - The 3-cycle window is specified, the chain stage is dropped, a column's
       core resets are driven together, and the bridge acts on the access
       phase.
     - Bench ``reset_core`` and ``reset_apb``
   * - L5
     - A register bank behind a closed gate keeps its power-up value through a
       synchronous reset, so control outputs stay unknown.
     - medium
     - Every gate enable is ORed with the domain's synchronized reset.
     - Four-state Icarus run after reset (``tests/fourstate/run.sh``)
   * - B1
     - The unit estimates add up to 39,600 cells and leave out hold buffers on
       about 1,960 live SRAM inputs.
     - medium
     - Estimate corrected to about 42,400 cells at synthesis plus 5,000 to
       10,000 for hold buffers and the clock tree. ``ENGINES`` is chosen from
       the synthesis count.
     - Run records of the first synthesis, the placement and the clock tree
       (runs/r01, r02, r05: 62,609 cells synthesized, 68,254 after the tree
       with 2,770 hold buffers)
   * - B2
     - A 60 um west strip leaves engine channels of 24 um at up to 60% local
       density, with 1,042 SRAM pins on their walls.
     - medium
     - West strip about 40 um, channels about 34 um.
     - Global-route overflow of the floorplan: 0 on the four-engine trial
       and 0 on three engines (runs/r06)
   * - B3
     - Nested gates reach about 394 ps of insertion delay at the far engine.
     - medium
     - No flop behind two gates. Bank enables include the idle condition.
     - ``scripts/check_clocks.tcl`` after the clock tree: 398.6 ps in
       runs/r04 and 386.5 ps in runs/r05, 387.2 ps on the routed,
       extracted design in runs/r08 and 379.3 ps in runs/r11, and 346.1 ps
       in runs/r16, within the 350 ps limit

2. Findings from the second review
==================================

A second reading of the plan found the cases below. Each held for the plan and
was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cap skipped every cycle with a row write, also those in which the
       engine only waited for the decision. A hard K = 11 search then had more
       useful cycles under load than alone, and capped results changed with
       traffic.
     - high
     - A cycle is left out of the count only when a row write blocks a read
       that was ready to issue (specification, section 4.3).
     - Bench ``capped_load``
   * - R2
     - A slot released by an early ``occ_tlast`` could be given to the next
       occasion while the table copy of the errored occasion was still
       running, so the new occasion searched with the old K.
     - high
     - A slot is assigned only on an engine whose copier is idle, and a
       release cancels the copy and discards reads in flight.
     - Bench ``errors``: K = 11 with ``occ_tlast`` on its second beat, then
       a K = 3 occasion at once
   * - R3
     - A core reset that arrives after the bridge has passed a table read to
       the arbiter clears the pending response, and ``apb_pready`` never rises.
     - high
     - The bridge's core end watches the core reset until the access is
       answered and ends any unanswered access with ``apb_pslverr``. A table
       write granted before the reset stays.
     - Bench ``reset_core``
   * - R4
     - A ``presetn`` pulse between two ``pclk`` edges reset only the core end
       of the bridge, which then answered an old request during a new write.
     - high
     - ``presetn`` is captured in ``clk_core`` and held until the ``pclk``
       side has seen it. Both ends are reset from the held signal.
     - Bench ``reset_apb``
   * - R5
     - Stored siblings were popped without a new compare after the radius
       shrank, which wasted a whole node each and left the cycle count open
       to reading.
     - medium
     - After a leaf update one cycle clears every sibling not below the new
       radius before the next pop. Its cost is part of the cycle rules.
     - Bench ``capped`` and ``workload``, exact against the model
   * - R6
     - After a core reset in mid-occasion the stream source sent the rest of
       the occasion, which the loader took as a new one with an arbitrary
       tag, and an error result named a live occasion.
     - medium
     - The stream source must abandon the occasion on a core reset and start
       again with a first beat (interface reference, section 3.3).
     - Bench ``reset_core``

3. Findings on the floorplan of the 56% outline
===============================================

The floorplan of specification section 9 changed the outline, so it was read
again before detailed routing by a reader who had only the requirements and
that section, with the kit's own files for layer and SRAM data. The reader
worked pins, channel tracks, clock insertion, the grid and abutment through
the section and reported the five cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The section's global-route insertion delay of the kept outline,
       366 ps, is over the 350 ps limit, and routing was expected to add to
       it.
     - high
     - None to the tree. The section now states that a global route reads
       the tree about 25 ps slower than the routed, extracted block
       (r16: 371.4 against 346.1 ps).
     - ``scripts/check_clocks.tcl`` on the routed block of runs/r21
   * - F2
     - With the height stack of the section, the SRAM origins fall half an M4
       pitch off the tracks, so every SRAM pin lies between two tracks.
     - high
     - None to the flow. The floorplan script already rounds each SRAM row
       onto the M4 pitch (north row at y = 103.44 um, south row at 3.12 um).
       The section now states it and the band height of 53.52 um.
     - Floorplan log and routed DRC of runs/r21
   * - F3
     - Rail stacks as wide as the 1.6 um M9 straps would block 30% of the
       vertical tracks, leave the channels 67% loaded, and meet about 20 of
       the chain pins.
     - high
     - None to the grid. The stacks are two cuts wide (about 0.2 um), which
       the section now states.
     - Global-route use and routed DRC of runs/r21, chain pins routed
   * - F4
     - The channel row counted 1,550 SRAM pins, while the abstract has 521
       signal pins a macro (1,042 a channel), and its densities counted the
       halos as open.
     - medium
     - The section's table corrected to 1,042 pins and to the share of the
       rows between the halos (58% measured, 59% taken).
     - Region figures of runs/r16 (runs/r18, section 2)
   * - F5
     - The die height is 2,396.25 M6 pitches, so the M6 west pins of three
       copies in four lie off the chip's M6 tracks.
     - medium
     - West pins on M4 alone (3,195 M4 pitches in the height), commit
       ff203f6.
     - Floorplan check in CI (pin sides and layers) and runs/r21

4. Findings on the spare-cell plan
==================================

The spare-cell plan of specification section 9.1 was read before the flow was
changed by a reader who had only the requirements and the floorplan section
with the plan. The reader worked a sticky status bit in the strip, a 28-bit
compare flag at each engine's result, a changed reset value or constant, and
a gate on a hold or setup path through the plan, and reported the five cases
below. The plan was fixed for S1 to S4 before the layout was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A flag for a 28-bit metric equal to a constant needs 27 two-input
       gates in five levels. A group had four cells that serve as a two-input
       NAND or NOR, so one engine's flag took seven groups, not two.
     - high
     - Each band group also holds two NAND4xp75, two NOR4xp75 and a BUFx4.
       Two neighbouring band groups then hold eight four-input gates, which
       build the compare in about ten gates.
     - Floorplan check (kinds of every band group) on the placed and routed
       block of runs/r28
   * - S2
     - A condition from engine 1, about 150 um from the strip, loads an x1
       spare with 26 fF of wire. The net slows by about 140 ps and its slew
       passes the Liberty tables, and the plan gave no repeater.
     - medium
     - The band's BUFx4 repeats such a wire every 40 um (47 ps a stage at
       SS), and the fix table lists it.
     - scripts/spare_wire.tcl, figures in section 9.1.1
   * - S3
     - Rebuilt trees read 342 to 346 ps against the 350 ps limit, and a
       global route reads about 25 ps slower, so the plan had no global-route
       figure that passes or stops a run.
     - medium
     - The spare layout is judged on its global route against r27's global
       route, both by scripts/check_clocks.tcl (345.0 ps), and a rise of more
       than the 7.6 ps margin stops the run. The routed block is judged by
       the same script.
     - scripts/check_clocks.tcl on the global route and on the routed block
       of runs/r28
   * - S4
     - Synthesis folds most constants into logic, so a tie cell cannot change
       them. A reset value of 1 needs an INV and a NAND2 in series on D, about
       44 ps at SS, which the plan still allowed at the endpoints under 60 ps.
     - medium
     - The fix table gives one inverter for each changed bit of a folded
       constant and the two gates of a reset change, and the list of what
       cannot be done excludes reset changes at those endpoints.
     - Section 9.1.5 against the endpoint table of scripts/setup_margins.tcl,
       and the reset change routed in runs/r30 (50.8 ps at SS)
   * - S5
     - Chain 15 holds 102 flops and the others 874 or 875, so each pattern
       shifts 48 cycles more than 16 equal chains would.
     - low
     - None. Chain 15 holds the ``pclk`` flops so that no chain crosses a
       clock domain, as in release 1.0 (88 against 870).
     - Floorplan check (chain balance of chains 0 to 14) and the scan shift
       simulation of runs/r28

5. Findings on the metal fix of release 1.2
===========================================

The plan of the metal fix (specification, section 9.2) was reviewed before
the fix script was written, by reading it with the requirements, the
floorplan and spare sections of the specification and interface sections 4
and 6, and working the change through cases: searches with no leaf, capped and
not, an error result, passing words with bit 47 set and clear, a passing and
a local result in one cycle, a core reset before a chain transfer, ``ID``
reads at and after each reset, scan shift, and the slowest and fastest new
paths. The gate logic, the spare counts and every case but the timing gave no
fault. Two findings were made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The routed trial of r30 reworked the whole block in detailed routing,
       yet the plan expected every other net to keep its wires and the masks
       above M4 to stay equal. A whole-block route keeps neither the upper
       masks nor the timing of the endpoints under 40 ps.
     - medium
     - The fix is routed incrementally: only the touched nets lose their wires,
       each gets a guide on M1 to M4, and the router's first passes route only
       nets without wires. The masks are judged by scripts/gds_layers.py
       against release 1.1, and the whole block is timed again by sign-off.
     - The routing and mask sections of the run record of release 1.2, and
       sign-off of signoff/uci_sd_eco1.toml at SS and FF
   * - E2
     - The planned setup slack used 0.5 ps per um of wire, where the spare
       table of section 9.1.1 gives about 1.0 ps per um for an INVx1 at SS, and
       weaker gates drive the joins. Engine 1's worst path then adds about
       288 ps, not 230 ps, for +185 ps. The shortest new hold path has three
       gates and the buffer, not four, and the bit-47 nets had no timing in
       release 1.1.
     - low
     - The budget uses 1.0 ps per um and gives +185 ps for the worst path, the
       hold row counts three gates, and the bit-47 nets are given with their
       lengths. The ``ID`` row names the register-space term of the answer mux
       that keeps a table read at 0x400 from taking the new term.
     - The new-path table of the run record of release 1.2, at SS and FF from
       sign-off's extraction

6. Findings on the mends of release 1.3
=======================================

Release 1.3 mends three rules at the ports: turns between passing and local
results at the chain stage, the ready outputs during a core reset, and the
engine interval when occasions end early (interface reference, sections 5.1
to 5.3 and 7.1). The plan of the mends was reviewed after a first version
of the RTL, by reading the requirements with sections 4 and 5 of the
specification and sections 3, 5 and 7 of the interface reference, and
working through cases: six copies in a column with a stalled top, reset
pulses of one to three cycles and one whose first flop resolves late, reset
release with traffic on every port, the row limit with a waiting result,
two engines at the limit, one-beat occasions and small caps. The review
used a small cycle model of the chain rules. Four findings were made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ports were gated by the synchronizer output, which lifts one
       cycle before the third flop releases the logic. A two-cycle pulse
       whose first flop resolves late resets the loader at one edge only,
       and ``occ_tready`` showed the loader's register in the cycle before
       it, so a first beat taken there was lost.
     - high
     - The ports are gated by the reset of the second or the third flop, so
       they stay low until the logic has left reset.
     - Bench ``reset_core``, phase ports closed in reset, with pulses low at
       one clock edge only, which stand in for a first flop that resolves
       late (fault ``reset_ports_early``)
   * - R2
     - The first version held the rows of an engine that had taken 32 writes
       in its search. After an occasion ended early on beat 57 in the free
       slot of engine 0, the next, well-formed occasion went to engine 0 by
       rule 2 and stopped after its first row, and the stream with it, for
       most of a search while the other engines idled.
     - high
     - The limit is made at assignment. An engine that has taken a row write
       during its current search is not open under rule 2 until that search
       ends, so the loader never stops inside an occasion.
     - Bench ``capped_load``, phase capped search under early ends
   * - R3
     - Six copies whose streams carry back-to-back error occasions keep
       every stage's local and passing sides waiting. Each stage gives its
       passing side every other turn, so the lowest copy's local side gets
       about one output cycle in 32, and a capped result there can wait
       about 72 cycles, more than the 39 cycles left below 1,100.
     - medium
     - None. The chain's bandwidth is shared by the column, and limiting the
       rate of error results would be a new feature. The specification,
       section 4.4, states that a wait on the chain adds to the interval.
     - None
   * - R4
     - ``occ_tready`` rising "within two cycles after the case ends" was wrong
       for the core reset, whose case was stated as the reset being active.
     - low
     - The case is stated as the ports being blocked, which ends when the
       logic has left reset.
     - Interface reference, section 3.3

7. Findings on the row-write count of release 1.4
=================================================

Release 1.4 counts the row writes after the 32nd of a search against
``CYCLE_CAP`` and opens an engine's free slot again during its search
(specification, section 4.3, and interface reference, section 5.2). The
change was reviewed on its RTL by reading the requirements with sections 4
and 5 of the specification and sections 3 and 5 of the interface reference,
and by running cases through the RTL with a directed testbench of the ports:
the stream of the reported case, runs of occasions that end early on beats
2 to 57, idle gaps swept by one cycle, caps from 0 to 1024, two local results
ready in one cycle, and random well-formed and mixed streams. Four findings
were made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The capped result of a search that meets more than 32 row writes
       depends on the cycle of each write against the search. With
       ``CYCLE_CAP`` 900, one more idle cycle before a one-row occasion
       that ends early moves its write by one cycle and changes P's result.
       With ``CYCLE_CAP`` 995, the two orders that the chain stage may give
       an error result and an engine result ready in one cycle give the
       next search 524 or 529 search cycles.
     - medium
     - The specification states the result as that of the search capped at
       some j within a range given by the rows written beside it, together
       with the rows that an early-ended occasion writes and when.
     - Bench ``capped_load``, phases early end on beat b beside a search,
       early ends in a row to caps 895 and 896 (exact), and capped search
       under early ends (range)
   * - C2
     - Occasions that end early cut a capped search short. With 24 occasions
       ended on beat 56 beside it, P makes 593 search cycles instead of
       1,024 and returns another leaf. At ``CYCLE_CAP`` 896, one occasion
       ended on beat 2 changes P's result. The ports do not show that a
       result was shortened.
     - medium
     - None in the RTL. The rows of an occasion that ends early take the row
       store port from the search, and either the search loses those cycles
       or it runs past its budget, or the engine waits idle, as in release
       1.3. Losing search cycles keeps the 1,100-cycle interval. A counter
       of shortened searches would be a new register. Counting only the
       writes that delay an issue, or allowing 48 writes before counting,
       would lose fewer cycles and were not taken for this release. The
       README lists the loss.
     - Bench ``capped_load``, phases early ends in a row to caps 895 and
       896 and capped search under early ends
   * - C3
     - The cap can be reached in a delayed issue that is followed by another,
       and the search ends at the next search cycle, so a search lasts up to
       ``CYCLE_CAP`` + 34 cycles, not + 32. With 1,024 that is 1,058 cycles,
       and the result leaves 1,066 cycles after the last beat.
     - low
     - The specification gives ``CYCLE_CAP`` + 34 and 1,063 cycles for the
       interval, within 1,100. Ending the search in a delayed issue that
       counts would keep + 32, but needs another layout run, and was not
       taken for this release.
     - Bench ``capped_load``, span of P from its last beat in every phase
       of verification plan, section 3.1
   * - C4
     - Three bench faults of the sign-off configuration no longer apply to
       the RTL, and the bench expected the old ``ID``.
     - low
     - The faults are written again for the new lines, the fault of release
       1.3's rule is replaced by faults of the count, and the bench expects
       0x53440103.
     - Release run, which plants every bench fault

8. Rejected finding
===================

Binding utilization and skew to the sign-off tool's own figures was considered
and not taken. The tool's utilization counts the bounding box and its skew
counts one level's registers, so the project measures both with its own
definitions.
