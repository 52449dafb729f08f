===============================
uci_sd UCI sphere decoder macro
===============================

1. Description
==============

``uci_sd`` detects an uplink control information codeword of K = 3 to 11
information bits, carried on up to four layers, by maximum-likelihood tree
search. It is a hard macro in ASAP7 that runs at 983.04 MHz, four times the
245.76 MHz sample clock, and is built to be arrayed. Six copies sit in a column
beside the PUSCH demapper, abutted north to south, and pass their results up a
shared result chain.

Upstream logic reduces each occasion to a 32 x 32 upper-triangular real system
over the 32 codeword bits, with the columns ordered so that rows complete early
in the search, and sends it with the rotated received vector. The macro finds
the information word whose codeword minimizes the Euclidean distance, using the
partial Euclidean distance recursion in real-valued form with radius-bounded
depth-first search, as in "Low-complexity Techniques of K-Best Sphere Decoding
for MIMO Systems", sections 2.2, 2.3.3 and 2.4. The K-best sorting and
clustering of its chapters 3 and 4 are not used.

The ports, registers, result word and reset behaviour are specified in the
interface reference. This document gives the function, the structure, the
clocking and the floorplan.

2. Features
===========

* Three search engines, each evaluating one row per cycle, with two occasion
  slots each. The count was chosen from the first synthesis (section 8).
* Search capped at 1,024 search cycles, so each engine retires an occasion in
  at most 1,100 cycles.
* Generator rows and completion masks for every K in a table written over APB.
* Result chain with one register stage per copy for arraying.
* Full scan on 16 chains and clock gating on register banks.

3. Arithmetic
=============

3.1 Codeword and signs
----------------------

A node of the search fixes the information bits of levels 0 to k − 1. Its
codeword c is the exclusive OR of the generator rows of the levels whose bit is
1. Levels not yet fixed contribute nothing. Codeword bit 0 maps to +1 and bit 1
to −1, so s_j = 1 − 2c_j.

3.2 Row metric
--------------

For row r with entries e_rj and received value y_r the macro computes the
following, all exactly.

#. Residual. d = y_r − Σ s_j e_rj over all 32 entries. It fits 21 bits.
#. Rounding. q = ⌊(d + 8) / 16⌋, which drops 4 LSBs with round half up, then
   saturated to the range −2048 to 2047.
#. Square. q², an unsigned 23-bit value.

A child's metric is its parent's metric plus the squares of the rows that
complete at the child's level, added with saturation at 2^28 − 1. The order
of the additions does not change the result.

3.3 Completion
--------------

Row r completes at level k when bit r of the level's completion mask is set.
All codeword bits that the row uses are then fixed. A level may complete no
row. This is common at K = 10 and 11.

4. Search
=========

4.1 Tree search
---------------

The search visits a binary tree of depth K. Level k fixes decoded bit k. The
root is at level 0 with metric 0. The radius starts at ``RADIUS_INIT``. A node
survives when its metric is below the radius.

At a node of level k the two child metrics m0 (bit 0) and m1 (bit 1) are
formed. For a level with no completing row both equal the parent's metric. One
decision then follows.

#. The first child is the one with the smaller metric, the zero child on a
   tie. Let mf be its metric and ms the other's.
#. If mf is not below the radius, the node is pruned and the search pops.
#. At the last level (k = K − 1) the first child becomes the best leaf and mf
   the new radius. This is a leaf update. The other leaf is dropped because its
   metric is not below the new radius, so on equal metrics the earlier leaf
   is kept.
#. Otherwise the search descends into the first child. The other child is
   stored in the sibling register of level k if ms is below the radius.

A pop takes the stored sibling of the deepest level, clears its register and
continues the search at that node. If no sibling is stored, the search ends.

After a leaf update every stored sibling whose metric is not below the new
radius is cleared before the next pop, in a cycle of its own.

The result is the best leaf's bits and metric. If no leaf survived it is bits 0
and metric 0xFFFFFFF.

4.2 Search cycles
-----------------

The search is counted in search cycles, numbered from 1. Their numbers follow
from the occasion alone, by these rules.

* The root is entered in search cycle 1.
* A node entered in cycle e at a level with n completing rows, n > 0, issues
  the n rows of the zero child in increasing row order and then those of the
  one child in cycles e to e + 2n − 1. It is decided in cycle e + 2n + 8.
  A row issued in cycle t reaches the decision in cycle t + 9.
* A node at a level with no completing row is decided in its entry cycle.
* A decision that descends or pops enters the next node in the next cycle.
* After a leaf update in cycle d, cycle d + 1 clears the siblings that no
  longer survive and cycle d + 2 pops. The popped node is entered in cycle
  d + 3.
* The search ends in the cycle of the pop that finds no sibling.

A node with n completing rows thus costs 2n + 9 cycles, and a level with none
costs one.

4.3 Cycle cap
-------------

A search performs at most ``CYCLE_CAP`` search cycles. If it has not ended by
the end of search cycle ``CYCLE_CAP``, it stops there and its result carries
the cap flag with the best leaf of the decisions made up to that cycle. A
search that ends in cycle ``CYCLE_CAP`` exactly is not capped. With
``CYCLE_CAP`` = 0 no decision is made and the result is capped with no leaf.

A row write into the engine's other slot takes the row store port for one
cycle. When the engine had a row ready to issue in that cycle, the issue waits
one cycle, and that cycle is not a search cycle. A row write in any other cycle
delays nothing and the cycle counts.

The engine counts the row writes that it takes from search cycle 1 to the
end of the search. The first 32 count nothing. Each later one adds one to
the count of search cycles from the next cycle on, whether or not it delayed
an issue. With X such writes taken before search cycle j, the search stops in
the first search cycle j in which j + X reaches ``CYCLE_CAP``. Its result is
that of the same search capped at j.

An occasion has 32 rows and only one occasion loads beside a search, so X
stays 0 for well-formed traffic. A capped result then does not depend on
other traffic, and the reference model predicts it exactly. Only occasions
that end early and release their slot during the search (interface
reference, sections 3.2 and 5.2) can make X greater than 0. Such an occasion
writes the rows completed before its ``occ_tlast`` beat, one row for
``occ_tlast`` on beat 2 and 30 for beat 56, each two cycles after the beat
that completes it or later while an error result waits for the chain. Which
of these writes fall inside the search depends on cycles that the ports do
not fix, such as the order of two results at the chain stage. With W rows
written into the engine between the occasion's last beat and its result, the
result is therefore that of the search capped at some j from
``CYCLE_CAP`` − (W − 32) to ``CYCLE_CAP``. The cap can be reached in a delayed issue,
and the search then ends at the next search cycle, up to two cycles later, so
it lasts at most ``CYCLE_CAP`` + 34 cycles however many such occasions meet
it.

4.4 Throughput
--------------

An engine with an occasion waiting starts it once its result has left for
the chain. With no other traffic on the chain, search cycle 1 of the next
search is the sixth cycle after the last search cycle of the previous one.
One occasion takes at most 1,024 search cycles, 32 cycles of row writes
(section 4.3) and the hand-over, 1,061 cycles in all, within the 1,100
cycles that the requirements allow. With occasions that end early beside the
search it takes at most 1,063 cycles (section 4.3). This holds for an engine
whose next occasion is loaded when its search ends and whose result enters
the chain stage at once. An occasion that ends early releases the engine's
free slot at once, so the next occasion still loads during the search. In a column, a result can wait on the chain while the copies
above send their own results (interface reference, section 5.3), and that
wait adds to the interval.

5. Structure
============

The RTL is divided into the units in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Instances
     - Function
   * - ``uci_sd``
     - 1
     - Top level, reset synchronizers, APB reset hold, scan ports
   * - ``occ_loader``
     - 1
     - Stream slave with skid buffer, beat counter, 256-to-464-bit gearbox,
       slot assignment, row writes, error results
   * - ``sd_engine``
     - ENGINES
     - Row store, two generator banks, table copier, row issue, result
       register
   * - ``sd_row_store``
     - 1 per engine
     - Two ``sram_64x256`` side by side, 64 words of 512 bits, two slots of
       32 rows
   * - ``sd_row_datapath``
     - 1 per engine
     - Sign apply, carry-save tree, residual, rounding, squaring,
       accumulation
   * - ``sd_search_ctrl``
     - 1 per engine
     - Depth-first state, sibling registers, radius, decision, cycle cap
   * - ``gen_table``
     - 1
     - ``sram_256x32`` and its round-robin arbiter
   * - ``result_chain``
     - 1
     - Merge of passing and local results, one register stage with skid
   * - ``apb_bridge``
     - 1
     - APB3 slave on ``pclk``, four-phase handshake into ``clk_core``
   * - ``sd_regs``
     - 1
     - Registers and counters on ``clk_core``
   * - wrappers
     -
     - ``sram_64x256``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``

5.1 Engine pipeline
-------------------

An engine evaluates one row per cycle in the stages below. The logic budget of
a stage is the period less 30 ps of uncertainty, 5% on-chip variation, clock to
output and setup, about 800 ps at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - I
     - Next row of the level's mask, or the loader's row write; row store
       address register
   * - A
     - Address register to the SRAM pins
   * - R
     - SRAM read, 464-bit read register at the SRAM pins
   * - T1
     - Sign apply, carry-save from 33 terms to 8
   * - T2
     - Carry-save to 2 terms
   * - T3
     - 21-bit carry-propagate add, rounding, saturation to 12 bits
   * - Q1
     - Squarer partial products and reduction
   * - Q2
     - Squarer final add
   * - C
     - 28-bit saturating accumulate into the child's metric
   * - D
     - Decision, radius compare, sibling store or pop, next node

The address register feeds the SRAM at the end of stage I, and the decision
comes 9 cycles later, within the limit of 10 cycles. The next node waits for
the decision, so the search has stalls by design.

6. Clocks and modes
===================

The macro has two clocks, which are asynchronous to each other. Their
frequencies in each mode are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 15 30

   * - Mode
     - ``clk_core``
     - ``pclk``
     - ``scan_en``
     - Use
   * - ``func``
     - 1017.25 ps
     - 10 ns
     - 0
     - Operation
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - Scan shift on 16 chains

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes, with 5%
on-chip variation on cells and wires. The SRAM models have a typical view only
and are derated by 10%.

The only crossings between the clocks are the APB bridge's four-phase
handshake, with its held address, data and response registers, and the APB
reset hold. Each is bounded by a maximum delay of one ``clk_core`` period in
the constraints.

Every clock gate is a ``clock_gate`` instance written in the RTL with its test
enable on ``scan_en``. Gates sit on register banks, never in series, and each
gate's enable is ORed with its domain's synchronized reset so that a reset
reaches every flop. SRAM clock pins are not gated. Their chip enable is. The
clock tree stage may copy a gate for a group of its registers that lies far
from the rest of the bank. The copy shares the gate's enable and test enable.

Scan chains 0 to 14 hold ``clk_core`` flops and are balanced to within one
flop. Chain 15 holds the ``pclk`` flops. No chain ends on the first stage of a
synchronizer. Within a chain the flops follow each other by clock gate, so a
chain passes from one clock branch to another only at the edge of a group.
Hold repair on the scan inputs then stays small.

Each clock tree starts at a strong buffer beside its west pin and is built
from SLVT buffers, and the clock gates are SLVT cells as well. The tree is
balanced on a placement estimate and then once more on a global route, which
sees the long clock wires that the estimate misses. Each SRAM has a
clock buffer of its own beside its clock pin, fed from the register tree so
that the SRAM is clocked about 80 ps ahead of the registers' mean arrival at
SS. The SRAM inputs need about 50 ps of hold at every corner, while their
setup has over 100 ps to spare. The limits of the tree are an insertion delay
of at most 350 ps and a skew of at most 80 ps over the registers at SS, and
the north and south chain registers within 20 ps of each other.

The tree builder balances the chain stage's output and skid banks only to the
block's skew. After routing, the repair stage therefore slows the branch of
the earliest chain registers by threshold swaps of clock cells that clock
chain registers alone, until they lie within 10 ps at SS or no swap narrows
them further. No wire changes. In release 1.4 the skid bank's clock gate
became an LVT cell this way, and the chain registers lie 9.6 ps apart at SS
in r36.

7. Port timing
==============

Port budgets count from the mean clock arrival at the registers. They are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Delay in and out
     - Reason
   * - ``occ_*``
     - 510 ps
     - The stream distributor is far from the column
   * - ``chain_*``
     - 355 ps
     - The abutted copy's register is close
   * - ``apb_*``
     - 4 ns on ``pclk``
     - APB fabric

Inputs are driven by a BUFx2 cell and outputs load 10 fF.

8. Size
=======

The first synthesis of the full RTL with four engines gave 78,016 cells, of
which 16,750 were flops (runs/r01). Allowing 5,000 to 10,000 cells for hold
buffers and the clock tree, four engines would place 83,000 to 88,000 cells
and three 66,000 to 71,000. Three engines come nearer the planned 50,000, so
``ENGINES`` is 3 with six row-store SRAMs. An engine is about 15,500 cells, of
which about 3,700 are flops: two generator banks of 704 bits, the 464-bit SRAM
write-data and read registers, and 600 bits of sibling registers.

The planned size is therefore three engines with seven SRAMs, six row-store
SRAMs and the table SRAM, against the requirements' nine. The routed block of
runs/r21 has 62,610 cells at synthesis and 67,083 placed and routed, taps,
tree and hold buffers included, which is 34% over the requirements' estimate
of about 50,000.

9. Floorplan
============

The die is 245.376 x 153.36 um (37,630 um2), a rectangle of 1.6:1 with its
long sides north and south, and a core margin of 1.08 um on every side. Its
height is a whole number of 0.54 um row pairs. The row-store SRAMs of engines
0 and 1 sit along the north edge, and those of engine 2 along the south edge
in the middle of the row, under the gap between the two north pairs. The SRAMs
of each engine face each other across the engine's channel, the west one
mirrored so that its M4 pins face east, and the read register and SRAM input
registers sit in the channel. The band between the two rows holds the search
control, the squarers and the result paths of the three engines side by side,
and the open parts of the south row take what the band leaves. The west strip
holds the loader, the APB bridge and registers, the chain stage and the table
SRAM, which sits in its south-west corner with its pins facing east.

The widths come from the routed block of the first outline (runs/r16), which
had a 40.18 um strip and 34.18 um channels. The following table gives what
that block measured in each region (scripts/floorplan_regions.tcl) and the
width taken from it.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Item
     - Measured on r16
     - Taken
   * - West edge
     - 397 pins, 118 on M4 and 279 on M6. At two M4 tracks a pin all of them
       need 38 um of the 153 um edge.
     - All on M4, in the bands of the pin table
   * - Chain pins
     - 66 pins at 0.192 um, a 12.7 um group, east of the table SRAM and its
       halos (12.36 um)
     - Strip at least 28 um
   * - West strip
     - 2,045 um2 of cells (116 um2 of them hold buffers on the ports), 35.1% of
       its open area. M3 24.0% and M4 23.2% of their tracks.
     - 36.216 um, about 42% of its open area
   * - Engine channel
     - 813 and 823 um2 of cells in the channels of engines 0 and 2, 51% of the
       channel and 58% of its rows between the halos, with 1,042 SRAM pins on
       its walls. M3 33%, M4 33%, M5 up to 36%. Hold buffers 4 to 11 um2.
     - 34.0 um, about 52% of the channel and 59% of its rows
   * - Gap and halo
     - A 2 um halo keeps cells off the SRAM edges, DRC clean
     - 4 um gap between the north pairs, 2 um east halo
   * - Band
     - The west half of the band held the logic of engines 0 and 2, 2,963 um2
       at 50.8%, with the highest wire use of the block (M4 44.8%). The south
       row beside engine 2 held 17.2%.
     - 53.52 um high, engine 2's pair moved to the middle of the south row

The shares of the strip and the band count the halos as open area. With four
SRAMs of 33.25 um, the strip, two channels, the gap and the halo fill a core
width of 243.216 um, which gives the die above. Each SRAM row is placed with
its y on the M4 pitch, rounded toward the core centre, so that the SRAM pins
lie on M4 tracks, and the band between the rows is 53.52 um high. The core is then
36,774 um2, and the 20,636 um2 of cells, taps and SRAMs of r16 take 56.1% of
it. Two outlines were taken to a global route with the same strip and channel
widths (runs/r18). With engine 2's pair in the west of the south row, the
tree reached 427 ps of insertion and 101 ps of skew on the global route. With
the pair in the middle, the figures were 366 ps and 58 ps, and the global
route needed 457 hold buffers instead of 596. A global route reads the tree
about 25 ps slower than the routed, extracted block (r16: 371.4 ps against
346.1 ps), so the middle position leaves the 350 ps limit met.

Pins are placed as the following table gives. The chain pins of the north and
south edges are at identical x offsets, so that copies abut.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Edge
     - Layer
   * - ``clk_core``, ``pclk``, resets, ``scan_*``
     - west, above the table SRAM
     - M4
   * - ``occ_*``
     - west, central band
     - M4
   * - ``apb_*``
     - west, north part
     - M4
   * - ``chain_in_*``
     - south, in the strip
     - M5
   * - ``chain_out_*``
     - north, in the strip
     - M5

The west pins use M4 alone, because the die height is a whole number of M4
pitches (3,195) but not of M6 pitches, so M6 pins of abutted copies would lie
off the chip's tracks. The east edge has no pins. Signals are routed on M2 to
M7.

The power grid has M1 and M2 rails, M8 straps that run east to west and M9
straps that run north to south. The M9 straps are 1.6 um wide at a pitch of
10.8 um per net, the first 3.0 um from the core edge, with via stacks to the
rails and to the SRAM supply pins on M4. Each stack is two cuts wide, about
0.2 um, so that it blocks few M3 to M7 tracks. The M8 straps are 0.12 um wide
at the same pitch, the first centred 0.675 um from the core edge, and each
lies midway between a VSS and a VDD rail. The rail stacks of both nets pass
beside them, since a stack that meets an M8 shape of either net is dropped.
The M8 straps join the grid where they cross an M9 strap of their net, and
they stop at the SRAM halos. The core edge lies 1.08 um from the die origin on
every copy, so the straps of abutted copies line up.

Utilization counts standard cells and taps plus macros over the core area,
measured on the routed block by scripts/utilization.tcl.

9.1 Spare cells
---------------

Spare cells let a later logic fix be made in the metal layers alone. They sit
in groups on a regular grid over every region of standard cells, so that a
fix finds its gates and a flop within about 20 um of the logic that it
changes. The groups are placed by flow/spares.tcl after global placement, and
their kinds, pitch and sites are set in flow/spare_grid.tcl.

Each group holds the cells of the following table. The kinds cover the usual
metal fixes of this block: a sticky status bit with its set, clear and read
logic, a flag from a wide compare at an engine's result, a changed reset value
or constant, a gate or buffer added on a hold or setup path, and a repeated
long wire. Every cell is LVT, the flavour of the block's logic and flops.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - Cell
     - Count in a group
     - Area each (um2)
     - Use
   * - ``INVx1``
     - 2
     - 0.044
     - Inversion, polarity of a set or enable
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 0.087
     - AND and OR terms, read-mux select
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.146
     - Set and clear of a sticky bit, two-way mux, two-input NOR or NAND
       with one side tied
   * - ``XNOR2x1``
     - 1
     - 0.175
     - Bit compare, inverter with one input tied
   * - ``BUFx2``
     - 1
     - 0.073
     - Hold delay, load split
   * - ``SDFHx1`` on ``clk_core``
     - 1
     - 0.365
     - New state, already on a scan chain
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 0.044
     - Hold the spare inputs, give both constants to a fix
   * - ``SDFHx1`` on ``pclk``
     - 1, west strip only
     - 0.365
     - New state on the APB side
   * - ``NAND4xp75``, ``NOR4xp75``
     - 2 each, band only
     - 0.204
     - Wide compare at an engine's result
   * - ``BUFx4``
     - 1, band only
     - 0.102
     - Repeater of a long wire

A group takes 1.254 um2, a group of the west strip 1.619 um2 and a group of
the band 2.172 um2.

9.1.1 Grid
~~~~~~~~~~

The regions are found from the macros as the floorplan places them: the west
strip, the band between the SRAM rows, each engine's channel, and the open
stretches of the south row on either side of engine 2's SRAMs. Each region is
cut into the fewest equal cells that are no larger than 20 um in either
direction, and a group sits at the centre of each cell. A site whose group
would enter an SRAM halo is dropped, which removes the two strip sites beside
the table SRAM. The north row has no open stretch, since its SRAMs and halos
fill it. The following table gives the grid on the floorplan of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 16 16

   * - Region
     - Size (um)
     - Grid
     - Pitch (um)
     - Groups
   * - West strip
     - 36.22 x 151.20
     - 2 x 8, 2 dropped
     - 18.1 x 18.9
     - 14
   * - Band
     - 207.00 x 53.52
     - 11 x 3
     - 18.8 x 17.8
     - 33
   * - Channels of engines 0, 1 and 2
     - 30.00 x 48.84 each
     - 2 x 3 each
     - 15.0 x 16.3
     - 18
   * - South row, west and east of engine 2
     - 51.25 x 48.84 each
     - 3 x 3 each
     - 17.1 x 16.3
     - 18

The channels are counted between the halos of their SRAMs. There are 83
groups with 1,092 cells: 926 spare gates and flops, of which 97 are flops, and
166 tie cells. That is 1.6% of the 67,083 cells of release 1.0, and 139.5 um2.

The flops and tie cells of a group are placed side by side in the row of its
site, centred on it, the common gates in the row above and the band's own
gates in the row below. They are placed on legal sites clear of the taps and
fixed there (FIRM) before the rest of the cells are legalized, so that no
later step moves them.

The distance from a cell to its nearest group was measured with
scripts/spare_reach.tcl on the routed block of r27, to which the placement
code of flow/spares.tcl had added the 83 groups of the first draft of this
plan, without the band's own gates. Half the 67,083 cells lie within 8.7 um of a group, 90% within
13.5 um and 99% within 16.7 um. The longest distance is 23.2 um, from a cell
beside the table SRAM to the strip group east of it. The delay of a spare cell
driving one ``NAND2x1`` input over such wires is given in the following table
(scripts/spare_wire.tcl, LVT at SS, an input slew of 20 ps, and the flow's
wire estimate of 0.032 kohm and 0.173 fF per um).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Driver and wire
     - Cell (ps)
     - Wire (ps)
     - Together (ps)
   * - ``INVx1``, no wire
     - 13.4
     - 0
     - 13.4
   * - ``INVx1``, 8.7 um, median distance
     - 21.6
     - 0.5
     - 22.1
   * - ``INVx1``, 16.7 um, 99% of cells
     - 28.6
     - 1.3
     - 29.9
   * - ``INVx1``, 23.2 um, longest distance
     - 34.4
     - 2.2
     - 36.6
   * - ``BUFx4``, 40 um, one repeater stage
     - 41.4
     - 5.7
     - 47.1

9.1.2 Utilization
~~~~~~~~~~~~~~~~~

The routed block of release 1.0 uses 55.90% of the 36,774 um2 core. The spare
cells add 139.5 um2, or 0.38 points, so the same layout with spares would
reach 56.28%, within the 55% to 57% band. The outline stays 245.376 x
153.36 um, and the rebuilt layout is held to the band by
scripts/utilization.tcl as before.

9.1.3 Ties and protection
~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied by a tie cell of its own group. The inputs of the
NAND2, NAND4 and AOI22 cells go to the group's tie-high and all other inputs,
including each flop's D, to its tie-low. Spare gate outputs are left open.

The gates, tie cells and the two tie nets of each group are marked dont_touch
in the database when they are made, so that repair neither resizes, buffers
nor removes them, and the scan stage's removal of unloaded tie cells and
buffers passes them by.

The flops cannot be marked as early. A dont_touch flop stops the tree builder,
and repair stops on a net with a dont_touch load, such as ``scan_en`` and the
scan ports, which the spare flops share with the block. The flops therefore
stay free until the end of the global-route stage, which is the last step that
adds buffers, and are marked there. Until then each repair stage puts a spare
flop that repair resized back to ``SDFHx1`` before the cells are legalized
(restore_spare_flops). The threshold swaps on the routed block skip every cell
marked dont_touch.

9.1.4 Clock and scan
~~~~~~~~~~~~~~~~~~~~

A spare flop takes its clock from the clock port's own net before the tree is
built, so the tree builder clusters it with the ungated registers near it and
drives it from an ungated leaf. Its SE is on ``scan_en`` and its SI and QN
join a chain when the chains are stitched, in the same serpentine order as the
other ungated flops of its tile. A spare flop used by a fix keeps its clock
pin and its place in the chain, so neither the tree nor the chain lengths
change with the fix.

The ``clk_core`` chains then hold 13,121 flops, 874 or 875 a chain, against
869 or 870 in release 1.0. Chain 15 holds the 88 ``pclk`` flops and the 14
spare ``pclk`` flops, 102 in all. Chain 15 stays shorter than the others
because no chain crosses a clock domain.

The 83 ``clk_core`` flops are 0.6% of its 13,038 registers. Each joins a leaf
cluster of at most 16 sinks within 20 um, so a leaf gains at most one clock
pin. The tree is built again with the rest of the layout. The routed block of
release 1.0 has 342.4 ps of insertion delay and 60.4 ps of skew at SS, 7.6 ps
and 19.6 ps below the limits. The spare layout is judged on its global route
against the global route of r27 (the release 1.0 flow inputs), both measured
by scripts/check_clocks.tcl with the clock wires estimated as the tree stage
does. There r27 reads 345.0 ps of insertion delay, 47.6 ps of skew and 15.7 ps
between the chain registers. A rise of the insertion delay by more than the
7.6 ps of margin stops the run before detailed routing.

9.1.5 What a metal fix can and cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The typical fixes fit into one group or two neighbouring ones, as the
following table gives.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fix
     - Spares used
     - Where
   * - Sticky status bit, set by a ``clk_core`` condition, cleared by reset,
       read through the register read mux
     - Flop, AOI22 with the tie-high for set and hold (D = not((QN and not
       set) or clear)), INV for the set, NOR2 of the inverted select and QN
       for the read, OAI22 with one side tied high as a NOR and the second
       INV to join the existing read bit
     - One strip group, within 23 um of the register file
   * - Flag from a 28-bit compare with a constant at an engine's result,
       registered
     - Seven four-input gates over the 28 bits (NAND4 on bits compared with
       1, NOR4 on bits compared with 0, either polarity being at hand since
       the result register gives QN), and three gates to join the seven
       partial results, about ten gates
     - Two neighbouring band groups, 18.8 um apart, with eight four-input
       gates, and the flop of one
   * - Changed reset value of a register
     - INV and NAND2 (or NOR2) in series on D with the synchronized reset,
       about 51 ps at SS, the slower driver ahead included
     - Nearest group
   * - Changed constant that reaches a pin as a net
     - The group's tie-high or tie-low
     - Nearest group
   * - Changed constant that synthesis folded into logic
     - One inverter (INVx1, or XNOR2 with one input tied) for each bit that
       changes, about 22 ps each
     - Nearest groups, two INV and one XNOR2 a group
   * - Hold repair
     - BUFx2 in series, about 13 ps at FF with its wire
     - Nearest group
   * - Setup repair by load split
     - BUFx2 taking the far loads of a net
     - Nearest group
   * - Signal carried over more than about 40 um
     - BUFx4 of the band groups, one every 40 um, 47 ps a stage at SS
     - Band groups along the way

Three of these fixes were made on the finished layout of release 1.1 and
routed (runs/r30): the hold buffer, the changed reset value and the result
flag. The figures of the hold buffer and the reset value in the table are
the routed ones. Each such fix routes the whole block again in detailed
routing, about an hour, and changes no layer below M1.

A spare gate added in series costs at least 22 ps at SS at the median
distance and 30 ps for 99% of cells, and the wire's detour comes on top. The
setup endpoints of the routed block of release 1.1 (r28) that have less than
that left are given in the following table (scripts/setup_margins.tcl on
sign-off's extraction at SS). Release 1.0.1 (r27) had 31 endpoints below
40 ps and 187 below 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoints in
     - < 20 ps
     - < 40 ps
     - < 60 ps
     - < 80 ps
   * - Engine 0 datapath and search control
     - 0
     - 1
     - 3
     - 55
   * - Engine 1 datapath and search control
     - 0
     - 3
     - 20
     - 73
   * - Engine 2 datapath and search control
     - 0
     - 10
     - 93
     - 368
   * - Loader (``occ_tvalid`` gating check)
     - 1
     - 1
     - 1
     - 1

A fix through spares therefore cannot add a gate to the decision loop of an
engine (stage D), whose worst path has +27.2 ps (engine 0), nor to any of the
15 endpoints with less than 40 ps, the loader's stream-valid gating path
among them. Such a fix needs a base-layer release. Near the 117 endpoints
under 60 ps a single spare gate fits only from a group within about 10 um, and a changed reset value,
which takes two gates in series, does not fit at all. The spare flops are
ungated, so a fix that needs a register with an enable builds it as a
recirculating mux (AOI22 and INV) instead of a gated bank. A fix that needs
more gates of one kind than two neighbouring groups hold, a new port or an
SRAM change is not a metal fix either. A used spare flop is clocked from an
ungated leaf while the banks near it are gated, so a path from it into a gated
bank can need a spare buffer for hold.

9.2 Metal fix of release 1.2
----------------------------

Release 1.2 adds the ``no_leaf`` flag in result bit 47 and reads ``ID`` as
0x53440101 (interface reference, sections 4 and 6). Both changes are made in
the metal layers of release 1.1 with its spare cells. Cells, places, pins,
outline and clock tree stay those of 1.1. The patch in ``eco/`` gives the same
change in the RTL, the model and the bench, and ``eco/eco1.tcl`` makes it on
the finished database of 1.1. This section describes that layout. From
release 1.3 the flag is formed by the same logic in the RTL, and the layout
is built anew.

9.2.1 Where the flag is formed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag is formed at each engine's result register, as the AND of the 28
metric bits, and replaces the engine's constant bit 47 at the input of the
chain stage. It is not formed once at the chain stage's local select, for the
following reasons.

* The chain stage's select was synthesized for any value of bit 47 from each
  source, and each engine drives its bit 47 through a buffer from a tie-low
  cell. Moving that buffer's input from the tie net to the flag sets the bit
  without a gate on the chain stage's own paths. A gate at the local select
  would sit in the stage's input path after the round-robin select, where the
  endpoints have 322 ps (``chain_out_data[47]``) and 412 ps (``skid_data[47]``)
  at SS.
* The wide gates are in the band groups, and the result registers of all three
  engines sit in the band between x = 57 and 120 um and y = 49 and 64 um. The
  west strip, where the chain stage sits, has no four-input gates, and a 29-bit
  compare there would take about 27 two-input gates.
* An engine never sends an error result, so its compare needs the metric bits
  only. The loader's error results keep bit 47 at 0 through their own tie, as
  the interface reference requires. A compare at the local select would also
  need the error bit.

The cost is three compares instead of one, 33 cells instead of about 12.

9.2.2 Cells and connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine's compare takes two band groups, called A and B, and follows the
routed trial flag of r30. Every result register drives an inverter from QN, so
both polarities of each bit are at hand. Each metric bit goes to the nearer of
the two groups, 16 bits to A and 12 to B, and within a group the lower bits go
to the NAND4 gates on the true outputs and the others to the NOR4 gates on QN.
The cells are connected as in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cell
     - Inputs
     - Output drives
   * - A and B ``nand4_8``, ``nand4_9``
     - Four true metric bits each
     - B ``nor4_11``, pins A to D
   * - A ``nor4_10``, ``nor4_11``
     - Four QN metric bits each
     - A ``nand2_2``
   * - B ``nor4_10``
     - Four QN metric bits
     - B ``nand2_2``, pin A
   * - B ``nor4_11``
     - The four NAND4 terms
     - B ``nand2_2``, pin B
   * - A and B ``nand2_2``
     - Two high terms each
     - ``nor2_3`` of the group nearer the buffer
   * - ``nor2_3`` of that group
     - The two NAND2 outputs
     - Pin A of the engine's bit-47 buffer (the flag)

The bit-47 buffer is the cell that drives the engine's ``result_data`` bit 47
net, a ``BUFx2`` whose input is on a tie-low net in release 1.1. The script
finds it as that net's driver and refuses any other kind.

``ID`` bit 0 is the OR of the read data bit 0 and the decode of word address
0. Release 1.1 reads ``reg_read_data[0]`` through an ``AND2`` of the bridge
(``u_bridge/_791_``), and the register file already forms the OR of address
bits 2 to 5 (``u_regs/_0778_``, an ``OR4``). Three cells of strip group 04
give ``new = not((t or r) and not old)``, which is ``old`` or address 0:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cell
     - Inputs
     - Output drives
   * - ``spare_04_nand2_2``
     - QN of ``core_address[0]`` and ``core_address[1]`` (t = a0 or a1)
     - ``spare_04_oai22_5`` A1
   * - ``spare_04_inv_0``
     - ``reg_read_data[0]``
     - ``spare_04_oai22_5`` B1
   * - ``spare_04_oai22_5``
     - t, ``u_regs/_0778_`` (r), the inverted read bit, B2 on the tie-low
     - ``u_bridge/_791_`` A, in place of ``reg_read_data[0]``

The groups and their use are given in the following table. The positions are
those of the NAND4 gates of each band group, and of the NAND2 of group 04.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 40

   * - Group
     - Place (um)
     - Use
     - Cells used
   * - 15
     - (63.8, 58.3)
     - Engine 0, A
     - 2 NAND4, 2 NOR4, NAND2
   * - 14
     - (45.0, 58.3)
     - Engine 0, B
     - 2 NAND4, 2 NOR4, NAND2, NOR2
   * - 16
     - (82.7, 58.3)
     - Engine 1, A
     - 2 NAND4, 2 NOR4, NAND2, NOR2
   * - 17
     - (101.5, 58.3)
     - Engine 1, B
     - 2 NAND4, 2 NOR4, NAND2
   * - 26
     - (63.8, 76.4)
     - Engine 2, A
     - 2 NAND4, 2 NOR4, NAND2, NOR2
   * - 27
     - (82.7, 76.4)
     - Engine 2, B
     - 2 NAND4, 2 NOR4, NAND2
   * - 04
     - (9.0, 67.5)
     - ``ID`` bit 0
     - INV, NAND2, OAI22

The groups were chosen for the least wire over the three engines together,
with the register places of release 1.1. The fix uses 36 spare cells and no
spare flop. A group that gave its NOR2 keeps two INV, the AOI22, OAI22,
XNOR2, BUFx2, BUFx4, its flop and both ties. A group that did not keeps the
NOR2 as well. Group 04 keeps one INV, the NOR2, AOI22, XNOR2, BUFx2, both
flops and both ties. The other 76 groups are untouched. Every used cell keeps
its place, stays dont_touch, and an input that the fix does not use (B2 of the
OAI22) stays on its tie.

No spare flop is used. The flag follows the result register, which a core
reset clears, so it reads 0 during and after a reset and nothing new has a
reset of its own. In scan shift the result registers shift with their chains,
and the flag changes with them but reaches only the chain stage's data
inputs. Chains, their order and the spare flops on them are those of 1.1.

9.2.3 Wires, timing and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The following table gives the new wires of each compare as Manhattan
distances between cell places, before routing. A branch is the wire that a
metric bit's net gains to reach its gate.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Compare
     - Branches, sum and longest (um)
     - A to B joins (um)
     - NOR2 to buffer (um)
   * - Engine 0
     - 250 and 19
     - 3 of 18.8
     - 16.7
   * - Engine 1
     - 674 and 48
     - 3 of 18.8
     - 37.8
   * - Engine 2
     - 795 and 40
     - 3 of 18.8
     - 36.2
   * - ``ID`` bit 0
     - 50 and 27 (five inputs)
     -
     - 7.6

The bit-47 buffers sit beside the chain stage's select gates, so each
bit-47 net is about 1 um long. The new paths and the margins that they are
planned to leave are given in the following table. The release 1.1 slack is
sign-off's at SS (r28). The added delay takes 152 ps for the four gates of a
compare (routed trial of r30), 13 ps for the buffer, and 1.0 ps for each um of
branch, join and flag wire, the rate of an INVx1 at SS in section 9.1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Path
     - Release 1.1
     - Added
     - Planned slack
   * - Result register to ``chain_out_data[47]`` and ``skid_data[47]``, setup
       at SS
     - +473 to +558 ps (the same registers to bits 11 to 38)
     - up to 288 ps (engine 1: 48 um branch, two 18.8 um joins, 37.8 um flag)
     - +185 ps or more
   * - The same, hold at FF
     - no path (bit 47 is tied)
     - QN, a NOR4, the NAND2, the NOR2 and the buffer, three gates more than
       the bits' own QN and inverter
     - above the hold slack of bits 11 to 38 at the same registers
   * - ``reg_read_data[0]`` to ``response_data[0]``, setup at SS
     - +389 ps
     - about 55 ps (INV, OAI22 and 15 um)
     - about +330 ps
   * - ``core_address[0]``, ``[1]`` to ``response_data[0]``, hold at FF
     - +164 ps at the endpoint
     - NAND2 and OAI22 on a short path
     - above +60 ps

The new term of ``ID`` bit 0 reaches ``response_data[0]`` only through the
answer mux's register-read product, an ``AO32`` whose other input pair holds
the decode state, a read and the register space (word address bits 9 to 6 at
0). A table read at 0x400 has word address bits 5 to 0 at 0 as well, and that
product keeps it from taking the term.

No new path comes near the 40 ps rule of section 9.1.5, and none touches the
decision loop or the 15 endpoints below 40 ps.

The fix is routed incrementally, unlike the trial of r30, which reworked the
whole block. Only the touched nets lose their wires. Each gets a guide over
the box of its pins on M2 to M4, one gcell wider on each side, and on M1 at
its pins. The detailed router then routes only the nets without wires in its
first three passes and repairs markers after them, so other wires move only
next to a marker. The masks expected to change are therefore M1 to M4 and V1
to V3. The routed fix of r31 kept 98.8% of its new wire segments on M1 to M4,
but the router's repair of the markers that it finds on reading the routed
database moved wires of other nets up to M7, so M1 to M7 and V1 to V6 changed
(runs/r31, section 4). V0, V4 to V9, M5 to M9 and every base layer
must stay equal to those of release 1.1, which scripts/gds_layers.py compares.
