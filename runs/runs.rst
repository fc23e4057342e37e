Runs
====

Every run that decided something is listed here, newest last. Flow runs
were made with OpenROAD-flow-scripts 26Q2 and the project's hooks at 8
threads unless noted, sign-off runs with ``signoff`` 1.6d. Setup slack is at
the slow corner (1.08 V, 125 C) and hold slack at the worst corner. Flow
figures before routing use placement parasitics, figures from sign-off use
its own extraction. Area is cells and macros, in square micrometres.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 9 9 9 9 8 14

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - chan-place-1
     - channelizer
     - global place
     - -0.393
     - -2.044
     - -0.641
     - not routed
     - not run
     - 909,650 (57.2%)
   * - chan-booth
     - channelizer
     - global place
     - -1.992
     - -45.039
     - -0.631
     - not routed
     - not run
     - 838,785 (58.8%)
   * - chan-place-2
     - channelizer
     - detail place
     - +0.256
     - 0
     - -0.645
     - not routed
     - not run
     - 797,887 (52.1%)
   * - chan-place-3
     - channelizer
     - global place
     - +0.338
     - 0
     - -0.646
     - not routed
     - not run
     - 689,155 (52.1%)
   * - top-place-1
     - jacksmelt
     - global place
     - -31.275
     - -18,727
     - -31.950
     - not routed
     - not run
     - 6,612,338 (81.4%)
   * - top-place-2
     - jacksmelt
     - detail place
     - -4.620
     - -1,950.964
     - -0.882
     - not routed
     - not run
     - 6,514,627 (80%)
   * - chan-cts-1
     - channelizer
     - clock tree
     - +0.068
     - 0
     - +0.061
     - not routed
     - not run
     - 
   * - signoff-chan-1
     - channelizer
     - sign-off
     - -1.250
     - -4.723
     - -0.095
     - 0
     - 0
     - 733,388 (55.5%)
   * - chan-route-4
     - channelizer
     - routed
     - -0.194
     - -0.614
     - +0.026
     - 0
     - 0
     - 688,986 (52.1% at global placement)
   * - signoff-chan-2
     - channelizer
     - sign-off
     - -0.482
     - -2.414
     - +0.034
     - 0
     - 0
     - 736,823 (55.7%)
   * - top-place-3
     - jacksmelt
     - detail place
     - -0.057
     - -0.057
     - before the tree
     - not routed
     - not run
     - 6,508,872 (80.1%)
   * - top-cts-1
     - jacksmelt
     - clock tree
     - -2.65
     - 
     - -1.61
     - not routed
     - not run
     - 
   * - top-route-1
     - jacksmelt
     - global route
     - 
     - 
     - 
     - did not converge
     - not run
     - 
   * - top-place-4
     - jacksmelt
     - detail place
     - -0.825
     - -15.023
     - before the tree
     - not routed
     - not run
     - 6,527,092 (80.3%)
   * - top-cts-2
     - jacksmelt
     - clock tree
     - -1.57
     - 
     - -1.14
     - not routed
     - not run
     - 
   * - top-route-2, top-route-3
     - jacksmelt
     - global route
     - 
     - 
     - 
     - did not converge
     - not run
     - 
   * - top-place-5
     - jacksmelt
     - detail place
     - -0.517
     - -3.239
     - before the tree
     - not routed
     - not run
     - 6,498,677 (71.7%, new die)
   * - top-place-6
     - jacksmelt
     - detail place
     - -1.231
     - -31.164
     - before the tree
     - not routed
     - not run
     - new die, density 0.62
   * - top-place-7
     - jacksmelt
     - detail place
     - -0.156
     - -0.793
     - before the tree
     - not routed
     - not run
     - new die, density 0.72
   * - top-route-5
     - jacksmelt
     - global route
     - 
     - 
     - 
     - 0
     - not run
     - new die, density 0.72
   * - top-route-4
     - jacksmelt
     - global route
     - -2.377
     - 
     - -1.67
     - 0
     - not run
     - 
   * - eco-3
     - channelizer
     - ECO on chan-route-4
     - +0.145
     - 0
     - +0.032
     - 0
     - 0
     - 13 cells resized, 36 moved, 4 delay gates
   * - signoff-chan-3
     - channelizer
     - whole sign-off of eco-3
     - +0.145
     - 0
     - +0.032
     - 0
     - 0
     - SIGNOFF PASS, 30 checks
   * - top-route-6
     - jacksmelt
     - final report (RCX)
     - -1.005
     - -16.418
     - -0.560
     - 0
     - 0 (router)
     - 684,078 (cells), on chan-route-4's views
   * - signoff-top-1
     - jacksmelt
     - whole sign-off of top-route-6
     - -1.479
     - -31.47
     - -5.476
     - 0
     - 0
     - 25 checks passed
   * - eco-top-1
     - jacksmelt
     - ECO on top-route-6
     - -1.160 (flow)
     - -7.512 (flow)
     - -0.208 (flow)
     - 0
     - 0 (router)
     - 346 instances changed
   * - signoff-top-3
     - jacksmelt
     - whole sign-off of eco-top-1
     - -0.295
     - 
     - -0.389
     - 0
     - 0
     - 26 checks passed
   * - eco-top-2
     - jacksmelt
     - second ECO on top-route-6, withdrawn
     - -0.427 (flow)
     - -1.735 (flow)
     - -0.211 (flow)
     - 0
     - 0 (router)
     - 648 instances changed
   * - signoff-top-4
     - jacksmelt
     - sign-off of eco-top-2, stopped after timing
     - -0.454
     - -4.572
     - -0.377
     - 0
     - not run
     - worse than signoff-top-3
   * - signoff-top-5
     - jacksmelt
     - whole sign-off of eco-top-1, configuration of record
     - -0.295
     - 
     - -0.389
     - 0
     - 0
     - SIGNOFF OPEN, 27 passed
   * - chan-grid-3
     - channelizer
     - ECO of the layout with 15 um straps, sign-off parasitics before it
     - -0.506
     - -2.707
     - +0.032
     - 0
     - 0
     - same outline, pins and logic as chan-route-4
   * - signoff-chan-4
     - channelizer
     - whole sign-off of chan-grid-3
     - +0.129
     - 0
     - +0.032
     - 0
     - 0
     - SIGNOFF PASS, 32 passed; IR 0.173% (func), 0.023% (shift, signoff-chan-4-shift)
   * - grid-chan-1, grid-top-1, grid-top-shift-1
     - both
     - static drop after detail placement (``make grid-drop``)
     -
     -
     -
     -
     -
     - 0.188%, 0.834% and 0.216% worst rail against 0.3%, 1.3% and 1.3% (``grid.rst``)
   * - top-grid-1
     - jacksmelt
     - global routing, then final report
     - -0.305, then -1.123
     - -95.976 (final)
     - -1.109, then -0.208
     - 0
     - 0
     - amended grid, partition views of chan-grid-3
   * - top-grid-2
     - jacksmelt
     - global routing
     -
     -
     -
     - GRT-0232
     - not run
     - stopped: congestion after the repair, with 2,225 leaf trim delay cells
   * - eco-top-3
     - jacksmelt
     - ECO of top-grid-1, generic repair
     - -1.561 before, -0.079 after (flow view)
     - -183.061 before
     - -0.595 (flow view)
     - 0
     - 0
     - ir-grid-1 on it: 0.901% (VDD), 0.929% (VSS), 398.2 mW
   * - signoff-grid-1
     - jacksmelt
     - whole sign-off of eco-top-3
     - -0.298
     -
     - -0.547
     - 0
     - 0
     - inputs deleted mid-run by the next ECO; slack, electrical, clocks, LVS, IR read before that
   * - eco-top-4
     - jacksmelt
     - ECO of top-grid-1, generic repair and the last endpoints of signoff-grid-1
     - +0.035 (flow report)
     - 0
     - -0.095 (flow report)
     - 0
     - 0
     -
   * - signoff-top-6
     - jacksmelt
     - whole sign-off of eco-top-4, stopped during DRC
     - -0.186
     -
     - -0.563
     - 0
     - not read
     - a stronger group 0 clock mux broke capture hold
   * - eco-top-5
     - jacksmelt
     - ECO of top-grid-1, layout of record
     - +0.031 (flow report)
     - 0
     - +0.074 (flow report)
     - 0
     - 0
     -
   * - signoff-top-7
     - jacksmelt
     - whole sign-off of eco-top-5
     - -0.182
     - -1.291
     - met
     - 0
     - 0
     - SIGNOFF FAIL, 27 passed, on two stale pending rows
   * - signoff-top-8
     - jacksmelt
     - whole sign-off of eco-top-5, run of record, recorded
     - -0.182
     - -1.291
     - +0.005
     - 0
     - 0
     - SIGNOFF OPEN, 29 passed; IR 0.929%, 398.2 mW; shift-load run signoff-top-7-shift 0.177%, 43.5 mW
   * - views-1
     - both
     - ``make views`` on chan-grid-3 and eco-top-5
     -
     -
     -
     -
     -
     - 26 views under ``build/views``, every view check passed
   * - eco-top-6a
     - jacksmelt
     - trial ECO of top-grid-1: stronger group 0 mux and scan output buffers ahead of the repair
     - -0.201
     - -
     - +0.010
     - 0
     - not run
     - mux load and ``scan_out[0]`` met; a renamed fanout buffer at 332.0 fF
   * - eco-top-6b
     - jacksmelt
     - trial ECO: eco-top-6a and the lane leaves' trim delays as buffers
     - -0.216
     - -
     - +0.001
     - 0
     - not run
     - port register skew 1.071 ns, no gain
   * - eco-top-6d
     - jacksmelt
     - trial ECO: eco-top-6a and useful skew after the repair
     - -0.169
     - -
     - +0.012
     - 0
     - not run
     - 2 setup endpoints left (17 before)
   * - eco-top-6e
     - jacksmelt
     - trial ECO: the committed scripts and a repeater on the lane clock wire
     - -0.433
     - -
     - +0.002
     - 0
     - not run
     - port register skew 0.995 ns; ``scan_in[0]`` func budget broken; every electrical item met
   * - rel1-chan, rel1-eco-chan
     - channelizer
     - release 1.0: flow from an empty build, ECO, views
     - +0.366 (flow report)
     - 0
     - +0.032 (flow report)
     - 0
     - 0
     - same layout as chan-grid-3
   * - rel1-signoff-chan
     - channelizer
     - whole sign-off, release 1.0, recorded
     - +0.129
     - 0
     - +0.032
     - 0
     - 0
     - SIGNOFF PASS, 30 passed; IR 0.173%, 75.19 mW; shift-load run 0.023%, 6.65 mW
   * - rel1-top, rel1-eco-top
     - jacksmelt
     - release 1.0: flow from an empty build and the committed ECO
     - -1.692 (flow report, every group)
     - -4.491
     - +0.022 (flow report)
     - 0
     - 0
     - 570 instances changed by the ECO
   * - rel1-signoff-top
     - jacksmelt
     - whole sign-off, release 1.0, recorded
     - -0.066
     - -0.066
     - +0.012
     - 0
     - 0
     - SIGNOFF OPEN, 30 passed; IR 0.929%, 398.0 mW; shift-load run 0.172%, 43.46 mW
   * - rel1-release-chan, rel1-release-top
     - both
     - ``signoff run --release``
     -
     -
     -
     -
     -
     - partition SIGNOFF PASS (32 passed); top SIGNOFF FAIL (31 passed; slack, clocks)
   * - rel1-views
     - both
     - ``make views``
     -
     -
     -
     -
     -
     - 26 files; one view check fails (top ``tck`` insertion, fast against typical)
   * - rel1-grid-chan, rel1-grid-top, rel1-grid-top-shift
     - both
     - ``make grid-drop``
     -
     -
     -
     -
     -
     - 0.188%, 0.834%, 0.216%
   * - views-corners-1
     - jacksmelt
     - probe: clock arrivals of every ``tck`` register pin at typical and fast, on rel1-views
     -
     -
     -
     -
     -
     - no pin later at fast; the view's typical min clock tree path exceeds its max (``views-corners.rst``)
   * - grt-1
     - jacksmelt
     - trial global route on rel1's tree database, clock nets on Metal4 and Metal5
     -
     -
     -
     - 0
     - not run
     - register clocks 1st to 99th percentile 6.316 to 7.499 ns, against 8.766 to 10.964 ns as in rel1 (``clock-route.rst``)
   * - grt-2
     - jacksmelt
     - trial: grt-1 and the sample clock leaf trim on the global routes
     -
     -
     -
     - 0
     - not run
     - register clocks 6.879 to 7.466 ns, 415 delay cells
   * - route-trim-1
     - jacksmelt
     - trial route stage with the trim ahead of the route hook's repairs
     -
     -
     -
     -
     - not run
     - trim converged (6.928 to 7.525 ns), then EST-0104 in the electrical repair
   * - rel2-chan, rel2-eco-chan
     - channelizer
     - run rel2: flow from an empty build, ECO, views
     - +0.366 (flow report)
     - 0
     - +0.032 (flow report)
     - 0
     - 0
     - netlist identical to rel1's
   * - rel2-signoff-chan
     - channelizer
     - whole sign-off, rel2, recorded
     - +0.129
     - 0
     - +0.032
     - 0
     - 0
     - SIGNOFF PASS, 31 passed (lock compared); IR 0.173%, 75.19 mW; shift-load run 0.023%, 6.65 mW
   * - rel2-top, rel2-eco-top
     - jacksmelt
     - run rel2: flow from an empty build with the clock routing changes, and the ECO
     - -1.919 (flow report, every group)
     - -5.534
     - -0.005 (flow report)
     - 0
     - 0
     - routed before the ECO: -0.704 ns setup, -0.040 ns hold (rel1: -1.123, -0.208)
   * - rel2-signoff-top
     - jacksmelt
     - whole sign-off, rel2, recorded
     - -0.124
     - -0.411
     - -0.007
     - 0
     - 0
     - SIGNOFF OPEN, 30 passed; port register skew 0.622 ns (rel1: 1.055); IR 0.920%, 399.0 mW; shift-load run 0.182%, 43.79 mW
   * - rel2-grid-chan, rel2-grid-top, rel2-grid-top-shift
     - both
     - ``make grid-drop``
     -
     -
     -
     -
     -
     - 0.188%, 0.834%, 0.216% (the same placed databases as rel1)
   * - detour-1
     - jacksmelt
     - probe: the lane clock net routed alone, and the other nets' global routes counted at the channels' junction
     -
     -
     -
     -
     - not run
     - alone 1,065 um straight; with the other nets the horizontal layers are full west of the junction (``clock-route.rst``)
   * - eco-top-7 (probe)
     - jacksmelt
     - probe: rel2's sign-off netlist and parasitics, one mode and corner a session, the named changes
     - +0.080
     - 0
     - +0.055
     - 0
     - not run
     - from -0.124 and -0.007 ns (``eco-top-7.rst``)
   * - eco-top-7
     - jacksmelt
     - ECO stage again in rel2's build with ``eco_worst.tcl`` (sizes and delays), sign-off timing checks only
     - +0.062
     - 0
     - +0.055
     - 0
     - not run
     - slack passes; port register skew unchanged (0.622 ns)
   * - lane-1
     - jacksmelt
     - trial ECO (4 threads) on rel2's routed database with the lane clock branch moved, sign-off timing checks only
     - -0.110
     - -0.110
     - +0.051
     - 0
     - not run
     - port register skew met at every corner (0.280 ns slow); one lane 1 input path missed, fixed by name for rel3
   * - rel3-chan, rel3-eco-chan
     - channelizer
     - run rel3: flow from an empty build, ECO, views
     - +0.366 (flow report)
     - 0
     - +0.032 (flow report)
     - 0
     - 0
     - the same sign-off figures as rel2
   * - rel3-signoff-chan
     - channelizer
     - whole sign-off, rel3, recorded
     - +0.129
     - 0
     - +0.032
     - 0
     - 0
     - SIGNOFF PASS, 31 passed (lock compared); IR 0.173%, 75.19 mW; shift-load run 0.023%, 6.65 mW
   * - rel3-top, rel3-eco-top
     - jacksmelt
     - run rel3: flow from an empty build (routed database identical to rel2's), ECO with ``eco_worst.tcl``
     - -1.916 (flow report, every group)
     - -7.192
     - +0.069 (flow report)
     - 0
     - 0
     - 495 instances new, resized or moved; 1,001 nets routed again
   * - rel3-signoff-top
     - jacksmelt
     - whole sign-off, rel3, recorded
     - +0.052
     - 0
     - +0.055
     - 0
     - 0
     - SIGNOFF PASS, 32 passed; port register skew 0.276 ns (slow); IR 0.919%, 398.8 mW; shift-load run 0.182%, 43.76 mW
   * - rel3-grid-chan, rel3-grid-top, rel3-grid-top-shift
     - both
     - ``make grid-drop``
     -
     -
     -
     -
     -
     - 0.188%, 0.834%, 0.216% (the same placed databases as rel1 and rel2)
   * - rel4-chan, rel4-top, rel4-signoff-chan, rel4-signoff-top
     - both
     - ``make signoff RECORD=--record`` of ``c5cc24b`` again on an untouched clone, empty build
     - +0.052
     - 0
     - +0.055
     - 0
     - 0
     - both SIGNOFF PASS; the top's layout of record byte-identical to rel3's; own checks as rel3
   * - shift-skew-1
     - jacksmelt
     - probe: late clock arrivals of group 0's registers in shift, slow corner, on rel3-signoff-top
     -
     -
     -
     -
     - not run
     - best 0.6 ns window holds 4,571 of 4,672 registers; 55 early, 46 late (``rel3.rst``)
   * - taps-1
     - jacksmelt
     - probe: taps drawn to the die edge on rel3's floorplan, placement and layout of record; floorplan check, grid drop, sign-off grid, power, IR, LVS and DRC
     -
     -
     -
     -
     - 0
     - floorplan check's new tap items fail on rel3, pass with the fingers; placement unchanged; IR 1.01% VDD, 0.93% VSS; LVS, DRC pass (``taps.rst``)
   * - window-1 (probe)
     - jacksmelt
     - probe: 57 trim cell swaps judged on rel3-signoff-top's netlist and parasitics, one mode and corner a session
     - +0.080
     -
     - +0.065
     -
     - not run
     - group 0 within 0.498 ns (slow) and 0.311 ns (fast), from 0.916 and 0.382 (``window.rst``)
   * - window-1 (trial)
     - jacksmelt
     - trial: the top's ECO on rel3's routed database with ``eco_worst_shift.tcl`` (4 threads); sign-off parasitics, slack, clocks, electrical; shift phase script
     - +0.102
     -
     - +0.066
     - 0
     - not run
     - every item PASS; shift phases PASS, group 0 0.498 / 0.311 ns; port register skew 0.325 ns; lane branch 985.5 um (``window.rst``)
   * - rel5-chan, rel5-top, rel5-signoff-chan, rel5-signoff-top
     - both
     - ``make signoff RECORD=--record``, ``make grid-drop``, ``make release`` of ``b7c871b`` (the taps without the window swaps) on a clean clone, empty build; fallback
     - +0.052
     - 0
     - +0.055
     - 0
     - 0
     - both SIGNOFF PASS, release bars PASS; IR 1.01% / 0.93%; own checks pass but shift phases (0.916 ns); not the release (``rel6.rst``)
   * - rel6-chan, rel6-top, rel6-signoff-chan, rel6-signoff-top, rel6-release-chan, rel6-release-top
     - both
     - release 1.1: ``make signoff RECORD=--record``, ``make grid-drop``, ``make release`` of ``41a4ea6`` on a clean clone, empty build
     - +0.102
     - 0
     - +0.066
     - 0
     - 0
     - both SIGNOFF PASS and release bars PASS; every own check passes, shift phases 0.498 / 0.311 ns; IR 1.011% / 0.930% (``rel6.rst``)
   * - base-1, base-1-power
     - jacksmelt
     - release 1.1's flow files rebuilt at ``3964933`` (8 threads); sign-off's power check with the partition at its own 75.193 mW (chan-signoff-7, SIGNOFF PASS, 32 checks)
     -
     -
     -
     - 0
     -
     - 398.75 mW and 58.42 mW clock, rel6's figures; clock network by class (``tree.rst``)
   * - tree-1 to tree-13 (trials)
     - jacksmelt
     - the sample clock tree alone on the placed top, no repair (2 threads)
     -
     -
     -
     -
     -
     - latest register 7.87 -> 4.24 ns (estimates), clock probe 42.0 -> 10.6 mW (``tree.rst``)
   * - cts-1, cts-2 (trials)
     - jacksmelt
     - the top's tree stage with the new tree (4 threads)
     - +0.003
     - 0
     - +0.103
     -
     -
     - latest register 4.046 ns, group 0 0.494 / 0.273 ns (estimates) (``tree.rst``)
   * - route-1, route-2 (trials)
     - jacksmelt
     - routing of cts-1 (stopped at the leaf trim's cell list) and of cts-2 (8 threads)
     - +0.062
     - 0
     - +0.047
     - 0
     -
     - route-1 stopped; route-2 routed, leaf trim 407 cells (``tree.rst``)
   * - eco-1, eco-2, eco-2-signoff (trials)
     - jacksmelt
     - the ECO by query on route-2 (eco-1 stopped on a pin name), sign-off's parasitics, slack, clocks, electrical and power checks (4 threads)
     - +0.044
     - 0
     - +0.060
     - 0
     -
     - 357.74 mW, clock 18.88 mW; electrical FAIL (fanout 16 at a clock root); shift phase script FAIL, group 0 0.844 / 0.565 ns, pairs at least 8.332 ns (``tree.rst``)
   * - window-2, window-3 (probes)
     - jacksmelt
     - ring registers and outlying leaves of group 0 on eco-2's sign-off parasitics
     -
     -
     -
     -
     -
     - no ring step; leaf trim 0.859 -> 0.736 ns (``tree.rst``)
   * - rel7-chan, rel7-top, rel7-signoff-chan, rel7-signoff-top
     - both
     - ``make signoff RECORD=--record`` of ``484a1e5`` (the new top clock tree) on a clean clone, empty build, 8 threads
     - +0.048
     -
     - -0.003
     - 0
     - 0
     - partition SIGNOFF PASS (31); top SIGNOFF FAIL, slack only (capture hold, fast, -0.003 ns), 357.71 mW, goal PASS; clock network 18.87 mW; group 0 0.783 ns in the ECO (``rel7.rst``)
   * - rel8-chan, rel8-top, rel8-signoff-chan, rel8-signoff-top
     - both
     - ``make signoff RECORD=--record`` of ``08b1030`` (group 0's mux sized at the tree step, branches fed from their own side) on a clean clone, empty build, 8 threads
     - -0.773
     - -32.38
     - +0.027
     - 0
     - 0
     - partition SIGNOFF PASS (31); top SIGNOFF FAIL (30 pass): func setup at the slow corner (91 endpoints, the ECO's drive-1 fanout buffers) and one RAM output at 68.45 fF; 356.29 mW, goal PASS; clock network 17.46 mW; ``clk`` latest register 3.828 ns slow; group 0 0.586 ns in the ECO (``rel8.rst``)
   * - D (trial)
     - jacksmelt
     - rel8's placement, tree step with the partition pin buffers sized, 4 threads, stopped in detailed routing
     -
     -
     -
     -
     -
     - pins 1.743, 1.743, 1.715, 1.725 ns on estimates (spread 0.028 ns, rel8 0.124 ns); group 0 0.467 ns at global routing (``rel8.rst``)
   * - E (trial)
     - jacksmelt
     - as D, with a drive-16 buffer taking group 0's clock to the ring mux, 4 threads, stopped after the tree step
     -
     -
     -
     -
     -
     - the core tree's capture mean fell from 4.545 to 3.868 ns and partitions 2 and 3 came 0.19 and 0.22 ns after their target in capture; not pursued
   * - eco-8a (trial)
     - jacksmelt
     - the ECO of ``aa27f8b`` alone on rel8's routed top; sign-off's parasitics, slack and electrical checks (6 threads)
     - -0.130
     - -0.146
     - +0.027
     -
     -
     - electrical PASS; setup misses at 2 fold RAM write data registers
   * - eco-8b (trial)
     - jacksmelt
     - a second ECO pass (sizes and pin swaps to 0.1 ns, then hold) on eco-8a with eco-8a's sign-off parasitics; the same checks
     - -0.022
     - -0.022
     - +0.028
     -
     -
     - electrical PASS; one endpoint misses setup
   * - eco-8c (trial)
     - jacksmelt
     - as eco-8b with a setup margin of 0.25 ns (91 sizes, 33 pin swaps)
     - -0.122
     - -0.122
     - +0.027
     -
     -
     - electrical PASS; the same endpoint misses setup by more
   * - eco-8d (trial)
     - jacksmelt
     - a third pass (margin 0.1 ns) on eco-8b with eco-8b's sign-off parasitics: 8 pin swaps
     - -0.039
     - -0.039
     - +0.030
     -
     -
     - electrical PASS; the same endpoint, worse than eco-8b; the flow keeps one further pass (``ecb6d10``)
   * - rel9-chan, rel9-top, rel9-signoff-chan
     - both
     - ``make signoff RECORD=--record`` of ``aa27f8b`` (ECO buffers sized by net span, partition pin buffers sized) on a clean clone, empty build, 8 threads; stopped by the session's end in the top's ECO
     -
     -
     -
     -
     -
     - partition SIGNOFF PASS (31); top routed, no sign-off; group 0 0.467 ns at global routing; its routed top kept for the trials below (``rel9.rst``)
   * - rel10
     - both
     - ``make signoff RECORD=--record`` of ``b696901``; stopped in the partition's tree step (no fix for flat timing's removal miss), its script's ``make release`` ran on until 06:39
     -
     -
     -
     -
     -
     - decided nothing (``rel9.rst``)
   * - eco-9a (trial)
     - jacksmelt
     - the ECO of ``b696901`` (both passes) on rel9's routed top; sign-off's parasitics, slack and electrical checks; flat timing, shift phases and clock arrivals on its export
     - +0.044
     - 0
     - +0.032
     -
     -
     - electrical and slack PASS; flat timing FAIL, removal at the ring reset synchronizer -0.055 ns (capture, slow); group 0 0.524 / 0.315 ns; ``clk`` latest top register 3.807 ns slow (``rel9.rst``)
   * - eco-9a2 (trial)
     - jacksmelt
     - as eco-9a with a first reset removal step (0.45 ns in the ECO's view); stopped in the first pass
     -
     -
     -
     -
     -
     - the ECO's view read the synchronizer 0.15 ns above sign-off's; replaced by eco-9b's 0.75 ns
   * - eco-9b (trial)
     - jacksmelt
     - the ECO of ``f94f787`` (reset removal after the trims, second pass hold to 0.1 ns) on rel9's routed top; the same checks
     - +0.047
     - 0
     - +0.099
     -
     -
     - electrical and slack PASS; flat timing PASS, reset removal +0.398 ns and more (``rel9.rst``)
   * - rel11-chan, rel11-top, rel11-signoff-chan, rel11-signoff-top
     - both
     - ``make signoff RECORD=--record`` of ``f94f787`` (reset removal in the ECO, second pass hold to 0.1 ns) on a clean clone, empty build, 8 threads; then ``make release``, ``make grid-drop`` and ``make views`` on the same build: the release run of release 1.2
     - +0.047
     - 0
     - +0.099
     - 0
     - 0
     - SIGNOFF PASS at both levels (31 and 32), 356.48 mW, goal PASS; clock network 17.60 mW; ``clk`` latest top register 3.808 ns slow; every own check PASS; group 0 0.525 / 0.315 ns; release bars PASS (32 and 33) (``rel11.rst``)
   * - rel6-rebuild (probe)
     - both
     - ``make layout-jacksmelt`` of ``41a4ea6`` (release 1.1) on a clean clone, empty build, 8 threads at low priority beside rel11; sign-off's parasitics of both levels; ``make clock-arrivals`` of the branch head on its exports
     -
     -
     -
     -
     -
     - rebuilt 06:39 to 10:25; 2,340 hold cells in the top's final netlist; ``make clock-arrivals``: ``ring_clk`` latest 5.504 ns, ``tck`` 7.590 ns (top) and 8.159 ns (partitions), slow
   * - eco-h1 (trial)
     - jacksmelt
     - the ECO's second pass with the margins step (skew 0.15 ns, recovery 0.42 ns, hold floor 0.1 ns) on rel11's routed top, from rel11's first-pass result and second-pass parasitics; sign-off's electrical, parasitics, slack and clocks checks; flat timing, shift phases and clock arrivals on its exports
     - +0.033
     - 0
     - +0.090
     -
     -
     - electrical, slack and clocks PASS; port register skew 0.173 ns and capture setup +0.568 ns met; capture hold at the slow corner +0.108 ns (the step read the func path's slack), func setup 0.014 ns below rel11 after 31 changed cells (``margins.rst``)
   * - eco-h2 (trial)
     - jacksmelt
     - as eco-h1 with skew 0.17 ns, recovery 0.3 ns, hold floor 0.12 ns and the slack reading mended; the same checks
     - +0.047
     - 0
     - +0.099
     -
     -
     - electrical, slack and clocks PASS; release 1.1's margins met at the slow corner (port register skew 0.175 ns, capture setup +0.441 ns, hold +0.203 ns); every other figure as rel11's; flat timing and shift phases PASS (``margins.rst``)
   * - eco-h3 (trial)
     - jacksmelt
     - as eco-h2 with a setup step after the margins step (drive-4 buffers after drive-1 outputs over 0.5 ns of slew on paths under 0.15 ns, RAM clock drivers over 0.25 ns of slew sized up), 4 threads; the same checks
     - +0.040
     - 0
     - +0.099
     -
     -
     - electrical and slack PASS; the fold RAM write path and the coefficient RAM's read data above +0.11 ns; the input select cone not chosen (the pass's repair left the view reading it above 0.15 ns), +0.040 ns (``margins.rst``)
   * - eco-h4 (trial)
     - jacksmelt
     - the setup step before the pass's repair; stopped in detailed routing
     -
     -
     -
     -
     -
     - every buffer read as a loss before the repair and was taken out; decided the order (``margins.rst``)
   * - eco-h5 (trial)
     - jacksmelt
     - outputs chosen before the repair, buffered after it; the same checks
     - +0.076
     - 0
     - +0.099
     -
     -
     - electrical and slack PASS; the cone's other branch (``u_solver.model[46]``) behind a drive-1 AOI at 0.42 ns of slew left at +0.076 ns (``margins.rst``)
   * - eco-h6 (trial)
     - jacksmelt
     - as eco-h5 with a slew threshold of 0.4 ns (19 outputs); the same checks, then a whole sign-off of its result
     - +0.099
     - 0
     - +0.099
     -
     -
     - electrical and slack PASS; func setup +0.099 ns at ``u_solver.model[46]``, 0.003 ns short of release 1.1's +0.102 ns; every margin of release 1.1 else met; whole sign-off of its result SIGNOFF PASS, 33 checks (``margins.rst``)
   * - eco-h7 (trial)
     - jacksmelt
     - as eco-h6, and drive-1 cells with a drive-2 twin on paths under 0.12 ns sized up after the repair; sign-off's electrical, parasitics, slack and clocks checks, flat timing, shift phases
     - +0.123
     - 0
     - +0.098
     -
     -
     - electrical, slack and clocks PASS; every setup, hold and port skew target of release 1.2 met (group 0's window not); flat timing and shift phases PASS; no whole sign-off (``margins.rst``)
   * - rel12
     - both
     - release 1.2.1: ``make signoff RECORD=--record`` of ``cbbe9a0`` from a clean clone, then ``make release``, ``make grid-drop`` and ``make views``
     - +0.123
     - 0
     - +0.098
     -
     - clean
     - SIGNOFF PASS at both levels (31 and 32 checks) and in the release bars (32 and 33); every own check PASS; every target of release 1.2 met but group 0's window (0.525 ns slow, 0.314 ns fast) (``rel12.rst``)
   * - window-edges-1 (probe)
     - jacksmelt
     - group 0's window read by leaf on rel11's first-pass result, then the edge step in session, 4 threads
     -
     -
     -
     -
     -
     - the latest 5 registers behind a drive-8 leaf on a slow drive-4 parent, about 70 early leaves within 0.03 ns of the body; a drive-1 trim cell no later than drive-2; the second version 0.480 ns in session (``window-edges.rst``)
   * - eco-w1 (trial)
     - jacksmelt
     - both ECO passes on rel11's routed top, the first with the window edge step (goal and keep limit 0.48 ns), 4 threads; sign-off's electrical, parasitics, slack and clocks checks, flat timing, shift phases, then a whole sign-off at 6 threads
     - +0.132
     - 0
     - +0.101
     -
     -
     - electrical, slack and clocks PASS; group 0 0.488 ns slow, 0.315 ns fast; every target of release 1.2 that these checks measure met; flat timing and shift phases PASS; whole sign-off of its result SIGNOFF PASS, 33 checks, 356.39 mW (``window-edges.rst``)
   * - rel13
     - both
     - release 1.2.2: ``make signoff RECORD=--record`` of ``f34a1e5`` (the window edge step) from a clean clone, then ``make release``, ``make views`` and ``make grid-drop``; a new, faster machine
     - +0.132
     - 0
     - +0.101
     -
     - clean
     - SIGNOFF PASS at both levels (31 and 32 checks) and in the release bars (32 and 33); every own check PASS; every target of release 1.2 met, group 0's window 0.488 ns slow and 0.315 ns fast (``rel13.rst``)
   * - antenna-chan-1, antenna-chan-2, antenna-chan-kit (probes)
     - channelizer
     - the strict antenna copy of the kit's deck on rel13's partition alone, deep and flat, and the kit's own deck
     -
     -
     -
     -
     -
     - strict: 2 gates at 256.2 (history RAM ``A_ADDR[7]``), 2 at 202.4 (input ``wt_data[2]``, no driver alone), the same in both modes; kit's deck: the 2 at 202.4 only (``antenna-strict.rst``)
   * - antenna-top-1, antenna-top-2, antenna-clip-1 (probes)
     - jacksmelt
     - the strict antenna check on rel13's top before and after its ECO (deep), and on a flat clip round a partition input
     -
     -
     -
     -
     -
     - FAIL: the partitions' history RAM ``A_ADDR[7]`` net at 256.2; the coefficient RAM's address net at 201.2 stands; the partitions' ``wt_data[2]`` not flagged at the top (``antenna-strict.rst``)
   * - antenna-fix-1 (trial)
     - channelizer
     - the partition's flow with a diode beside each driven RAM input before global routing (130 diodes), ECO, sign-off, 8 threads
     - -0.186
     -
     - -0.019
     -
     - clean
     - strict antenna check PASS (no gate at 200); SIGNOFF FAIL, 30 passed, slack and record failed (setup 4 endpoints in FFT stage 2, hold at the history RAM's ``B_REN``; the record check compares with release 1.2.2's figures); DRC and LVS pass; the top laid out on it is clean by the strict check before its ECO, whose first pass left group 0 at 0.561 ns; not kept (``antenna-strict.rst``)
   * - rtl-repairs (bench and own check)
     - jacksmelt
     - the bench's new runs ``test=races``, ``test=unreached_bins`` and ``test=fold_load`` and ``make ring-resets`` on release 1.3's RTL and on the RTL of ``e8f4766``
     -
     -
     -
     -
     -
     - every new test fails on the previous RTL (10 errors, 10 errors, the fold assertion; 587 of 680 trials) and passes on the repaired one (``rtl-repairs.rst``)
   * - top-r1 (trial)
     - jacksmelt
     - the top on the repaired RTL of ``ee88ed3``, flow to the ECO
     -
     -
     -
     -
     -
     - the ECO stopped in its window trim (``invalid command name "NULL"``, a ring delay gate's name already in use); mended in ``8b7f92c`` (``rel14.rst``)
   * - rel14-first, rel14-second, rel14-third (attempts)
     - both
     - release 1.3's run before its repairs of the flow and RTL: ``4bd21e4`` (stopped in the ECO, as top-r1), ``8b7f92c`` (top sign-off), ``bcc4d67`` (top sign-off)
     - -0.089, -0.013
     -
     -
     -
     -
     - partition SIGNOFF PASS each time; the top missed setup at ``u_timebase.output_time[37]`` (-0.089 ns) and then at ``u_fold_engine.saturated[2]`` (-0.013 ns); mended in ``bcc4d67`` and ``8db8e6b`` (``rel14.rst``)
   * - w2 (trial)
     - jacksmelt
     - a window trim in the ECO's second pass on ``bcc4d67``, 6 threads, stopped after that pass
     -
     -
     -
     -
     -
     - group 0 0.525 to 0.506 ns in the pass's view; not kept (``rel14.rst``)
   * - rel14
     - both
     - release 1.3: ``make signoff RECORD=--record`` of ``8db8e6b`` in the clean clone of the attempts, then ``make release`` and ``make grid-drop``
     - +0.136
     - 0
     - +0.095
     -
     - clean
     - SIGNOFF PASS at both levels (30 and 31 checks) and in the release bars (31 and 32); own checks PASS but flat timing (partition budgets, up to 4.222 ns against 4.0 ns) and the strict antenna check; group 0's window 0.535 ns slow, 0.369 ns fast (``rel14.rst``); pictured in ``jacksmelt_rel14_plan.png`` and ``jacksmelt_rel14_routed.png``
   * - p2 (trial)
     - jacksmelt
     - the second pass's window, budget and diode steps in a session on rel14's first-pass result and its sign-off parasitics, 8 threads, no routing
     -
     -
     -
     -
     -
     - group 0 0.537 to 0.454 ns slow (0.337 ns fast), worst partition pin 4.273 to 3.717 ns outside, 39 diodes, in the pass's view (``rel15.rst``)
   * - rel15
     - both
     - release 1.3.1: the top's ECO of ``5a8b98e`` on rel14's routed top in rel14's clone, then both levels' sign-off (``RECORD=--record``), the own checks, ``make release`` and ``make grid-drop``
     - +0.144
     - 0
     - +0.095
     -
     - clean
     - SIGNOFF PASS at both levels (30 and 31 checks) and in the release bars (31 and 32); every own check PASS but the strict antenna check at the partition's history RAM net; flat timing's worst boundary 3.709 ns; group 0's window 0.456 ns slow, 0.338 ns fast (``rel15.rst``); pictured in ``jacksmelt_rel15_plan.png`` and ``jacksmelt_rel15_routed.png``
   * - rel15-clean
     - both
     - ``make CORES=8 signoff`` of ``5a8b98e`` in a second clean clone with an empty ``build/``
     - +0.144
     - 0
     - +0.095
     -
     - clean
     - the same partition and top layouts as rel15 (same netlist and DEF digests), SIGNOFF PASS at both levels (31 and 32 checks, the record included), the same own check results (``rel15.rst``)
   * - p3 (trial)
     - jacksmelt
     - the second pass with its two budget helpers merged into the pass's own, in a session on rel15's first-pass result, 8 threads, no routing
     -
     -
     -
     -
     -
     - the same 119 lines of decisions as rel15's second pass (window, recovery, budget and diode steps)
   * - rel16-chan-1
     - channelizer
     - flow with the RAM diodes placed at the floorplan, without the follow step, to global routing; stopped
     -
     -
     -
     -
     -
     - ``rams/diodes`` failed on the placed database: 4 of 130 RAM inputs buffered by the placer's repair, their diodes left on the net before the buffer (``rel16.rst``)
   * - rel16-chan-2
     - channelizer
     - flow with the follow step (``266d0d2``), from the floorplan
     - -0.003 (global route)
     - 
     - +0.119 (global route)
     - 
     - clean
     - diodes joined again after placement (4), the tree's repair (120) and global routing (2); the ECO stage stopped at sign-off's parasitics, net ``_10902_`` open in OpenRCX's network (``rel16.rst``)
   * - rel16-chan-3
     - channelizer
     - ECO stage with the opens step (``90f5ceb``), then sign-off (stopped)
     - +0.372 (flow)
     - 0
     - +0.085 (flow)
     -
     - clean
     - ``_10902_`` routed again and extracted whole; sign-off's clocks check failed at one register clock pin, 161.5 ps at typical against 150 ps
   * - rel16-chan
     - channelizer
     - ECO stage with the clock slew step (``c03b55c``), in a second worktree; its results copied into the build
     - -0.014 before, +0.372 after (flow)
     - 0
     - +0.081 before, +0.085 after (flow)
     -
     - clean
     - one register clock pin buffered (194.3 ps slow); the views of all three corners differ from rel16-chan-3's by a few ps, so the top was laid out again from synthesis
   * - rel16-signoff-chan
     - channelizer
     - ``make signoff`` of ``c03b55c`` (``RECORD=--record``)
     - +0.144
     - 0
     - +0.088
     -
     - clean
     - SIGNOFF PASS, 31 checks; 74.48 mW, IR 0.163% (shift load 6.70 mW, 0.023%); floorplan check 26 of 26 with ``rams/diodes`` (130 inputs, farthest diode 29.9 um)
   * - rel16-top
     - jacksmelt
     - top from synthesis on rel16-chan's views, then its ECO (``78dfb9b``)
     - +0.029 (global route)
     -
     - +0.041 (global route)
     -
     - clean
     - 359 RAM diodes; detailed routing clean after 17 iterations; window 0.728 ns before the ECO, 0.495 ns after its first pass, 0.496 ns slow and 0.278 ns fast after its second
   * - rel16-release-chan
     - channelizer
     - ``signoff run --release`` on rel16's partition
     -
     -
     -
     -
     - clean
     - SIGNOFF PASS, 32 checks, the record included
   * - rel16-signoff-top
     - jacksmelt
     - ``signoff run signoff/jacksmelt.toml -j 10 --record`` on rel16-top, and its shift-load run
     - +0.113 (flat timing, func)
     - 0
     - +0.088 (flat timing, fast)
     -
     - not finished
     - every check but DRC passed, DRC still running at landing, verdict not recorded; shift load 35.99 mW, IR 0.112% and 0.139% (``rel16.rst``); pictured in ``jacksmelt_rel16_plan.png`` and ``jacksmelt_rel16_routed.png``
   * - rel16 own checks
     - both
     - each own check's make target on rel16's exports
     -
     -
     -
     -
     -
     - every own check run passes but the strict antenna check: 8 gates over 220 at the top, worst 475.1 (``antenna-strict.rst``); the IR sum not run
   * - rel17-chan-1
     - channelizer
     - ``make signoff`` in a clean clone of ``2a99bdd`` (edge diodes), partition from synthesis and its sign-off
     - +0.011 (global route), +0.214 (flow, after the ECO)
     - 0
     - +0.119 (global route)
     -
     - clean
     - 88 edge diodes; sign-off FAIL on slack: -0.187 ns at ``out_sum[15]`` through two weak inverters on 227 and 217 fF (``rel17.rst``)
   * - rel17-chan
     - channelizer
     - partition ECO again on ``c58033d`` (inverters in the weak-driver step), its views
     - -0.294 before, +0.338 after (flow)
     - 0
     - +0.073 before, +0.075 after (flow)
     -
     - clean
     - both inverters sized to ``sg13g2_inv_8``; the top laid out again from synthesis on these views
   * - rel17-signoff-chan
     - channelizer
     - ``make signoff`` of ``c58033d`` (``RECORD=--record``), and its shift-load run
     - +0.114
     - 0
     - +0.081
     -
     - clean
     - SIGNOFF PASS, 30 checks; 74.53 mW, IR 0.169% (shift load 6.71 mW, 0.023%); floorplan check 26 of 26
   * - rel17-release-chan
     - channelizer
     - ``make release-channelizer``
     -
     -
     -
     -
     - clean
     - SIGNOFF PASS, 31 checks
   * - rel17-top
     - jacksmelt
     - top from synthesis on rel17-chan's views, then its ECO (``c58033d``)
     - -0.036 before, +0.064 after its repairs (global route)
     -
     - +0.100 (global route)
     -
     - clean
     - 906 edge diodes, then 102 more in the repairs and ECO passes; detailed routing clean after 13 iterations; window 0.739 ns before the ECO, 0.487 ns after its first pass, 0.492 ns slow and 0.287 ns fast after its second
   * - rel17-signoff-top
     - jacksmelt
     - ``make signoff`` of ``c58033d`` (``RECORD=--record``), and its shift-load run
     - +0.150
     - 0
     - +0.088
     -
     - clean
     - SIGNOFF PASS, 31 checks; 354.78 mW, IR 0.940% (shift load 35.88 mW, 0.141%); floorplan check 45 of 45; pictured in ``jacksmelt_rel17_plan.png`` and ``jacksmelt_rel17_routed.png``
   * - rel17-release-top
     - jacksmelt
     - ``make release-jacksmelt`` after the record was renewed (a first run beside the sign-off failed the record check against release 1.3.1's figures)
     -
     -
     -
     -
     - clean
     - SIGNOFF PASS, 32 checks
   * - rel17 own checks
     - both
     - each own check's make target on rel17's exports
     - +0.114 (flat timing, func)
     - 0
     - +0.081 (flat timing, fast)
     -
     -
     - every own check passes but the strict antenna check at the top: 4 gates over 220, worst 235.9, inside the partitions at ``wt_data[29]``'s delay cell (``rel17.rst``)
   * - rel17-grid-chan, rel17-grid-top, rel17-grid-top-shift, rel17-views
     - both
     - ``make grid-drop`` and ``make views`` on rel17's layouts
     -
     -
     -
     -
     -
     - GRID DROP PASS: 0.183% (partition), 0.979% (top), 0.211% (top, shift); every view of both levels built and checked (``rel17.rst``)

Hold before the clock tree (pre-CTS) is not meaningful and is given only as
the flow printed it. The top's utilization counts the four partitions as
macros.

Mutant runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
   * - mutants-top
     - jacksmelt
     - 23 of 30
     - 15 of 20
   * - mutants-top2
     - jacksmelt
     - 26 of 30
     - 15 of 20
   * - mutants-chan
     - channelizer
     - passed
     - 13 of 20
   * - mutants-channelizer-2
     - channelizer
     - 30 of 30
     - 16 of 20
   * - mutants-jacksmelt-2
     - jacksmelt
     - 27 of 30
     - 17 of 20

Records
-------

Each run that decided something has a record in this folder: the first and
second sign-off of the partition (signoff-chan-1, signoff-chan-2), the four
partition routes (chan-route-1 to chan-route-4), the partition's ECO and its
sign-off (eco-chan, covering eco-1 to eco-4 and signoff-chan-3), the top's
placement, clock tree, routing, ECO and sign-off runs of the first pass
(top-place-3 to signoff-top-5, in ``top.rst``), the top's timing fixes
(``top-timing.rst``), the amended grid and the partition laid out again
(``grid.rst``), and the top laid out again on it (top-grid-1 to
signoff-top-7, in ``top-grid.rst``), the trial ECOs on the top's last
misses (eco-top-6a to eco-top-6e, in ``eco-top-6.rst``), release 1.0
(``release.rst``), the view corner probe (``views-corners.rst``), the
top's clock wires at global routing and the lane net's detour (grt-1,
grt-2, route-trim-1 and detour-1, in ``clock-route.rst``), run rel2
(``rel2.rst``), the top's last endpoints and the lane branch move
(eco-top-7 and lane-1, in ``eco-top-7.rst``), runs rel3 and rel4 with probe
shift-skew-1 (``rel3.rst``), the taps at the die edge (taps-1, in
``taps.rst``), group 0's shift window (window-1, in ``window.rst``) and
runs rel5 and rel6, whose layouts are those of record (``rel6.rst``). The
top's new clock tree for release 1.2 has its trials, the breakdown of
release 1.1's clock power and the window guard's probes in ``tree.rst``,
its first whole run in ``rel7.rst``, and its second, with the trials that
followed it, in ``rel8.rst``, run rel9 and its ECO trials in ``rel9.rst``,
release 1.2's run rel11 in ``rel11.rst``, the trials of the ECO's
margins step on rel11's routed top in ``margins.rst``, release 1.2.1's run
rel12 in ``rel12.rst``, the window edge step's probe and trial in
``window-edges.rst``, release 1.2.2's run rel13 in ``rel13.rst``, the
strict antenna check's probes in ``antenna-strict.rst``, the RTL repairs'
tests in ``rtl-repairs.rst``, release 1.3's run rel14 with its attempts
and trial w2 in ``rel14.rst``, and release 1.3.1's run rel15 with trial p2
in ``rel15.rst``. The
worst paths of the runs of record are in ``worst-paths.rst``. The placed top
is pictured in ``jacksmelt_placed.png`` (top-place-3), the routed top after
its ECO in ``jacksmelt_routed.png`` and, with its grid and upper routing
hidden, in ``jacksmelt_plan.png`` (both rel6-eco-top), the placed partition in ``channelizer_placed.png``
(chan-place-3 flow settings, rerun with chan-route-4) and the routed
partition after its ECO in ``channelizer_routed.png`` (chan-grid-3).
Excerpts of the own checks' reports are in ``checks.rst``.

CI run
------

``bash .ci/run`` on a clean clone of commit 6dd66ea, with 6 cores on a
loaded machine, passed all nine steps (bench with coverage and mutants at
both levels, the 64-channel run, the partition's flow through global
placement, early sign-off and floorplan checks at both levels) in 1,350 s.
A second run on commit c2068a6, with the reset check added and 8 cores,
passed all ten steps in 908 s, and a third on commit 4c28aa9, with the die
derived again, in 867 s, and a fourth on commit 13b7cf6, with the top's
placement density at 0.72, in 993 s. A fifth, on commit 1febbe6 with the
top's ECO stage, the new constraints and the bench's test-mode assertion
switch, passed all ten steps in 1,033 s at 5 cores with an empty HOME. In the session of release 1.0, it passed all ten steps on commit
``bf5fd3c`` (the release's ECO scripts) in 1,269 s at 4 cores beside the
release run, on commit ``1a96a96`` (the release records) in 816 s at
8 cores, and on commit ``db0ee47`` (the sign-off target's prerequisite) in
737 s at 8 cores. In the session of run rel2, it passed all ten steps on
commit ``e8f8f0b`` (the route hook and ECO of rel2) in 829 s at 6 cores,
beside the rel2 run. It passed all ten steps again on commit ``0438e66`` (the
records of rel2) in 855 s at 8 cores; the commits after it change records
only.
In the session of run rel3, it passed all ten steps on commit ``8514d22``
(the records of rel3, whose flow files are those of ``c5cc24b``) in 819 s at
6 cores with an empty HOME, beside run rel4.
In the session of release 1.1, it passed all ten steps on commit
``41a4ea6`` (the commit of run rel6, with the new taps, the floorplan check's
tap items, the lane branch guard and the window swaps) in 761 s at 4 cores
with an empty HOME, beside runs rel5 and rel6, and again on commit
``7746ae2`` (the records of release 1.1) in 558 s at 8 cores with an empty
HOME; the commits after it change records only.
In the session of run rel8, it passed all ten steps on commit ``9639de0``
(the records of rel8, with the ECO's second pass of ``ecb6d10``) in 1,958 s
at 6 cores with an empty HOME, beside run rel9; the commit after it changes
records only. In the session of release 1.2, it passed all ten steps on
commit ``666fc7d`` (the clock arrivals script, its ``make`` target and the
records of rel9, two commits after the release commit ``f94f787``) in
2,846 s at 6 cores with an empty HOME, beside run rel11; the commits after
it change records and documents only. After release 1.2, it passed all ten
steps on commit ``d8c2348`` (the ECO's margins step and the records of
trials eco-h1 and eco-h2) in 1,542 s at 6 cores with an empty HOME, beside
the trials; the CI does not reach the top's ECO. It passed all ten steps
again on commit ``a5ea06a`` (the setup step and the records of trials
eco-h3 to eco-h6) in 2,131 s at 6 cores with an empty HOME, beside
trials eco-h6 and eco-h7. It passed all ten steps on commit ``b9a465a``
(the window edge step and the records of trial eco-w1) in 1,859 s at 6
cores with an empty HOME, beside run rel12. In the session of release 1.2.2, on a new machine with ``signoff``
1.6d, it passed all ten steps on commit ``f34a1e5`` (the release commit)
in 1,100 s at 6 cores with an empty HOME, beside run rel13, and on commit
``1fa0512`` (the strict antenna check and release 1.2.2's records) in
1,232 s at 6 cores with an empty HOME, beside trial antenna-fix-1; the
commits after it change records, the strict check's default mode and its
``make`` target, none of which the CI runs.
In the session of release 1.3, it passed eleven steps (the ring reset
check added) on commit ``8b7121a`` in 1,561 s at 4 cores with an empty
HOME, beside run rel14, and on commit ``73241a2`` (release 1.3's RTL and
records) in 1,077 s at 8 cores with an empty HOME; the commits after it
change records only.
In the session of release 1.3.1, it passed eleven steps on commit
``5a8b98e`` (the new second ECO pass) in 1,035 s at 6 cores with an empty
HOME, beside run rel15, and on commit ``981d504`` (release 1.3.1's
records) in 1,256 s at 6 cores with an empty HOME, beside run rel15-clean,
and on commit ``d1c1112`` (the second pass's merged helpers) in 1,067 s
at 8 cores with an empty HOME; the commits after it change records only.
In the session of release 1.3.3, it passed eleven steps on commit
``2a99bdd`` (the edge diodes) in 1,850 s at 5 cores with an empty HOME,
beside run rel17, and on commit ``c58033d`` in 2,004 s at 4 cores with an
empty HOME, beside the top's ECO; the commits after it change records
only.
