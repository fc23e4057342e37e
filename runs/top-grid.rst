Runs top-grid-1 to signoff-top-6: the top on the amended grid
=============================================================

The top was laid out again from synthesis on the partition's views after its
ECO (chan-grid-3), with the amended grid (``runs/grid.rst``) and the flow
changes of the run record top-timing (reset and data port budgets against
the test clock in the implementation constraints, strong drivers on the
partitions' test clock wires, buffers beside far clock sinks and on long
register outputs, leaf trimming of the sample clock tree, and a timed repair
after the electrical repair at global routing), as they stood when top-grid-1
started. Every run used 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Result
   * - top-grid-1
     - clock tree (flow estimate)
     - -0.308
     - +0.090
     -
   * - top-grid-1
     - global routing and its repairs
     - -0.305
     - -1.109
     - no overflow; hold repair stuck at -1.145 ns at the ADC lane registers
   * - top-grid-1
     - final report (flow extraction)
     - -1.123
     - -0.208
     - no router violation, no antenna; hold delay cells of up to 3 ns on fold engine paths
   * - top-grid-2
     - global routing
     -
     -
     - stopped: GRT-0232 (congestion) in the incremental route after the repair, with 2,225 leaf trim delay cells in the tree
   * - eco-top-3
     - ECO, sign-off parasitics before it
     - -1.561 (TNS -183.1)
     - -0.178
     - generic repair only
   * - eco-top-3
     - ECO, after the changes (flow view)
     - -0.079
     - -0.595
     -
   * - ir-grid-1
     - power and IR sign-off of eco-top-3
     -
     -
     - 398.2 mW; drop 0.901% (VDD) and 0.929% (VSS) against 1.3%
   * - signoff-grid-1
     - whole sign-off of eco-top-3
     - -0.298 (func)
     - -0.547 (shift)
     - see below; the next ECO deleted its inputs while DRC and the later checks ran
   * - eco-top-4
     - ECO of top-grid-1 with the last endpoints of signoff-grid-1 added
     - +0.035 (flow report)
     - -0.095 (flow report)
     -
   * - signoff-top-6
     - whole sign-off of eco-top-4, stopped during DRC
     - -0.186 (func)
     - -0.563 (shift)
     - the stronger group 0 clock mux broke capture hold at 17 endpoints (-0.144 ns)
   * - eco-top-5
     - ECO of top-grid-1, as eco-top-4 with the group 0 mux kept and two more fixes
     - +0.031 (flow report)
     - +0.074 (flow report)
     - made in a copy of the flow folder while signoff-top-6 read the first, then moved in
   * - signoff-top-7
     - whole sign-off of eco-top-5
     - -0.182 (func)
     - met
     - SIGNOFF FAIL, 27 passed: the pending rows for IR and macros, which this pass closed, were still listed
   * - signoff-top-8
     - whole sign-off of eco-top-5 with the pending list brought up to date, layout of record, recorded in ``signoff.csv``
     - -0.182 (func), -0.161 at ``scan_out[0]``
     - +0.005
     - SIGNOFF OPEN, 29 passed; open: slack, clocks, electrical

Global routing and its repairs
------------------------------

Global routing converged without overflow on the amended grid, whose via
stacks keep their cuts: Metal2 lost 1.3% of its resources against top-route-6
and Metal4 1.2%, from the three extra single VDD straps. The hold repair after
global routing met 657 endpoints at up to -1.73 ns at first; it could not meet
the ADC lane registers, whose input budgets the implementation constraints now
count against the test clock's mean arrival, and it stopped at -1.145 ns. Its
delay cells, up to 3 ns on some fold engine paths, are what the final report's
-1.123 ns of setup reads. Sign-off's modes do not see those ADC lane hold
misses, and the ECO stage then took setup from -1.561 ns to -0.182 ns on
sign-off's parasitics.

The top-timing record's final scripts trim every early leaf of the sample
clock tree to within 0.4 ns of the latest, which added 2,225 delay cells.
With them the incremental global route after the electrical repair stopped
with GRT-0232 (top-grid-2), so the layout of record keeps the scripts as they
stood when top-grid-1 started, and those final scripts were not committed.

ECO of record
-------------

eco-top-5 adds to the generic repair a strong buffer on the fold engine's
clock gate enable (a drive-2 NAND drove 287 fF with 1.4 ns of slew),
stronger drivers before two scan outputs, delay cells at six partition scan
inputs (shift hold up to -0.547 ns), drive-1 buffers at four ADC lane
registers (func hold up to -0.031 ns), a stronger fanout buffer (323 fF
against 300 fF) and a buffer at a fold RAM output (68.5 fF against 64 fF).
A stronger group 0 clock mux (317 fF against 300 fF) was tried in eco-top-4
and taken out again, because it moved group 0 earlier in capture and broke
hold from the ADC lane registers into ``u_chan1`` (signoff-top-6).

Sign-off of record
------------------

signoff-top-8 passes 29 checks, DRC, LVS, IR, macros, routing, antennas,
equivalence, the gate-level bench, crossings and every hold check among
them, and leaves three open:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (signoff-top-5)
     - After (signoff-top-8)
   * - IR drop, functional load
     - 2.860% (VDD), 2.822% (VSS)
     - 0.901% (VDD), 0.929% (VSS)
   * - IR drop, shift load
     - 2.540%, with each partition at 75.1 mW
     - 0.177% (VSS), with each partition at its own 6.65 mW (signoff-top-7-shift)
   * - Setup, func
     - -0.125 ns (2 endpoints)
     - -0.182 ns (17), and -0.161 ns at ``scan_out[0]``
   * - Setup, capture
     - -0.295 ns
     - met
   * - Hold, every mode
     - -0.389 ns (capture), removal -0.092 ns
     - met (+0.005 ns)
   * - Capacitance
     - 624.6 fF against 600 fF
     - 317.1 fF against 300 fF (group 0 clock mux)
   * - Clock slew, typical
     - 310.9 ps against 150 ps
     - met
   * - Port register skew
     - met
     - 1.030 ns against 0.5 ns
   * - Macros (partition view)
     - views differ
     - met
   * - Power, functional
     - 378.7 mW
     - 398.2 mW

The extra 19.5 mW are the top's own cells, mostly the clock tree's trim and
far-sink buffers and the hold delay cells. The worst path of each mode and
corner is in ``worst-paths.rst``.
