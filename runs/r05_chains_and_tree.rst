==============================
r05 Scan order and clock tree
==============================

1. Cause
========

After the clock tree of r04, hold repair inserted 14,015 buffers and still
left scan inputs 10 ps short. The buffers were counted by what they drive on
the database of r04.

.. list-table:: Sinks behind the hold buffers of r04 (one buffer can count twice)
   :header-rows: 1
   :widths: 50 20

   * - Sink
     - Buffers
   * - Scan input (SI) of a scan flop
     - 10,690
   * - Input of another buffer or gate
     - 2,039
   * - Data input (D) of a flop
     - 391

The chains of r02 ran south to north through vertical slices, so neighbours
in a chain sat under different clock gates. The skew between two gated
branches reaches 70 ps, and every such link needed a delay line.

2. Changes
==========

``flow/scan_stitch.tcl`` now groups the flops of each clock by clock gate
(the ungated ones by 12 um tile, since the tree clusters its leaves by
location) and orders the groups in a serpentine over 16 um strips before
cutting the list into chains of equal count. The 13,038 ``clk_core`` flops
fall into 283 groups, so a chain changes clock branch only at a group edge.

``flow/cts.tcl`` changed in four places.

* Clock gates are built as ``ICGx2`` in SLVT. The RTL's ``ICGx1`` took
  51 ps to drive the wire to its subtree on the large banks.
* Leaf clusters are limited to 16 sinks and 20 um. The clusters of 50 um
  along the SRAM pins cost 88 ps in one leaf stage.
* A repeater halves the wire from the ``clk_core`` pin buffer to the tree's
  root, and delay buffers that the tree builder placed too generously are
  removed where no register below them becomes the earliest (23 removed).
* Each SRAM's buffer is fed from the nearest tree buffer whose output
  arrives 30 to 90 ps before the SRAM's target, 80 ps ahead of the registers'
  mean, instead of one level above the nearest leaf. The SRAMs are then
  clocked 80 to 125 ps ahead of their registers, which covers their 50 ps
  input hold at every corner.

``flow/grt.tcl`` repairs hold again after global route. The earlier
objection, that repair made no progress on the SRAM inputs, no longer holds
with the SRAMs clocked ahead. A trial on the r04 database read scan-input
hold of −33 ps at global route before any repair.

3. Results
==========

Figures at the slow corner with placement parasitics, from
``scripts/check_clocks.tcl``, ``utilization.tcl`` and ``slvt_share.tcl`` on
each stage's database, and from the stage's own log.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r04
     - r05
     - Limit
   * - Hold endpoints before repair
     - 8,483
     - 1,475
     - –
   * - Hold buffers inserted
     - 14,015
     - 2,770
     - –
   * - Cells after the stage
     - 79,660
     - 68,254
     - about 50,000
   * - Setup WNS after repair
     - +0.78 ps
     - −4.62 ps
     - 0
   * - Hold WNS after repair
     - −10.15 ps
     - +9.93 ps
     - 0
   * - Insertion delay, latest register
     - 398.6 ps
     - 386.5 ps
     - 350 ps
   * - Skew over 13,038 registers
     - 70.4 ps
     - 88.5 ps
     - 80 ps
   * - North against south chain registers
     - 19.6 ps
     - 20.4 ps
     - 20 ps
   * - SRAM clock arrivals
     - 297.2 to 335.9 ps
     - 224.6 to 272.5 ps
     - –
   * - Utilization
     - 56.38%
     - 54.18%
     - 56%
   * - SLVT share
     - 2.38%
     - 3.08%
     - 25%

The scan order removed four fifths of the hold buffers, and hold now closes
at the tree. The clock targets did not close. Three attempts were made on the
insertion delay: the r04 tree (398.6 ps), the gate, cluster and trunk changes
(384.6 ps), and the removal of surplus delay buffers on top (376.0 ps, skew
78.0 ps). The chain moves below then added 10 ps to the latest register, the
APB request synchronizer's first stage, which shares its ungated branch with
the chain's ready register. The gated branches of the large banks set the
floor. Without any delay buffer the latest of them had a late arrival of
388 ps on the r04 tree.

A further attempt lifted whole late branches onto the net above their
feeding buffer. It diverged within three passes (the latest register went
from 410 to 448 ps), because each lifted branch loads a net higher up and
slows the rest of it, and was dropped.

Moving the clock pins of the ungated chain registers one buffer up brought
them level with the gated ones. Done in three passes it overshot, and the
chain spread reached 37.6 ps with skew 100.8 ps. It is now one pass, which
moved only ``chain_in_ready`` and left 20.4 ps.

4. Open
=======

Insertion delay, skew and the chain spread miss their limits by 36.5, 8.5
and 0.4 ps and stand in ``signoff/pending``. The figures above rest on
placement parasitics. The routed figures are in the record of the routing
run.
