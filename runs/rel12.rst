Run rel12: release 1.2.1
========================

Run rel12 is the release run of release 1.2.1: one ``make signoff
RECORD=--record`` of commit ``cbbe9a0`` from a clean clone with an empty
build folder (8 threads a stage), started at 18:26 UTC on 2026-12-23,
then ``make release`` and ``make grid-drop`` beside the own checks in the
same build, and ``make views`` after ``make release``, all on that commit.
Against run rel11 (``f94f787``, release 1.2) it adds the ECO second pass's
margins step and setup step (trials eco-h1 to eco-h7, ``margins.rst``);
the RTL, the partition's flow, the top's flow up to the ECO and the ECO's
first pass are rel11's. Its ECO's first pass logs the same ``ECO``,
``Window`` and ``worst slack`` lines as rel11's, and its second pass the
same lines as trial eco-h7 (compared line by line), so rel12's figures
are eco-h7's. ``make signoff`` ended its top's sign-off at 22:59.

The top's routed layout after its ECO is pictured in
``jacksmelt_rel12_routed.png``, and without its grid and upper layers in
``jacksmelt_rel12_plan.png`` (``make picture`` within ``make release``).

Flow
----

The top's tree step (rel12-top), as rel11's::

    Partition clock pins: 1.743 1.743 1.715 1.725 ns after sizing 4 pin buffers (sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8)
    Sample clock leaves: arrivals 3.576 to 4.022 ns, skew 0.445 ns

The ECO: the first pass as rel11's (287 instances new, resized or moved,
group 0 0.528 ns in its view), then the second pass::

    Window before this pass: group 0 0.521 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO: 19 drive-1 outputs over 0.4 ns of slew on paths under 0.15 ns
    ECO: 52 drive-1 cells with a drive-2 twin on paths under 0.12 ns
    worst slack max 0.076
    worst slack min 0.102
    Window after this pass: group 0 0.521 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO: 91 instances new, resized or moved

Sign-off
--------

Both levels give SIGNOFF PASS::

    SIGNOFF PASS channelizer: 31 passed; not applicable: rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 4700 s
    figures: ... power_mw=356.49 period_ns=7.518 setup_slack_ns=0.12251 ...
    SIGNOFF PASS jacksmelt: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - rel12-signoff-chan
     - SIGNOFF PASS, 31 passed
     - as rel11-signoff-chan: setup +0.129 ns (func, slow), hold +0.032 ns
       (func, fast); IR 0.173%; 75.19 mW; mutants 100% and 80%
   * - rel12-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel12-signoff-top
     - SIGNOFF PASS, 32 passed (rebuilt, record not applicable)
     - setup at the slow corner +0.123 ns in func, +4.141 ns in shift,
       +0.453 ns in capture; hold at the slow corner +0.211 ns (func),
       +0.275 ns (shift), +0.204 ns (capture), +0.165 ns typical and
       +0.098 ns fast (capture; func and shift +0.102 ns); port register
       skew 0.175 ns (slow), 0.144 ns (typical), 0.121 ns (fast) in func on
       ``clk``, 0.237 ns (slow) in capture on ``tck``; electrical met at
       every corner; IR 0.948% (VDD) and 0.828% (VSS); 356.49 mW against
       the 370 mW goal; mutants 90% and 85%; DRC (4,700 s), LVS, antenna,
       equivalence, gate-level bench, crossings and frozen tables pass
   * - rel12-signoff-top-shift
     - power and ir passed
     - 35.66 mW with each partition at its shift-load power; IR 0.132% (VSS)
   * - rel12-grid-chan, rel12-grid-top, rel12-grid-top-shift
     - PASS
     - 0.188% (partition), 0.984% (top, functional, VDD at ``u_chan1``), 0.232% (top, shift), as in rel11

Figures of the top
------------------

Clock power: ``scripts/clock_power.py`` on rel12's routed top and
sign-off's power of each instance. Arrivals: ``make clock-arrivals`` on
rel12's exports. Hold buffers: the top's final netlist's instances named by
the resizer's hold repair (``hold``), the ECO's hold step (``eco_hold``),
its reset removal step (``eco_reset``) and the margins step's hold step
(``eco_slow_hold``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - Release 1.2 (rel11)
     - rel12
     - Target
   * - Clock network power, functional load, typical
     - 58.42 mW
     - 17.60 mW in 1,843 cells
     - 17.61 mW in 1,845 cells
     - at most 29 mW
   * - Total functional power, typical
     - 398.75 mW
     - 356.48 mW
     - 356.49 mW (goal passes)
     - at most 370 mW
   * - Shift power, typical
     - 43.75 mW
     - 35.66 mW
     - 35.66 mW
     - no higher
   * - ``clk`` at its latest top register, slow
     - 6.506 ns
     - 3.808 ns
     - 3.808 ns, at ``u_fold_engine.product_second[0][4]``
     - at most 4.0 ns
   * - ``ring_clk`` at its latest register, slow
     - 5.504 ns
     - 2.927 ns
     - 2.928 ns
     - no later
   * - ``tck`` at its latest register, slow, capture
     - 7.590 ns (top), 8.159 ns (partitions)
     - 4.844 ns (top), 4.749 ns (partitions)
     - 4.844 ns (top), 4.749 ns (partitions)
     - no later
   * - Group 0 in shift, shift phase script, slow and fast
     - 0.498 ns, 0.311 ns
     - 0.525 ns, 0.315 ns
     - 0.525 ns, 0.314 ns
     - at most 0.5 ns
   * - Setup at the slow corner, func, shift, capture
     - +0.102, +4.138, +0.345 ns
     - +0.047, +4.141, +0.303 ns
     - +0.123, +4.141, +0.453 ns
     - no lower
   * - Hold, worst of every mode, fast and slow
     - +0.066, +0.180 ns
     - +0.099, +0.108 ns
     - +0.098, +0.204 ns
     - no lower
   * - Port register skew, slow, func and capture
     - 0.212, 0.325 ns
     - 0.222, 0.235 ns
     - 0.175, 0.237 ns
     - no higher
   * - Hold buffers in the top's final netlist
     - 2,340
     - 940 (911, 19 and 10)
     - 950 (911, 19, 10 and 10)
     -

Every target but group 0's window is met in rel12.

Own checks
----------

Every own check passes on rel12's exports (``make signoff`` ended at 23:44): the four-state reset, scan shift through the partition's 4 chains and all 20 chains, the scan inputs, the chains (4 x 1,168 at the top, 662 and 663 in the partition; ``doc/jacksmelt.chains`` regenerated, unchanged), flat timing (setup +0.123 ns func slow, every net annotated), the shift phases (group 0 0.525 ns slow, 0.314 ns fast; each partition group 0.457 ns slow, 0.207 ns fast) and the IR sum (0.1729% + 0.9484%). ``make clock-arrivals``: ``clk`` at the first cell inside each partition 1.623, 1.624, 1.542 and 1.571 ns slow (within 0.082 ns), 0.726 to 0.727 ns fast; in capture ``tck`` at the partitions' ``test_clk`` pins 2.301, 2.062, 1.763 and 1.822 ns slow, 0.538 ns apart, as in rel11.

Release bars and views
----------------------

``make release`` (22:59 to 23:33, beside the own checks): ``SIGNOFF PASS channelizer: 32 passed; not applicable: rebuilt, levels`` and ``SIGNOFF PASS jacksmelt: 33 passed; not applicable: rebuilt``, with ``make views`` and ``make picture`` (exit 0). ``make grid-drop`` (22:59 to 23:07): PASS DROP PASS at both levels and both top loads (0.188%, 0.984%, 0.232%). The script's second ``make release``, ``make grid-drop`` and ``make views`` after ``make signoff`` ended with exit 0 at 00:18.
