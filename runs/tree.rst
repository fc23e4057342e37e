Trials tree-1 to tree-12, cts-1 and cts-2: the top's clock tree for power
=========================================================================

Case
----

Release 1.1's top spends 58.42 mW of its own 88.1 mW in its clock network
(rel6-signoff-top, functional load, typical corner), and ``clk`` reaches its
latest register at 6.506 ns of the 7.518 ns period at the slow corner. The
top of release 1.1 was rebuilt from commit ``3964933``, whose flow files are
those of ``41a4ea6`` (run base-1, 8 threads), and sign-off's power check on
it (base-1-power, with the partition's own run chan-signoff-7 at 75.193 mW)
gave 398.75 mW in all and 58.42 mW on the clock network, rel6's figures to
the hundredth. ``scripts/clock_power.py`` walked the clock network from
``clk``, ``ring_clk`` and ``tck`` on base-1's layout after the ECO and summed
sign-off's power of each cell on it (``power/instances.tsv``, which counts
each cell with the net it drives):

.. list-table:: Clock network of release 1.1, base-1-power, typical corner, workload activity
   :header-rows: 1

   * - Class
     - Cell
     - Cells
     - mW
     - Routed wire (um)
   * - Tree buffers
     - ``sg13g2_buf_16``
     - 723
     - 18.11
     - 143,786
   * - Leaf buffers
     - ``sg13g2_buf_16``
     - 839
     - 18.05
     - 69,768
   * - Trim buffers ahead of leaves
     - ``sg13g2_buf_8``
     - 1,599
     - 15.44
     - 16,657
   * - Trim delay cells ahead of leaves
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - 1,311
     - 5.96
     - 17,174
   * - Other buffers, dummy loads, gates and muxes
     -
     - 459
     - 0.86
     - 4,994
   * - Total
     -
     - 4,931
     - 58.42
     - 252,379

Three things set the cost. Every leaf and tree buffer is a drive-16 cell,
because the tree builder chose the strongest buffer it was given. The trims
that held group 0's window add 2,910 cells, a drive-8 buffer or a delay cell
ahead of almost every leaf, for 21.4 mW. And the register tree is an H-tree over the
whole die, 10 to 11 buffers deep, behind a clock mux of drive 1 that fed
1,000 um of wire, with chains of drive-16 buffers (0.8 to 1.1 ns) that line
the top's registers and the partitions' pins up with the partitions' 2.3 ns
of internal insertion delay.

Trials
------

The tree probe (one OpenROAD session a corner and mode on the tree step's
database, placement parasitics, the tools' default activity) reads 42.0 mW
for base-1's tree at the tree step, against sign-off's 58.42 mW on the routed
layout, so its power figures compare trees with each other only. Each
tree-N trial built only the sample clock tree on the placed top (after
the ring and test clock sessions of trial cts-1), with no timing repair, in
about 3 minutes at 2 threads. cts-1 and cts-2 ran the whole tree stage of
the flow at 4 threads. Figures are the tree probe's at the slow corner, with
Metal4 and Metal5 wire resistance from tree-6 on.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest register (ns)
     - Spread (ns)
     - Partition pins (ns)
     - Clock mW
   * - base-1
     - release 1.1's tree
     - 7.868
     - 0.562
     - 4.64 to 4.97
     - 42.0
   * - tree-1
     - drive-2 to drive-8 buffers, 300 um, drive-4 leaves
     - 6.984
     - 1.291
     - 3.78 to 3.91
     - 10.7
   * - tree-2
     - drive-4 to drive-16, 600 um
     - 6.561
     - 1.281
     - 3.44 to 3.62
     - 11.7
   * - tree-3
     - 1,000 um
     - 6.862
     - 1.502
     - 3.54 to 3.72
     - 11.8
   * - tree-6
     - tree-2 estimated with Metal4 and Metal5 wire
     - 5.502
     - 1.2
     - 2.33
     - 11.3
   * - tree-9
     - tree-6, drive-2 mux, balance chains removed
     - 4.403
     - 1.18
     - 1.51
     - 10.6
   * - tree-11
     - tree-9, mux moved to the trunk's split
     - 4.244
     - 1.18
     - 1.35
     -
   * - cts-1
     - tree-11 in the flow, leaf trim to 0.4 ns
     - 4.130
     - 0.596
     - 1.54 to 1.81
     - 12.8
   * - cts-2
     - cts-1, latest leaves upsized, pin match, own leaves for registers on
       branch buffers, trims only where a leaf drives registers alone
     - 4.046
     - 0.494
     - 1.71 to 1.84
     - 13.2

The buffer distance changed the latency little (tree-1 to tree-3). What set
it was the estimate of the tree wire, which the layer file fits to the
partition's lower-layer trees at about four times the resistance of the
Metal4 and Metal5 wire that the top's clocks are routed on, the drive-1 mux,
and the balance chains. In tree-9 the ungated register tree sat 0.6 ns
before the gated solver and fold engine trees, and in cts-1 the trim,
which then also delayed branch buffers that drove a single register beside
their sub-branches, moved whole branches late and stopped at 0.596 ns. In
cts-2 such registers take a drive-2 leaf of their own and only leaves that
drive registers alone are trimmed. The flow's own timing after the tree step
of cts-2 is +0.003 ns setup and +0.103 ns hold, 1,527 cells on the clock
network.

Routing, ECO and sign-off of trial cts-2
----------------------------------------

Trial cts-1's routing (route-1) stopped at the route hook's leaf trim, which
knew only release 1.1's trim cells (``key "sg13g2_buf_2" not known in
dictionary``). With the trim's steps set to the new cells, trial cts-2 was
routed (route-2, 8 threads): no global routing overflow, the leaf trim
took the core registers from 3.594 to 4.284 ns to 3.834 to 4.284 ns at
global routing with 407 cells, and the flow read +0.062 ns setup and
+0.047 ns hold after its repair. Its ECO first stopped in ``eco_timing.tcl``
(eco-1: ``TypeError in method 'sta_to_db_pin'``, a pin name from the
capacitance report escaped twice), and after the fix ran through (eco-2):
the lane clock guard read the longest of 148 clock nets to the ADC lane
registers at 80.8 um for a 44.8 um span, and the flow read +0.197 ns setup
and +0.059 ns hold. Sign-off's parasitics, slack, clocks, electrical and
power checks on eco-2 (eco-2-signoff, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - rel6-signoff-top
     - eco-2-signoff
   * - Total power, functional load, typical
     - 398.75 mW
     - 357.74 mW
   * - Clock network
     - 58.42 mW
     - 18.88 mW
   * - Setup slack, func, slow
     - +0.102 ns
     - +0.044 ns
   * - Hold slack, worst corner
     - +0.066 ns
     - +0.060 ns
   * - Electrical
     - PASS
     - FAIL, fanout 16 at the root of the solver's gated tree
   * - Group 0 in shift, slow (window probe on the same parasitics)
     - 0.498 ns
     - 0.859 ns
   * - Group 0 skew, shift phase script, slow and fast
     - 0.498 ns, 0.311 ns
     - 0.844 ns, 0.565 ns (FAIL, limit 0.6 ns)
   * - Closest pair of groups, shift phase script
     - 8.471 ns
     - 8.332 ns (groups 0 and 4, slow)

The window probe (probe window-2, an OpenROAD session on eco-2's layout
before its ECO with the sign-off parasitics) read the ring registers at
4.226 to 4.613 ns and the core registers at 4.362 to 5.085 ns. The core's
own spread on extracted wire is 0.72 ns, against 0.45 ns on the global
routes: a body of about 4,500 registers within 0.45 ns, about a hundred
early registers and about sixty late ones, all behind fold RAM 1's data
leaves. A trim of the outlying leaves on the sign-off parasitics (probe
window-3) took group 0 to 0.736 ns in two passes and stopped there, with
fold RAM 1's leaves still 0.25 ns late.

Probes guard-1 and guard-2: the window guard seen to undo and to stop
--------------------------------------------------------------------

The ECO with the query-driven files (before the ring step and the outlying
leaf trim) was run on base-1's routed layout and its sign-off parasitics,
outside the flow's stamps (4 threads). With the limit at 0.5 ns the guard
read group 0 at 0.877 ns, undid every one of the 23 useful skew moves that
widened it, and stopped the stage (guard-1)::

    Window before the useful skew trim: group 0 0.877 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window: trim of clkbuf_leaf_46_u_fold_engine.gated_clk (1 cells) undone, group 0 0.877 -> 0.902 ns, limit 0.500 ns
    Error: ... the useful skew trim leaves group 0's shift window at 0.877 ns, over its limit of 0.500 ns

With the limit raised to 1.0 ns in a scratch copy and ``ECO_WINDOW_FORCE``
set, a drive-3 delay gate put ahead of the latest register's leaf as a move
was undone, and the same cell forced in afterwards stopped the stage
(guard-2)::

    ECO: probe eco_window_probe27749 sg13g2_dlygate4sd3_1 ahead of clkbuf_leaf_486_core_clk_regs
    Window: probe cell ahead of clkbuf_leaf_486_core_clk_regs undone, group 0 0.877 -> 1.577 ns, limit 1.000 ns
    ECO: 23 of 24 leaf moves kept in group 0's window
    Error: ... leaves group 0's shift window at 1.601 ns, over its limit of 1.000 ns

On release 1.1's layout without its by-name lane branch move, the lane clock
guard (then a 1.4 mm limit) also stopped the ECO on the lane net's detour
round ``u_chan0``: ``lane clock net clknet_7_81_0_core_clk_regs runs 3890.9
um, more than 1400.0 um``.

Fix
---

Commits ``231f8b9`` to ``484a1e5``: ``flow/jacksmelt/cts_settings.tcl`` (drive-16 trunk at
most 600 um apart, drive-4 leaves of at most 8 sinks within 80 um, clock
wires estimated at Metal4 and Metal5 resistance), the drive-2 core clock mux
in ``cts_nets.tcl``, and in ``cts_balance.tcl`` the mux move, the removal of
the balance chains, the pin match, the leaves for registers on branch
buffers and the leaf trim with drive-1 delay gates and drive-2 buffers,
which stops the stage over 0.5 ns. The trim's target was set to 0.35 ns
below the latest after cts-2, where leaves 0.095 ns under the 0.4 ns floor
stayed untrimmed. Clock nets over the fanout limit are split after the
tree (tree-13). The ECO trims the outlying leaves on the sign-off
parasitics (probe window-3), and the route hook and the ECO bring the ring
registers to the core tree at the ring clock mux's test input.

Not checked here
----------------

The figures before eco-2-signoff are estimates. Group 0's window is not yet
within 0.5 ns on extracted wire: the leaf trims before routing judge the
tree on estimated wire, and fold RAM 1's leaves, which the ECO's trim cannot
bring in, are the cause that is left. Sign-off's other checks and the
project's own checks were not run on eco-2.
