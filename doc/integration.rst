=================
Integration Notes
=================

Jacksmelt-CHN is delivered as one routed block, the top level ``jacksmelt``, which holds four
placed copies of the hardened partition ``channelizer``. You place it inside the chip's pad ring
with the sample-clock PLL in its south-west keep-out, the four ADC converters against its south
edge and the link serializer beyond its north edge. The register ring enters and leaves on the
west edge, and the tester reaches the scan ports on the east edge. What the ports and registers
do is given in the interface document (Jacksmelt-CHN interface), and the design itself in the
specification (Jacksmelt-CHN Specification).

The block is signed off in release 1.1 (section Sign-off below), and every figure in these notes
names the run that produced it.

Outline and keep-out
====================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 3,520.32 um by 2,642.22 um (ratio 1.332)
   * - Core margins
     - 20.16 um east and west, 18.90 um north and south
   * - Keep-out
     - 400 um square at the south-west corner
   * - Signal layers
     - Metal1 to Metal5
   * - Grid layers
     - TopMetal1 and TopMetal2 at the top, Metal5 and TopMetal1 inside the partitions

The keep-out holds no cell, macro, pin, wire or grid shape of the block. You may place the PLL
there and route its signals and supplies through it. Everywhere else the block uses every layer
up to TopMetal2, so the chip must route nothing over it. The top's abstract obstructs all of
these layers over the outline and leaves the keep-out open.

Pins
====

Every signal pin lies on its planned edge. The positions below are those of the layout of record
(run rel6-eco-top; its signal pins are those of release 1.0, eco-top-5, rel2 and rel3) and are
measured from the block's south-west corner.
The exact shapes are in the top's LEF view.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Layer
     - Position (um)
     - Beyond the edge
   * - South
     - ``clk``
     - Metal4
     - x = 440.16, just east of the keep-out
     - the PLL
   * - South
     - ADC lanes
     - Metal4
     - x = 2,122.56 to 2,152.32, at the foot of the centre channel
     - the four converters, abutting
   * - North
     - Stream
     - Metal4
     - x = 1,729.44 to 1,791.84, at the die centre
     - the serializer, across the die
   * - West
     - Ring, PPS and resets
     - Metal3
     - y = 499.80 to 517.44, above the keep-out
     - the board ring and the PPS input
   * - East
     - Test
     - Metal3
     - y = 1,134.00 to 1,169.28, between the partition rows
     - the tester

Sample interface (south)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position x (um)
   * - ``clk``
     - in
     - 1
     - 440.16
   * - ``adc_lane3``
     - in
     - 8
     - 2,122.56 to 2,129.28
   * - ``adc_lane2``
     - in
     - 8
     - 2,130.24 to 2,136.96
   * - ``adc_lane1``
     - in
     - 8
     - 2,137.92 to 2,144.64
   * - ``adc_lane0``
     - in
     - 8
     - 2,145.60 to 2,152.32

Stream interface (north)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position x (um)
   * - ``stream_valid``
     - out
     - 1
     - 1,729.44
   * - ``stream_first``
     - out
     - 1
     - 1,730.40
   * - ``stream_data``
     - out
     - 64
     - 1,731.36 to 1,791.84

Ring, PPS and reset interface (west)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position y (um)
   * - ``pps``
     - in
     - 1
     - 499.80
   * - ``ring_clk``
     - in
     - 1
     - 500.64
   * - ``ring_in_data``
     - in
     - 8
     - 501.48 to 507.36
   * - ``ring_in_frame``
     - in
     - 1
     - 508.20
   * - ``ring_out_data``
     - out
     - 8
     - 509.04 to 514.92
   * - ``ring_out_frame``
     - out
     - 1
     - 515.76
   * - ``ring_rst_n``
     - in
     - 1
     - 516.60
   * - ``rst_n``
     - in
     - 1
     - 517.44

Test interface (east)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Position y (um)
   * - ``test_mode``
     - in
     - 1
     - 1,134.00
   * - ``tck``
     - in
     - 1
     - 1,134.84
   * - ``scan_out``
     - out
     - 20
     - 1,135.68 to 1,151.64
   * - ``scan_in``
     - in
     - 20
     - 1,152.48 to 1,168.44
   * - ``scan_en``
     - in
     - 1
     - 1,169.28

Power
=====

Each rail (VDD and VSS) enters the block at six taps on TopMetal2, three on the north edge and
three on the south edge, all clear of the keep-out. Every tap is 70 um wide, the width of a supply
pad's connection, and is drawn as three fingers 20 um wide and 5 um apart, each a pin of its own.
Every finger runs to the die edge, and no shape of the other rail lies between a tap and the edge,
so that you can reach each tap from the pad ring on TopMetal2 alone. You must connect every tap to
the pad ring. The static drop is analysed with every tap held at the supply voltage.

.. list-table:: Supply taps (run rel5-eco-top)
   :header-rows: 1

   * - Rail
     - Edge
     - Fingers from y (um) to the die edge, landing on
     - Taps from x to x (um)
   * - VDD
     - North
     - 2,587.82 to 2,642.22, the outer strap of its band
     - 583.84 to 653.84, 2,083.84 to 2,153.84 and 3,429.16 to 3,499.16
   * - VDD
     - South
     - 0 to 29.40, its edge strap
     - 683.84 to 753.84, 1,983.84 to 2,053.84 and 3,283.84 to 3,353.84
   * - VSS
     - North
     - 2,612.82 to 2,642.22, its edge strap
     - 433.84 to 503.84, 2,233.84 to 2,303.84 and 3,333.84 to 3,403.84
   * - VSS
     - South
     - 0 to 54.40, the outer strap of its band
     - 533.84 to 603.84, 2,128.84 to 2,198.84 and 3,403.84 to 3,473.84

On each edge one tap of each rail lies in the west column, one near the centre channel and one in
the east margin, each over one of its rail's TopMetal1 straps. The outer rail's taps (VDD's on the
north edge, VSS's on the south edge) pass through gaps in the other rail's 8 um edge strap, which
leave 5 um of TopMetal2 spacing on either side. Each inner rail's tap therefore sits over the
nearest of its rail's straps that clears those gaps, 95 to 150 um from the outer rail's tap. Each segment of a broken
edge strap keeps its vias down to its rail's TopMetal1 straps.

The top carries its grid on TopMetal1 and TopMetal2, and each partition carries its own on Metal5
and TopMetal1. TopMetal2 runs east to west in 30 um straps at a 100 um pitch for each rail. Along
the north and south edges each rail has a band of two 20 um straps, VDD's outside VSS's at the
north edge and VSS's outside VDD's at the south edge. Outside the two bands, at the core edge,
runs an 8 um strap of the rail whose band is inner. TopMetal1 runs north to south in 30 um
straps at a 100 um pitch for each rail outside the partitions, with extra VDD straps at the west
edge, beside the partitions' west edge and in the east margin. Over the partitions it is their
own 15 um straps at a 60 um pitch for each rail, which the top feeds from its TopMetal2 straps.

The requirement allows a static drop of 2% per rail at 1.25 times the heavier of the functional
and shift loads. The two levels of the block share all of it, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x load
     - Limit at the simulated load
   * - Top, taps to partition supply pins
     - 1.625%
     - 1.3%
   * - Partition, supply pins to cells
     - 0.375%
     - 0.3%
   * - Pad ring, package and board
     - none
     - none

No share is left for the pad ring. The drop between the chip's supply and each tap must therefore
be budgeted by the chip on top of the block's 2%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Functional load
     - 398.8 mW at the typical corner, 332.3 mA per rail at 1.2 V, each partition counted at
       its own 75.19 mW (rel6-signoff-chan)
     - rel6-signoff-top
   * - Shift load
     - 43.75 mW at the typical corner, 36.5 mA per rail, each partition counted at its own
       6.65 mW (rel6-signoff-chan-shift)
     - rel6-signoff-top-shift
   * - Static drop, top, functional load
     - 1.011% on VDD, 0.930% on VSS (limit 1.3%), over each rail's 18 tap fingers
     - rel6-signoff-top
   * - Static drop, top, shift load
     - 0.13% on VDD, 0.183% on VSS (limit 1.3%)
     - rel6-signoff-top-shift
   * - Static drop, partition, functional load
     - 0.173% on VSS, 0.124% on VDD (limit 0.3%), at 75.19 mW
     - rel6-signoff-chan
   * - Static drop, partition, shift load
     - 0.023% on VSS, 0.015% on VDD (limit 0.3%), at 6.65 mW
     - rel6-signoff-chan-shift
   * - Both levels together
     - 0.173% + 1.011% = 1.183% at the simulated loads, 1.479% at 1.25 times them (limit 2%)
     - IR sum script, on rel6-signoff-top and rel6-signoff-chan with their shift-load runs

The split of the current between the six taps of a rail was not measured.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Used in
   * - Sample clock
     - ``clk``
     - 7.518 ns (133 MHz), 50% duty
     - functional mode
   * - Ring clock
     - ``ring_clk``
     - 50 ns (20 MHz), 50% duty
     - functional mode
   * - Test clock
     - ``tck``
     - 10 ns (100 MHz), high for the first 5 ns
     - shift and capture

The three clocks are asynchronous to each other. The only paths between ``clk`` and ``ring_clk``
inside the block are the ring interface's request and acknowledge handshake and the
synchronizer that carries the ``clk`` domain's reset state into the ring domain. The request
and the acknowledge each pass a two-stage synchronizer. The reset state passes a two-stage
synchronizer on ``ring_clk`` whose first stage is cleared asynchronously by the ``clk`` domain's
reset and whose second stage, reset by the ring domain's reset, alone feeds the ring side. The
access data have no reset and are held by their own side until the other side has taken them.
The PLL must deliver ``clk`` with a period of at least 7.518 ns. In both test modes ``clk`` and
``ring_clk`` must be stopped, and the top's registers run on group 0's test clock instead.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released inside the block on two
edges of their own clock. In functional mode the path from each reset port to its synchronizer is
bounded to 7.5 ns instead of timed to a clock.

The port budgets count from the mean arrival of the clock at the port registers, not from the
clock pin. To time the converters, the serializer and the ring against the chip's clock pins,
you add the block's insertion delay from each clock port to those registers, which the top's
Liberty views give for each corner.

Port budgets
============

Each figure is the part of the period that the logic outside the block may use, before an input
reaches the block or after an output leaves it. Minimum delays are 0 ns throughout.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``adc_lane0`` to ``adc_lane3``
     - ``clk``
     - 3.0 ns of 7.518 ns
   * - ``pps``
     - ``clk``
     - 3.4 ns of 7.518 ns
   * - ``stream_data``, ``stream_valid``, ``stream_first``
     - ``clk``
     - 3.75 ns of 7.518 ns
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - 22 ns of 50 ns
   * - ``scan_in``, ``scan_out`` (idle)
     - ``clk``
     - 3.0 ns of 7.518 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, at most 7.5 ns to the synchronizer

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``scan_in[4g+3:4g]``, ``scan_out[4g+3:4g]``
     - ``shift_clk<g>``, own group's phase
     - 20 ns of 50 ns
   * - ADC lanes, ``pps``, ring data and frame, stream
     - ``shift_clk0``
     - 20 ns of 50 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - held high

.. list-table:: Capture mode
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - every data port, ``scan_in``, ``scan_out``, ``rst_n`` and ``ring_rst_n``
     - ``tck``
     - 4.0 ns of 10 ns

In capture both reset synchronizers are bypassed, so the resets are timed like data. The timing
of the test ports, the shift phases and the sequence for the test floor are given in the scan
test document (Jacksmelt-CHN Scan Test).

Partition abstract
==================

The partition abstract is what the top is placed, routed and timed against. It is needed only
if you time or check the top with its partitions as black boxes.

The LEF view gives the outline (1,283.04 um by 1,069.74 um), 134 signal pins on Metal4 (8 on the
south edge and 126 on the north edge, all between x = 1,121.66 and 1,253.18 um), obstructions
over Metal1 to TopMetal1, and the supply pins, which are the partition's 15 um TopMetal1 straps,
21 for each rail. The top feeds those straps from its TopMetal2 straps and routes no signal over
an instance.
``u_chan0`` and ``u_chan2`` are placed in R0 and ``u_chan1`` and ``u_chan3`` in MY, so every
instance's pins face the centre channel.

The Liberty views give each pin's setup and hold, each output's delay from ``clk`` and from
``test_clk``, and the insertion delay from those two pins to the partition's registers. Every
partition port is registered at its boundary except the clocks, ``rst_n``, ``test_mode`` and
``scan_en``. The cycle latencies from ``spectrum_start`` to ``chan_first`` and of the weight and
swap controls are given in the partition document (Channelizer partition, section Latencies).

.. list-table:: Partition insertion delay (views written from the ECO of run chan-grid-3; rel1-eco-chan gives the same layout)
   :header-rows: 1

   * - Pin
     - Slow corner
     - Fast corner
   * - ``clk``
     - 1.83 to 2.36 ns
     - 0.83 to 1.08 ns
   * - ``test_clk``
     - 1.88 to 2.41 ns
     - 0.87 to 1.12 ns

The partition was laid out again with the wider grid in run chan-grid-3 and signed off as
signoff-chan-4; release 1.0, runs rel2 and rel3 and release 1.1 rebuilt the same layout from an
empty build folder (rel1-chan to rel3-chan and rel6-chan, signed off as rel1-signoff-chan to
rel3-signoff-chan and rel6-signoff-chan). Its outline, signal pins and logic are those of the earlier layout.

Top clock arrivals
==================

The top's tree was rebuilt for release 1.2 (specification, section Clock trees). Run rel15, the
release run of release 1.3.1, read its arrivals flat on sign-off's parasitics with ``make clock-arrivals``
(``scripts/clock_arrivals.tcl``): late rising edges, source latency zero, each counted from the
clock edge that launches it, RAMs and clock gates left out. A partition pin is read at the first
cell inside the partition.

.. list-table:: Top clock arrivals, run rel15
   :header-rows: 1

   * - Arrival
     - Slow corner
     - Fast corner
   * - ``clk`` at the four partition ``clk`` pins
     - 1.389 to 1.415 ns
     - 0.653 to 0.660 ns
   * - ``clk`` at the top's registers
     - 3.507 to 3.962 ns
     - 1.518 to 1.856 ns
   * - ``clk`` at the partitions' registers
     - 3.371 to 3.861 ns
     - 1.501 to 1.722 ns
   * - ``ring_clk`` at the ring registers
     - 2.645 to 2.731 ns
     - 1.084 to 1.135 ns
   * - ``tck`` at the four partition ``test_clk`` pins, capture
     - 1.976 to 2.220 ns
     - 0.923 to 0.956 ns
   * - ``tck`` at the top's registers, capture (the test clock divider's from 0.630 ns slow and 0.269 ns fast)
     - latest 4.885 ns
     - latest 2.085 ns

Add the partition's own insertion delay to the pin arrival for the partition's registers.

Timing views
============

Each level has one Liberty view for each corner: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
fast (1.32 V, -40 C). Each is written with only its own corner loaded, from the layout of record
annotated with the extracted parasitics of that corner, so a fast view never carries the slow
clock-to-output.

A view contains the setup and hold of every input, the delay of every output from its clock, the
insertion delay of every clock (as minimum and maximum clock tree paths) and the pin
capacitances. It is written with a source latency of zero, so you add the latency from your clock
source to each clock pin.

A view leaves out every path between registers inside the block, the partitions included, and
holds no power figures. Those paths are signed off inside the block, and the hierarchy is also
timed flat from both levels' netlists and parasitics. The power of each level is given in the runs
table (Runs).

Pin openings and clock tree figures
===================================

Each abstract covers its outline with obstructions on every layer that its level uses, and then
opens every pin shape, signal and supply, in the obstruction of the pin's own layer. The opening
leaves the kit's minimum spacing of that layer around the shape, as the technology LEF gives it,
so a router that keeps clear of obstructions still reaches every pin. At the top this opens the
TopMetal2 tap fingers as well as the signal pins, and in the partition its TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins opened
     - Spacing around each shape
   * - Metal3, Metal4
     - signal pins (Metal4 alone in the partition)
     - 0.21 um
   * - TopMetal1
     - supply straps of the partition
     - 1.64 um
   * - TopMetal2
     - supply tap fingers of the top
     - 2.0 um

The opening is the minimum spacing only. On Metal1 to Metal5 the kit asks for up to 0.6 um
beside wide shapes over long runs, so a wire that runs along the side of an opening must keep
that distance from the obstruction. The views check reads each abstract back and fails when a pin
shape overlaps an obstruction of its own layer or comes closer to it than the layer's spacing.

The minimum and maximum clock tree paths of each Liberty view are measured in the session that
writes the view, with the same constraints, parasitics and corner as its arcs and with a source
latency of zero. For each edge of each clock port, the minimum clock tree path is the earliest
early-derated arrival of that edge at any register clock pin of the clock, and the maximum is the
latest late-derated arrival. Only clock paths count, so the ``scan_en`` path through the top's
clock muxes to each partition's ``test_clk`` does not. At the top a partition's clock pin counts
with the partition's own clock tree paths, so the figures reach the registers inside the
partitions. ``tck`` also reaches the divider registers of the test clocks inverted, so its view
has a group of each timing sense, and both carry the same bounds. The timing arcs of the view are
those that ``write_timing_model`` writes.

The same session lists the clock arrival at every register clock pin in
``build/views/work/LEVEL/clock_arrivals_CORNER.rpt``. The views check fails when a clock tree path
of a view differs by more than 1 ps from the earliest or latest arrival in that list, or when
either is missing.

Sign-off
========

Both levels sign off in release 1.1 (rel6-signoff-chan and rel6-signoff-top give SIGNOFF PASS), and
every check of the project's own passes, the shift phase check included (scan group 0 within
0.498 ns at the slow corner, every pair of groups at least 8.471 ns apart). Run rel6-signoff-top
reads the layout of run rel6-eco-top, and the views of run rel6 (rel6-views) are built from it.
The views of run rel6 were written before their clock tree figures were measured, so those
figures are not bounds over the clock's sinks (the project's run record views-corners-1). The
partition insertion delays above come from such views as well.

Rebuilding the views
====================

``make views`` writes every view of both levels under ``build/views``: GDS with the partitions and
SRAM layouts merged, the LEF abstracts, Liberty at the three corners, the final netlists, SPEF for
each corner, and one standalone SDC for each mode (``func``, ``shift`` and ``capture``). It reads
the layouts of record, which are the results of each level's timing ECO (``make
flow-channelizer-eco`` and ``make flow-jacksmelt-eco``, under ``build/flow/LEVEL/eco``). The file
of each view is listed in the hand-off views document (Jacksmelt-CHN Hand-off Views).

A change to the partition needs its views written again before the top is laid out or timed
again. ``make signoff`` rebuilds both levels from a clean checkout and runs the sign-off and the
project's own checks. ``make chains`` writes the chain definition file again from the final
netlists, as described in the scan test document (Jacksmelt-CHN Scan Test, section Chain
definition file).
