Runs top-place-3 to signoff-top-5: the top level
================================================

The top was taken through placement and the clock tree twice: on the
partition's placement-stage views (top-place-3, top-cts-1, top-route-1, 8
threads) and on the views of the routed partition of run chan-route-2, which
has the outline and pins of chan-route-4 (top-place-4, top-cts-2,
top-route-2, top-route-3, 4 threads). Global routing did not converge in
either. On a die derived again from the fold-logic band (3,520.32 um by
2,642.22 um) the top was placed, given its tree and globally routed without
overflow (top-place-5, top-cts-3, top-route-4, 6 threads). With its clock
trees built in three sessions it was then routed to GDS (top-route-6, 8
threads), signed off as a whole (signoff-top-1), repaired by an ECO on the
routed database (eco-top-1) and signed off again (signoff-top-3 and, with
the configuration of record, signoff-top-5).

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
own cells (27,936 at synthesis, counted as in the specification's section
Cell count of the top; 12,000 planned) beside the partitions of run chan-place-3.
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

Clock trees in three sessions (top-route-6)
-------------------------------------------

The stock tree builder balances gated branches and the partitions' insertion
delay, but it crashes when it builds the ring clock in the same call as the
sample clock, and again when the test clock reaches a ring tree built
earlier through the ring clock mux::

   [INFO CTS-0010]  Clock net "u_ring_if.gated_clk" has 93 sinks.
   Signal 11 received
    3# cts::TritonCTS::cloneClockGaters(odb::dbNet*, ...)

   [WARNING CTS-0105] Net "ring_core_clk" already has clock buffer delaybuf_0_ring_clk. Skipping...
   Signal 11 received
    2# odb::dbNet::get1stSignalInput(bool)

The tree is now built in three sessions (ring clock, test clock net, sample
clock with the other two clocks removed), with the dummy loads of each
session renamed so that the next one does not crash on a name that is taken,
and without long-wire repair or insertion-delay balancing in the test clock's
session, which had buffered the unbuilt sample clock nets and strung 863 delay
buffers. On the placement of top-route-5 the stock tree put the fold
engine's gated flops at 6.36 to 6.81 ns and the solver's at 6.53 to 6.84 ns
against 6.37 to 7.41 ns for the free flops, and the partitions' pins at 4.56
to 4.80 ns ahead of their 2.14 ns of insertion delay (slow corner).

In capture every group runs on ``tck``, and the ring flops and the partitions
then sat 2.5 ns ahead of the core tree. Delay cells at the head of the ring
tree (6) and of each partition's ``test_clk`` (4 to 7) bring their mean
latency to the core tree's. With that, the repair after the tree ended at
-0.002 ns setup and +0.098 ns hold (672 hold buffers), where the listed-net
tree of top-cts-1 had left -2.65 ns and -1.61 ns.

The top of record, top-route-6, was placed on the routed partition's views
(+0.178 ns at detail placement), given its tree as above, globally routed
without overflow (17.37% of the capacity used) and routed with no violation
left::

   [INFO GRT-0096] Final congestion report:
   Total          2647983        459990           17.37%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

The repair after global routing reached +0.003 ns, and the electrical repair
that follows it left -0.249 ns setup and +0.015 ns hold. The flow's final
report after extraction read -1.005 ns setup (TNS -16.418 ns) and -0.560 ns
hold. The GDS merge stopped at first because the partition's layout was not
among its inputs::

   [ERROR] LEF Cell 'channelizer' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration now names the partition's GDS for the merge.

First whole sign-off (signoff-top-1)
------------------------------------

The routed top of top-route-6 was taken through every check of
``signoff run signoff/jacksmelt.toml`` (10 threads, 36 minutes, most of them in
the KLayout DRC). 25 checks passed, among them drc, lvs, routing, antenna,
grid, power (378 mW), equiv, rtl, crossings, coverage, mutants and faults.
The misses showed the real problems of the pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack, setup
     - -1.479 ns (func, slow), 116 endpoints
     - the fold engine's clock gate enable: a ``buf_1`` and a ``nand2_2`` drive
       0.25 pF each across the fold logic, and the repair after the tree does not
       treat the gate's enable as an endpoint
   * - slack, hold
     - -5.476 ns (shift, slow) at the partitions' scan inputs
     - the shift constraints counted the partition groups' scan inputs from the
       shift gate's output, 7 ns ahead of the registers that capture them
   * - electrical
     - 3.19 ns slew, 506 fF
     - the last delay cell of each partition's test clock chain drove the wire to
       the partition
   * - electrical
     - 1.11 ns slew at the coefficient RAM's clock (limit 0.595 ns)
     - the RAM's clock gate stands 457 um from the macro
   * - clocks
     - 311 ps slew at the typical corner (limit 150 ps), 7 pins
     - leaves reaching far into the fold RAMs' rows
   * - gatesim
     - test=shift fails on the final netlist
     - the partitions stay RTL inside the scanned top, so the weight unit's
       functional assertions saw the top's shifting chains
   * - ir
     - 2.858% on VDD, 2.821% on VSS (limit 1.3%), at ``u_chan3``
     - see below
   * - levels, record
     - 
     - the partition's report still held signoff-chan-2, and no figures were recorded

The constraints, the bench and an ECO stage answer all but the IR drop (commits
after this run, and run eco-top-1 below).

ECO of the top (eco-top-1)
--------------------------

``make flow-jacksmelt-eco`` runs ``flow/jacksmelt/eco_timing.tcl`` on the routed
database with sign-off's parasitics: it adds the partition groups' scan
budgets for the hold repair, drives each partition's test clock and the
coefficient RAM's clock from a strong buffer, and repairs electrical, setup and
hold. 346 instances changed, and the touched nets routed with no violation
and no antenna left::

   ECO: u_chan2 test clock driven by a buffer beside u_chan2_balance_522463
   ECO: u_coef_store.u_coef_ram.u_macro clock wire of 457 um driven by a buffer
   [INFO RSZ-0032] Inserted 302 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Its sign-off (signoff-top-3) passed 26 checks, drc, lvs, levels, frozen and
gatesim among them. Against signoff-top-1:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-top-1 (top-route-6)
     - signoff-top-3 (eco-top-1)
   * - Setup, func, slow
     - -1.479 ns, 116 endpoints
     - -0.125 ns, 2 endpoints (fold engine clock gate enable)
   * - Setup, capture, slow
     - 
     - -0.295 ns (``rst_n`` to ``u_chan3/rst_n``)
   * - Hold, shift, slow
     - -5.476 ns
     - met
   * - Hold, capture, slow
     - -0.568 ns
     - -0.389 ns (``u_chan2/chan_data[4]`` into ``u_stream_out``, 5 endpoints)
   * - Removal, capture
     - -0.052 ns
     - -0.092 ns (ring reset synchronizer)
   * - Electrical
     - 3.19 ns slew, 1.11 ns at the RAM clock
     - 624.6 fF on ``u_regfile.wt_data[5]`` against 600 fF (3 pins)
   * - Clocks
     - 311 ps, 7 pins
     - unchanged
   * - IR
     - 2.858%
     - 2.860%
   * - Gatesim
     - test=shift fails
     - 16 of 16

Its crossings check also failed, because the func and capture constraints
now exclude the partition scan inputs' setup arcs and the check then takes
those inputs as asynchronous; they are listed as static crossings since, and
the macros check failed on the partition's view after its ECO (see the
pending list).

A second set of ECO changes (eco-top-2) put a drive-8 buffer beside 69 weak
drivers of long wires, gave four slow clock pins a buffer of their own and
delayed the ring reset and five stream inputs. Its sign-off, stopped after
the timing checks (signoff-top-4), was worse: setup -0.454 ns on 33 endpoints
from the partitions' ``chan_valid`` into the fold engine, new hold misses in
func and shift, and removal at the ring reset synchronizer at -0.377 ns. The
top's ECO went back to the first set, and eco-top-1 stays the layout of
record.

Sign-off of record (signoff-top-5)
----------------------------------

The layout of eco-top-1 was signed off again with the configuration of
record, which lists the partition scan inputs as static crossings in func
and capture. The crossings check then passed, and every other figure equals
signoff-top-3's (27 checks passed; macros, ir, slack, clocks and electrical open, each in the pending list). The run with the shift load (same layout)
read 2.540% on VDD and 2.520% on VSS; sign-off counts each partition there at
the 75.1 mW of its functional run, not at the 6.6 mW of its shift-load run,
so that figure is high.

The drop is the top's largest miss, and a layout change cannot close it by an
ECO. The rails enter at six TopMetal2 taps on the north and south edges, and
the worst point lies in the middle of the north-east partition, about 900 um
below the north taps and 1,700 um above the south ones, where the current
runs down the channels' TopMetal1 straps and the partitions' own 3 um straps.
Taps on the east and west edges, or wider vertical straps in the channels,
need a new grid and a new layout of the top; neither was run.
