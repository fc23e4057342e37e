Run rel11: release 1.2
======================

Run rel11 is the release run of release 1.2: one ``make signoff
RECORD=--record`` of commit ``f94f787`` from a clean clone with an empty
build folder (8 threads a stage), started at 05:11 UTC on 2026-12-23,
then ``make release``, ``make grid-drop`` and ``make views`` in the same
build, all on that commit. Against run rel9 (``aa27f8b``) it adds the
ECO's second pass on the first pass's own sign-off parasitics, the reset
ports' removal step and the second pass's hold repair to 0.1 ns
(``rel9.rst``). Its flow before the ECO is rel9's, and its ECO logs the
same lines as trial eco-9b (compared line by line: every ``ECO``,
``Window`` and ``worst slack`` line is equal), so rel11's figures are
eco-9b's. ``make signoff`` ended its top's sign-off at 09:36 and its own
checks at 10:35. ``make release`` and ``make grid-drop`` were started
at 09:44 beside the own checks, in the same build, and ``make views`` after
``make release``.

The top's routed layout after its ECO is pictured in
``jacksmelt_rel11_routed.png``, and without its grid and upper layers in
``jacksmelt_rel11_plan.png`` (``make picture`` within ``make release``).

Flow
----

The top's tree step (rel11-top)::

    Partition clock pins: 1.743 1.743 1.715 1.725 ns after sizing 4 pin buffers (sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8)
    Sample clock leaves: arrivals 3.576 to 4.022 ns, skew 0.445 ns
    Balance ring: 5 delay cells, mean latency 4.610 ns, target 4.545 ns
    Window after the leaf trim at global routing: group 0 0.467 ns over 4672 registers at the slow corner, limit 0.500 ns

The ECO, first pass then second::

    ECO: timing before the changes, sign-off parasitics
    worst slack max -0.596
    worst slack min -0.126
    Window after the useful skew trim: group 0 0.528 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO: 4 reset pins under 0.75 ns of removal at the slow corner
    ECO: removal at u_ring_reset.u_sync.u_second_stage/RESET_B 0.337 -> 0.775 ns at the slow corner (sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1)
    ECO: removal at u_ring_reset.u_sync.u_first_stage/RESET_B 0.307 -> 0.826 ns at the slow corner (sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_1)
    ECO pass: timing on the last pass's sign-off parasitics
    worst slack max 0.076
    worst slack min 0.102
    Window after this pass: group 0 0.521 ns over 4672 registers at the slow corner, limit 0.500 ns

Sign-off
--------

Both levels give SIGNOFF PASS::

    SIGNOFF PASS channelizer: 31 passed; not applicable: rebuilt, levels, record
    PASS  slack        57 of 57 items passed, 233 s
    PASS  drc          3 of 3 items passed, 3930 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=356.48 period_ns=7.518 setup_slack_ns=0.046537 hold_slack_ns=0.09865 ...
    SIGNOFF PASS jacksmelt: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - rel11-signoff-chan
     - SIGNOFF PASS, 31 passed
     - setup +0.129 ns (func, slow), hold +0.032 ns (func, fast); IR 0.173%;
       75.19 mW; coverage 98.7% of lines and 98.9% of branches; mutants
       100% and 80% (the layout of releases 1.1 and 1.0)
   * - rel11-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel11-signoff-top
     - SIGNOFF PASS, 32 passed (rebuilt, record not applicable)
     - setup at the slow corner +0.047 ns in func
       (``u_solver.input_select[1]`` to ``u_solver.sum_im[73]``; fold RAM
       1's write data from ``u_fold_engine.product_im[1][1]`` +0.069 ns), +4.141 ns
       in shift, +0.303 ns in capture; hold +0.099 ns at the fast corner
       (capture; func and shift +0.102 ns), +0.143 ns typical, +0.108 ns slow
       (capture); port register skew 0.222 ns (slow), 0.174 ns (typical),
       0.145 ns (fast) in func on ``clk``, 0.235 ns (slow) in capture on
       ``tck``; electrical met at every corner; IR 0.948% (VDD) and 0.828%
       (VSS); 356.48 mW against the 370 mW goal; coverage 97.6% and 96.5%;
       mutants 90% and 85%; DRC, LVS, antenna, equivalence, gate-level bench
       (``FIGURE cycles_per_channel 2.000``), crossings and frozen tables pass
   * - rel11-signoff-top-shift
     - power and ir passed
     - 35.66 mW with each partition at its shift-load power; IR 0.132% (VSS)
       and 0.107% (VDD)
   * - rel11-grid-chan, rel11-grid-top, rel11-grid-top-shift
     - PASS
     - 0.188% (partition), 0.984% (top, functional, VDD at ``u_chan1``),
       0.232% (top, shift), as in rel6

Figures of the top
------------------

Clock power: ``scripts/clock_power.py`` on rel11's routed top and
sign-off's power of each instance. Arrivals: ``make clock-arrivals`` on
rel11's exports (flat, late rising edges, source latency zero, RAMs and
clock gates left out). Hold buffers: the top's final netlist's instances
named by the resizer's hold repair (``hold``), the ECO's hold step
(``eco_hold``) and its reset removal step (``eco_reset``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - rel11
     - Target
   * - Clock network power, functional load, typical
     - 58.42 mW
     - 17.60 mW in 1,843 cells
     - at most 29 mW
   * - Total functional power, typical
     - 398.75 mW
     - 356.48 mW (goal passes)
     - at most 370 mW
   * - Shift power, typical
     - 43.75 mW
     - 35.66 mW
     - no higher
   * - ``clk`` at its latest top register, slow (fast)
     - 6.506 ns
     - 3.808 ns (1.736 ns), at ``u_fold_engine.product_second[0][4]``
     - at most 4.0 ns
   * - ``clk`` at the first cell inside each partition, slow (fast)
     - not measured
     - 1.623, 1.624, 1.543, 1.571 ns, within 0.081 ns (within 0.003 ns)
     - within 0.1 ns (the plan)
   * - ``ring_clk`` at its latest register, slow
     - 5.504 ns
     - 2.927 ns
     - no later
   * - ``tck`` at its latest register, slow, capture
     - 7.590 ns (top), 8.159 ns (partitions)
     - 4.844 ns (top), 4.749 ns (partitions)
     - no later
   * - Group 0 in shift, shift phase script, slow and fast
     - 0.498 ns, 0.311 ns
     - 0.525 ns, 0.315 ns
     - at most 0.5 ns
   * - Setup at the slow corner, func, shift, capture
     - +0.102, +4.138, +0.345 ns
     - +0.047, +4.141, +0.303 ns
     - no lower
   * - Hold, worst of every mode, fast and slow
     - +0.066, +0.180 ns
     - +0.099, +0.108 ns
     - no lower
   * - Port register skew, slow, func and capture
     - 0.212, 0.325 ns
     - 0.222, 0.235 ns
     - no higher
   * - Hold buffers in the top's final netlist
     - 2,340 (the resizer's ``hold`` cells, rebuilt release 1.1 layout)
     - 940 (911, 19 and 10)
     -

In capture, ``tck`` reaches the four partitions' ``test_clk`` pins at
2.301, 2.062, 1.763 and 1.822 ns (first cell inside, slow), 0.538 ns
apart: the tree matches the ``clk`` pins only.

Own checks
----------

Every own check passes on rel11's exports: the four-state reset (3,664 samples, none unknown), scan shift through the partition's 4 chains and all 20 chains, the scan inputs, the chains (4 x 1,168 at the top, 662 and 663 in the partition; ``doc/jacksmelt.chains`` regenerated), flat timing (setup +0.047 ns func slow; reset removal +0.398 ns and more), the shift phases (group 0 0.525 ns slow, 0.315 ns fast; every pair of groups at least 8.894 ns apart) and the IR sum (0.1729% + 0.9483% = 1.1212%, 1.4016% at 1.25 times the load).

Release bars and views
----------------------

``make release``: ``SIGNOFF PASS channelizer: 32 passed; not applicable: rebuilt, levels`` and ``SIGNOFF PASS jacksmelt: 33 passed; not applicable: rebuilt``, with ``make views`` and ``make picture`` (exit 0, 09:44 to 10:19). ``make grid-drop``: GRID DROP PASS at both levels and both top loads (0.188%, 0.984%, 0.232%).
