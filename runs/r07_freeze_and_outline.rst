=========================
r07 RTL freeze and outline
=========================

1. Freeze
=========

The RTL is frozen at commit 524bdea. Its files under rtl/ are those of commit
eec0f65, which set ``ENGINES`` to 3. The runs since then called for no RTL
change: placement met setup with 19 ps to spare (r02), the scan shift
simulation passed through all 16 chains (r03), and structure, crossings,
equivalence with the synthesized netlist and with the RTL, and simulation of
the bench on the synthesized and clock-tree netlists all passed on the
clock-tree database of r05. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

2. Outline
==========

The die is 249.696 x 156.060 um (1.600:1), long sides north and south. Its
width is set by the SRAM columns, not by the cell area (specification,
section 9), so it is the smallest outline that holds the floorplan.

Utilization, standard cells and taps plus macros over the 38,095.8 um2 core,
measured by ``scripts/utilization.tcl``, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Area (um2)
     - Utilization
     - Run
   * - Placed
     - 19,683
     - 51.7%
     - r02
   * - After the clock tree
     - 20,638
     - 54.2%
     - r05
   * - After global route and its repair
     - 20,651
     - 54.2%
     - r06
   * - Routed and filled
     - 20,651
     - 54.2%
     - r06

A core at 56% utilization would be 36,877 um2 at the global-route area, or
242.9 x 151.8 um at 1.6:1, which is 4.6 um narrower than the 247.5 um core
that the SRAM columns and the west strip need. The outline therefore stays as it is, at 54.2%, and the specification's
56% is a miss of 1.8 points listed in ``signoff/pending``. The routed and filled design
keeps 54.2% (68,369 cells, SLVT 3.07%).
