Runs grt-1 and grt-2: the top's clock wires at global routing
==============================================================

Case
----

In rel1-signoff-top the ADC lane registers, which are port registers of the
sample clock, were clocked up to 1.055 ns after the port registers' mean
(limit 0.5 ns), and group 0's shift clock reached the top's registers over
1.776 ns (limit 0.6 ns). The tree step had trimmed the sample clock's leaves
to within 0.4 ns on placement estimates. Reading the routed database of rel1
showed why that did not hold:

- The tree builder's upper buffers stand in the channels, and many of its
  wires are long: 29 clock nets of the tree step's result span more than
  1 mm from driver to load (``clknet_7_81_0_core_clk_regs``, which feeds the
  lane registers, spans 0.9 mm).
- The global router took that net round ``u_chan0``: west along the
  horizontal channel, down the west gap, east along the south margin and up
  the centre channel, 3.9 mm, on Metal2 and Metal3. Sign-off extracted
  1,954 ohm and 0.70 pF for it at the slow corner, three times the
  resistance and four times the capacitance of a straight 0.9 mm route at
  the median of the 721 two-pin signal nets that span over 300 um
  (0.71 ohm/um and 0.182 fF/um of span).
- Placement estimates take every wire as straight, so the trims could not
  see this. The lane registers' leaves even carried three trim buffers each,
  added because the estimate read them early.

Trial grt-1: clock layers
-------------------------

Global routing alone (the stage's own settings: pin access, the route hook's
layer adjustments, Metal4 blocked over the RAMs, the partition-edge diodes,
30 congestion iterations) on the tree step's database of rel1, 4 threads, with
the sample clock's register arrivals read on global-routing parasitics at
the slow corner in func (test mode and scan enable held at 0):

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Arrivals at the top's registers (ns)
     - Base (flow as in rel1)
     - Clock nets on Metal4 and Metal5
     - And the trim of grt-2
   * - Earliest register
     - 8.157
     - 6.316 (1st percentile)
     - 6.879
   * - Median
     - 9.010
     - 6.757
     - 6.950
   * - 99th percentile
     - 10.964
     - 7.499
     - 7.416
   * - Latest
     - 11.135
     - 7.681
     - 7.466
   * - ADC lane registers
     - 8.827 to 11.135
     - 6.591 to 7.681
     - 6.899 to 7.400
   * - Overflow after 21 extra iterations
     - 0
     - 0
     - not read

(The earliest figures of the base column and the 1st percentile of the
second differ in kind; the base column's 1st percentile is 8.766 ns. The
five RAM clock pins, which the trim does not move, lie between 5.579 and
6.549 ns in the last two columns and are left out of the rows above.)

With ``set_routing_layers -clock Metal4-Metal5`` the router keeps the same
topology for the lane net (still 3.9 mm round ``u_chan0``), but on layers of
0.63 to 0.68 ohm/um in place of 1.5 to 2.5, and the register clocks spread
over 1.4 ns in place of 2.2 (1st to 99th percentile), at a total wire length
0.2% longer. The detour itself was not removed, and its cause was not
found: across the centre channel at mid-height (y = 0.4 to 1.0 mm) the
global routes of grt-1 hold only 12 to 20 nets on Metal2 and 8 to 14 on
Metal4, so it is not the signals' demand there.

Trial grt-2: leaf trim at global routing
----------------------------------------

``flow/jacksmelt/route_clock_trim.tcl`` measures each leaf of the sample
clock tree again on the global routes and moves its trim cells one step a
pass (a delay cell to a shorter one, a last buffer out, a buffer to a delay
cell, or one more delay cell beside the leaf), each the largest step that
does not pass the far end of a window of 0.4 ns. The window ends at the
98th percentile of the registers, or later where a leaf stays late with all
its trims out (7.349 ns here). The resizer's own commands stop with EST-0104
once global-routing parasitics are in, so the script edits the database
inside an incremental global route and legalises the new cells.

Four passes changed 645, 273, 36 and 4 leaves and added 415 delay cells;
the registers then lie between 6.879 and 7.466 ns (0.587 ns), against
6.305 to 7.681 ns before. The trim runs in the flow's route hook ahead of
the electrical and setup repairs, and a hold repair now follows them, since
the stage's own hold repair runs before the hook.

Trial route-trim-1: the trim in the flow
----------------------------------------

The route stage of the flow (``make flow-jacksmelt-route`` in the build of
rel1, 8 threads) with both changes of commit ``8c39c54``, where the trim ran
at the start of the route hook, ahead of the electrical and setup repairs.
The stage's own repairs ran first (210 hold buffers), then the trim:

.. code-block:: text

   Clock trim: arrivals 6.364 to 7.739 ns, window 6.997 to 7.397 ns
   Clock trim pass 0: 616 leaves changed, arrivals 6.758 to 7.639 ns
   Clock trim pass 1: 311 leaves changed, arrivals 6.847 to 7.535 ns
   Clock trim pass 2: 68 leaves changed, arrivals 6.894 to 7.525 ns
   Clock trim pass 3: 9 leaves changed, arrivals 6.928 to 7.525 ns
   Clock trim: arrivals 6.928 to 7.525 ns, 504 delay cells added
   repair_design -verbose -cap_margin 30 -slew_margin 30
   [ERROR EST-0104] inconsistent parasitics state

The trim converged, but the electrical repair after it stopped. The trim
therefore moved to the end of the route hook, after both repairs (commit
``e8f8f0b``), and the hold that its moved leaves break is left to the
ECO's hold repair on the sign-off parasitics, which runs in a session of
its own. The trial's route stage ended on that error, and the build of
rel1 was then restored from a copy taken before the trial.

These figures are global-route estimates on the rel1 tree; the sign-off
figures of the layout built with both changes are those of run rel2
(``rel2.rst``).

Probe detour-1: the cause of the lane net's detour
--------------------------------------------------

Two reads on the tree step's database of rel2 (byte-identical to rel1's),
with the route hook's layer settings and the clock nets on Metal4 and
Metal5:

- The lane net alone. With every other signal net removed from a copy of
  the database, global routing takes ``clknet_7_86_0_core_clk_regs`` straight:
  east along the horizontal channel on Metal5, down the centre channel on
  Metal4, 1,065 um of guides, against 3.75 mm round ``u_chan0`` (Metal4
  1,851 um, Metal5 1,894 um) in rel2's routed database. Nothing in the
  floorplan blocks the straight route: the grid's via stacks in the channels
  take 10 um of every 50 um, and the partitions' edges leave the gcells next
  to them open.
- The other nets' demand. Counted from the global routes of grt-1 over the
  ten gcell rows of the horizontal channel above ``u_chan0`` (y = 1,116 to
  1,188 um), the horizontal layers fill towards the channels' junction: 9
  Metal5 guides in all ten rows together at x = 1,500 um, 59 at 2,000 um and
  124 at 2,074 um, and on Metal3 19, 81 and 133, where a gcell row holds
  about 14 tracks after the layer adjustment. The nets that converge on the
  junction from the channel (partition data and coefficient buses, the ADC
  capture's outputs, the tree's own wires) leave no horizontal track free
  for 60 um west of it, so the router turns the clock west instead and round
  the partition.

The lane net's tree node stands at (1,400, 1,126) um, west of that wall, and
no node of the tree's seventh level stands in the centre channel (those near
``u_chan0`` stand in the horizontal channel above it or in the west column),
so re-parenting the lane branch on another node would cross the same wall. A
tree node for the lane registers in the centre channel south of the junction,
or Metal5 tracks kept free for the clock through the junction's mouth, would
need the tree and route stages again; neither was run.
