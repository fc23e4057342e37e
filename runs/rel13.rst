Run rel13: release 1.2.2
========================

Run rel13 is the release run of release 1.2.2: one ``make signoff
RECORD=--record`` of commit ``f34a1e5`` from a clean clone with an empty
build folder (8 threads a stage), started at 01:18 UTC on 2026-12-24,
then ``make release``, ``make views`` and ``make grid-drop`` in the same
build once the top's sign-off line was written (beside the own checks),
all on that commit. Against run rel12 (``cbbe9a0``, release 1.2.1) it adds
the window edge step to the ECO's first pass (trial eco-w1,
``window-edges.rst``); the RTL, the partition's flow and the top's flow up
to the ECO are rel12's. Its tree step logs the same lines as rel12's, its
ECO's first pass the same ``Window`` lines as trial eco-w1, and its second
pass the same lines as eco-w1's, so rel13's figures are eco-w1's, now from
a clean checkout with every check of the release.

The machine was new for this session, and faster: ``make signoff`` took
2 h 35 min (01:18 to 03:53) where rel12 took 5 h 18 min, the top's DRC
2,221 s against 4,700 s.

The top's routed layout after its ECO is pictured in
``jacksmelt_rel13_routed.png``, and without its grid and upper layers in
``jacksmelt_rel13_plan.png`` (``make picture`` within ``make release``).

Flow
----

The top's tree step (rel13-top), as rel12's::

    Partition clock pins: 1.743 1.743 1.715 1.725 ns after sizing 4 pin buffers (sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8)
    Sample clock leaves: arrivals 3.576 to 4.022 ns, skew 0.445 ns

The ECO's first pass, with the edge step::

    Window before the ECO's trims: group 0 0.607 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window trim, pass 1: 664 leaves and the ring, body 3.732 to 4.182 ns, group 0 0.528 ns
    Window trim: 20 of 20 steps kept
    Window edge: clkbuf_leaf_28_u_fold_engine.gated_clk sg13g2_buf_4 to sg13g2_buf_8, parent of branch_leaf_222640 kept, group 0 0.495 ns
    Window: clkbuf_leaf_6_core_clk_regs sg13g2_buf_4 to sg13g2_buf_2, leaf undone, group 0 0.493 -> 0.497 ns, limit 0.500 ns

and the second pass::

    Window before this pass: group 0 0.488 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window after this pass: group 0 0.488 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO: 92 instances new, resized or moved

Sign-off
--------

Both levels give SIGNOFF PASS::

    SIGNOFF PASS channelizer: 31 passed; not applicable: rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 2221 s
    figures: ... power_mw=356.39 period_ns=7.518 setup_slack_ns=0.13197 hold_slack_ns=0.10103 ...
    SIGNOFF PASS jacksmelt: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - rel13-signoff-chan
     - SIGNOFF PASS, 31 passed
     - as rel12-signoff-chan: setup +0.129 ns (func, slow), hold +0.032 ns
       (func, fast); IR 0.173%; 75.19 mW
   * - rel13-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel13-signoff-top
     - SIGNOFF PASS, 32 passed (rebuilt, record not applicable)
     - setup at the slow corner +0.132 ns in func, +4.141 ns in shift,
       +0.457 ns in capture; hold at the slow corner +0.212 ns (func),
       +0.274 ns (shift), +0.204 ns (capture), +0.166 ns typical and
       +0.101 ns fast (capture; func and shift +0.105 ns); port register
       skew 0.177 ns (slow), 0.146 ns (typical), 0.122 ns (fast) in func on
       ``clk``, 0.236 ns (slow) in capture on ``tck``; clock slew 105.89 ps
       of 150 ps; IR 0.948% (VDD) and 0.828% (VSS); 356.39 mW against the
       370 mW goal; DRC (2,221 s), LVS, antenna, equivalence, gate-level
       bench, crossings and frozen tables pass
   * - rel13-signoff-top-shift
     - power and ir passed
     - 35.65 mW with each partition at its shift-load power; IR 0.133% (VSS)
   * - rel13-release-chan, rel13-release-top
     - SIGNOFF PASS, 32 and 33 passed
     - ``make release`` 03:29 to 03:49, beside the own checks
   * - rel13-grid-chan, rel13-grid-top, rel13-grid-top-shift
     - PASS
     - 0.188% (partition), 0.984% (top, functional, VDD at ``u_chan1``), 0.232% (top, shift)

Figures of the top
------------------

Clock power: ``scripts/clock_power.py`` on rel13's routed top and
sign-off's power of each instance. Arrivals: ``make clock-arrivals`` on
rel13's exports. Hold buffers: the top's final netlist's instances named by
the resizer's hold repair (``hold``), the ECO's hold step (``eco_hold``),
its reset removal step (``eco_reset``) and the margins step's hold step
(``eco_slow_hold``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - Release 1.2.1 (rel12)
     - rel13
     - Target
   * - Clock network power, functional load, typical
     - 58.42 mW
     - 17.61 mW in 1,845 cells
     - 17.53 mW in 1,844 cells
     - at most 29 mW
   * - Total functional power, typical
     - 398.75 mW
     - 356.49 mW
     - 356.39 mW (goal passes)
     - at most 370 mW
   * - Shift power, typical
     - 43.75 mW
     - 35.66 mW
     - 35.65 mW
     - no higher
   * - ``clk`` at its latest top register, slow
     - 6.506 ns
     - 3.808 ns
     - 3.754 ns, at ``u_solver.ram_write_data[11]``
     - at most 4.0 ns
   * - ``ring_clk`` at its latest register, slow
     - 5.504 ns
     - 2.928 ns
     - 2.927 ns
     - no later
   * - ``tck`` at its latest register, slow, capture
     - 7.590 ns (top), 8.159 ns (partitions)
     - 4.844 ns (top), 4.749 ns (partitions)
     - 4.803 ns (top), 4.749 ns (partitions)
     - no later
   * - Group 0 in shift, shift phase script, slow and fast
     - 0.498 ns, 0.311 ns
     - 0.525 ns, 0.314 ns
     - 0.488 ns, 0.315 ns
     - at most 0.5 ns
   * - Setup at the slow corner, func, shift, capture
     - +0.102, +4.138, +0.345 ns
     - +0.123, +4.141, +0.453 ns
     - +0.132, +4.141, +0.457 ns
     - no lower
   * - Hold, worst of every mode, fast, typical and slow
     - +0.066, +0.121, +0.180 ns
     - +0.098, +0.165, +0.204 ns
     - +0.101, +0.166, +0.204 ns
     - no lower
   * - Port register skew, slow, func and capture
     - 0.212, 0.325 ns
     - 0.175, 0.237 ns
     - 0.177, 0.236 ns
     - no higher
   * - Hold buffers in the top's final netlist
     - 2,340
     - 950 (911, 19, 10 and 10)
     - 950 (909, 19, 10 and 12)
     -
   * - Partitions' ``clk`` pins, spread, slow and fast
     - not measured
     - 0.082 ns, 0.003 ns
     - 0.088 ns, 0.006 ns
     - at most 0.1 ns (the plan)

Every target of release 1.2 is met in rel13, group 0's window among them.
Func port register skew reads 0.177 ns against rel12's 0.175 ns; the
target compares with release 1.1's 0.212 ns.

Clock power by class (``clock_power.py``, rel13)::

    clock_power: tree buffer  sg13g2_buf_16             226 cells    6.584 mW      87278 um
    clock_power: leaf buffer  sg13g2_buf_4              413 cells    4.522 mW      35088 um
    clock_power: leaf buffer  sg13g2_buf_8              213 cells    2.684 mW      21715 um
    clock_power: tree buffer  sg13g2_buf_2              421 cells    1.445 mW       3086 um
    clock_power: delay cell   sg13g2_dlygate4sd1_1      229 cells    0.914 mW       2250 um
    clock_power: total 17.532 mW in 1844 cells

Own checks
----------

Every own check passes on rel13's exports (``make signoff`` ended at
03:53): the four-state reset (3,664 samples, none unknown), scan shift
through the partition's 4 chains and all 20 chains, the scan inputs, the
chains (4 x 1,168 at the top, 662 and 663 in the partition;
``doc/jacksmelt.chains`` regenerated with rel13's names, the chains
unchanged), flat timing (setup +0.129 ns func slow, every net annotated),
the shift phases (group 0 0.488 ns slow, 0.315 ns fast; every pair of
groups at least 8.896 ns apart) and the IR sum (0.1729% + 0.9483% =
1.1212%, 1.4015% at 1.25 times the load). ``make clock-arrivals``: ``clk``
at the first cell inside each partition 1.622, 1.624, 1.536 and 1.564 ns
slow (within 0.088 ns), 0.721 to 0.727 ns fast; in capture ``tck`` at the
partitions' ``test_clk`` pins 2.301, 2.065, 1.763 and 1.825 ns slow,
0.538 ns apart, as in rel12. ``make views`` (exit 0) wrote every view of
both levels.

The strict antenna check (``make antenna-strict``), added after this
run's commit, was run on rel13's top on its own (``antenna-strict.rst``)
and fails: it is not part of rel13's own checks.
