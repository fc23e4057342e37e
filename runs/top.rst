Runs top-place-3 to top-route-5: the top level
==============================================

The top was taken through placement and the clock tree twice: on the
partition's placement-stage views (top-place-3, top-cts-1, top-route-1, 8
threads) and on the views of the routed partition of run chan-route-2, which
has the outline and pins of chan-route-4 (top-place-4, top-cts-2,
top-route-2, top-route-3, 4 threads). Global routing did not converge in
either. On a die derived again from the fold-logic band (3,520.32 um by
2,642.22 um) the top was placed, given its tree and globally routed without
overflow (top-place-5, top-cts-3, top-route-4, 6 threads); its detailed
routing was not run, so the top has no routed database, GDS or sign-off run
in this session.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Result
   * - top-place-3
     - global placement
     - -0.575 / -3.003
     - before the tree
     - 80.1% cells and macros over the core, 4 chains of 1,168 flops
   * - top-place-3
     - detail placement
     - -0.057 / -0.057
     - before the tree
     - within 5% of the period
   * - top-cts-1
     - clock tree, saved database
     - -2.65
     - -1.61
     - flops behind the fold engine's clock gate at 4.3 ns of latency, the rest at 2.4 ns
   * - top-route-1
     - global routing, Metal2 and Metal3 at 0.3
     - 
     - 
     - overflow after 40 extra iterations, stopped
   * - top-place-4
     - global placement
     - -1.484 / -60.314
     - before the tree
     - 80.3%, the same chains
   * - top-place-4
     - detail placement
     - -0.825 / -15.023
     - before the tree
     - 6,527,092 um2
   * - top-cts-2
     - clock tree (placement parasitics)
     - -1.57 (clk), -1.92 (tck)
     - -1.14
     - the tree builder crashed first, see below
   * - top-route-2
     - global routing, Metal2 0.65 and Metal3 0.5
     - 
     - 
     - overflow after 60 extra iterations, stopped
   * - top-route-3
     - global routing, Metal2 and Metal3 at 0.3
     - 
     - 
     - overflow after 64 extra iterations, stopped

   * - top-place-5
     - detail placement, new die
     - -0.517 / -3.239
     - before the tree
     - 71.7% cells and macros over the core
   * - top-place-6
     - detail placement, new die, placement-stage partition views, density 0.62
     - -1.231 / -31.164
     - before the tree
     - the one-cycle fold accumulate path, logic spread away from its RAM
   * - top-place-7
     - detail placement, the same at density 0.72
     - -0.156 / -0.793
     - before the tree
     - within 5% of the period
   * - top-route-5
     - global routing of top-place-7 after its tree
     - 
     - 
     - no overflow after 27 extra iterations; the repair after it was not run to its end
   * - top-route-4
     - global routing, new die
     - -2.377 after the repair (35 endpoints)
     - -1.67, hold repair still running when stopped
     - no overflow after 9 extra iterations

The utilization counts the four partitions as macros.

Clock tree
----------

The tree builder stopped with a crash the first time::

   [INFO CTS-0010]  Clock net "u_ring_if.gated_clk" has 93 sinks.
   Signal 11 received
    2# cts::TritonCTS::findLongEdges(...)
    3# cts::TritonCTS::cloneClockGaters(...)

A pre-CTS hook now lists the seven nets that clock registers in
``-clk_nets``, with which every tree is built. After the tree, the
implementation SDC timed ``shift_clk0`` against ``clk`` although the two
were in physically exclusive groups (-10.1 ns, TNS -44,341 ns), and the
timing repair after the tree spent its time on those paths. As logically
exclusive groups behind the clock muxes they are gone, and the worst ``clk``
path is -1.57 ns into a fold RAM's write data with placement parasitics.

Global routing
--------------

Both global routing runs ended in overflow that 30 extra iterations at a
time did not remove. The reports place it in the band of fold logic under
the fold RAMs (98 um high between the partitions and the RAMs), in the west
column and at the partitions' pin rows beside the channels, where nets of
the fold engine and the coefficient and weight buses meet::

   violation type: Horizontal congestion
       srcs: net:u_fold_engine.product_re\[1\]\[15\]
       comment: capacity:0 usage:1 overflow:1

The tree built from listed nets does not balance gated against ungated
branches, which leaves 1.9 ns between the fold engine's flops and the rest
in top-cts-1. The worst path at detail placement of top-place-4 is in the fold engine too: input 0's
reference factor drives the four inputs' multipliers through ``buf_1``
cells with 1.0 ns of slew. The floorplan has no margin for the top's
22,772 own cells (12,000 planned) beside the partitions of run chan-place-3.
A taller band under the fold RAMs, which means a larger die derived again at
4:3, is the next step; it was not run.

New die
-------

With the band under the fold RAMs at 241.92 um and the west column at
793.92 um, global routing ended without overflow::

   [INFO GRT-0096] Final congestion report:
   Metal2          504601        128040           25.37%             0 /  0 /  0
   Metal3          688455        192472           27.96%             0 /  0 /  0
   Total          2647983        449079           16.96%             0 /  0 /  0

The repair after global routing left setup at -2.377 ns on 35 endpoints, the
worst into the enable of group 0's shift-clock gate, and hold at -1.67 ns,
mostly at registers of ``stream_out`` that capture the partitions' outputs.
Both come from the clock tree: the listed-net tree leaves the gated and
ungated branches and the partitions' insertion delay unbalanced. Balancing
the tree (own trunk, or delay on the fast branches) is the next step, ahead
of detailed routing.
