Runs grid-cal-2 to grid-top-shift-1: the amended power grid
===========================================================

The first routed top read 2.860% of static drop on VDD and 2.822% on VSS
against its 1.3% (signoff-top-5), worst at the centre of ``u_chan3``
(2,804.8, 1,725.7 um). Its taps were on the north and south edges and its
TopMetal2 ran east to west, so every north-south ampere ran on TopMetal1,
which over the partition cluster was the partitions' own 3 um straps at a
60 um pitch, 5% of the width for each rail.

The grid was changed as the specification's section Power grid and IR drop
describes: 15 um partition straps, 30 um top straps on both top metals,
TopMetal2 bands along the north and south edges and 70 um taps. The
TopMetal1 straps are drawn at their old widths and widened after pdngen
(``flow/common/floorplan_grid_widen.tcl``), so every via stack to Metal1
keeps its cuts.

Analysis after placement
------------------------

``scripts/grid_drop.tcl`` (``make grid-drop``) runs the flow's static drop
analysis on the detail-placed database. Each level's own measured power is
spread over its cells by area, each SRAM keeps its Liberty power, and each
partition draws its own measured power. Before the tree a clock root drives
every sink, so the power that sta gives a cell at placement is no guide.

Two traps were found on the way. The flow's ``set_layer_rc``, fitted for wire
estimates, is stored in the database and gives Metal1 1.367 ohm a square
against the kit's 0.135; with it, single cells in sparse rows read up to
17 mV (the clock root mux in every placement tried), so the script now takes
every layer's resistance from the kit's technology LEF. And a grid drawn
again by hand on an old placed database (to judge ideas before a partition
existed) showed the same cells; those runs are not counted here.

The script was run once on the old routed top to see how it compares with
sign-off: it reads 3.192% on VDD and 3.151% on VSS at the same point, the
centre of ``u_chan3``, about a tenth above sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Load
     - VDD
     - VSS
     - Limit
   * - grid-cal-2
     - old top, routed (top-route-6 and eco-top-1)
     - 78.2 mW own, 75.1 mW per partition
     - 3.192%
     - 3.151%
     - 1.3%
   * - grid-chan-1
     - partition, detail placement (chan-grid-3)
     - 75.1 mW
     - 0.156%
     - 0.188%
     - 0.3%
   * - grid-top-1
     - top, detail placement (top-grid-1)
     - 78.2 mW own, 75.1 mW per partition
     - 0.799%
     - 0.834%
     - 1.3%
   * - grid-top-shift-1
     - top, detail placement (top-grid-1)
     - 13.6 mW own, 6.6 mW per partition
     - 0.216%
     - 0.138%
     - 1.3%

The worst VDD node of grid-top-1 is the clock root mux at (563.1, 1,043.7 um),
alone on a row segment; the worst VSS node is the centre of ``u_chan3``.

Floorplan check
---------------

The floorplan check's grid rules on the placed top (top-grid-1): no supply
metal wider than 30 um on either top metal, TopMetal1 over 50.3% of the die
(partitions' pins included) and TopMetal2 over 56.5%, three 70 um taps per
rail on each of the north and south edges, VDD's band outermost at the north
and VSS's at the south, TopMetal2 across straps over 29.8% (VDD) and 29.2%
(VSS) of the height, and no via stack with more cut columns than that of a
10 um strap (41,221 stacks). All 42 items passed. The partition's
(chan-grid-3) passed all 25.

Partition
---------

The partition was laid out again with its wider straps and the same outline,
pins and logic (chan-grid-3, 8 threads), repaired by its ECO stage (setup
-0.506 ns at sign-off's parasitics before the ECO) and signed off as a whole
(signoff-chan-4): SIGNOFF PASS, 32 checks, setup +0.129 ns, hold +0.032 ns,
75.19 mW, IR 0.173% (VSS) and 0.124% (VDD), and under the shift load
(signoff-chan-4-shift) 6.65 mW and 0.023% (VSS) and 0.015% (VDD).
