Run rel7: the whole flow of the new top clock tree
=================================================

Run rel7 is one ``make signoff RECORD=--record`` of commit ``484a1e5`` from
a clean clone with an empty build folder (8 threads), started at 17:37 UTC:
the partition laid out and signed off again, and the top laid out with the
new tree, its ECO by query and its sign-off. Three earlier starts of the
same run on commits ``9819a51`` to ``e9efaf1`` were stopped within their
first 25 minutes, each for a fault that a trial found meanwhile (a pin name
in the ECO, the ring registers in shift, the fanout of one clock root), and
their builds were discarded.

Flow
----

The top's routed layout after its ECO is pictured in ``jacksmelt_rel7.png``
(``flow/common/picture.tcl`` on rel7-top's database).


The tree step of the top (rel7-top) logged::

    Core clock mux at (2137.0, 1685.4)
    Clock balance chains: 28 buffers removed
    Clock nets over the fanout limit: 1 split
    Partition clock pins: 1.542 1.542 1.808 1.638 ns before the match, 1.743 1.743 1.712 1.836 ns after
    Registers on branch buffers: 9 leaves added
    Sample clock leaves: arrivals 3.576 to 4.022 ns, skew 0.445 ns

and its repair ended at +0.013 ns setup and +0.111 ns hold in the flow's
view. At global routing the leaf trim kept 396 of 399 steps (288 cells) and
undid three that would have widened group 0::

    Window before the leaf trim: group 0 0.634 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window: insert skew_delay_route_152 at far_clock_1622629 undone, group 0 0.634 -> 0.782 ns, limit 0.500 ns
    Window: ring registers 4.862 to 5.272 ns in shift, core 5.029 to 5.490 ns
    Window after the leaf trim at global routing: group 0 0.629 ns over 4672 registers at the slow corner, limit 0.500 ns

The ECO read group 0 at 0.821 ns on the sign-off parasitics, its trim of
the outlying leaves took it to 0.783 ns (13 steps kept), the useful skew
kept all 23 moves without widening it, and the lane clock guard read the
longest of 141 clock nets to the ADC lane registers at 82.8 um for a
44.8 um span.

Sign-off
--------

The partition gives SIGNOFF PASS (rel7-signoff-chan, 31 checks), with the
same layout as release 1.1. The top gives SIGNOFF FAIL (rel7-signoff-top):
31 checks pass, DRC, LVS, IR, routing, antennas, electrical (fanout
included), clocks and the goals among them, and ``slack`` fails on one
endpoint::

    FAIL  slack        56 of 57 items passed, 128 s
            fail hold/capture/fast_1p32V_m40C: -0.003423 ns (at least 0), u_coef_store.coef_word[10]$_DFF_P_/Q to u_chan0/coef_word[10]; 1 of 10137 endpoints miss, by 0.003423 ns in all
    figures: ... power_mw=357.71 period_ns=7.518 setup_slack_ns=0.048233 hold_slack_ns=-0.003423
    SIGNOFF FAIL jacksmelt (not signed off): 31 passed; failed: slack; not applicable: rebuilt, record

The goal on ``power_mw`` (at most 370 mW) passes at 357.71 mW.

Figures of the top
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - rel7
     - Target
     - Measured by
   * - Clock network power, functional load, typical
     - 58.42 mW
     - 18.87 mW
     - at most 29 mW
     - ``scripts/clock_power.py`` on sign-off's power of each instance
   * - Total functional power, typical
     - 398.75 mW
     - 357.71 mW
     - at most 370 mW
     - sign-off's power check and goal
   * - ``clk`` at its latest top register, slow
     - 6.506 ns
     - 4.132 ns
     - at most 4.0 ns
     - tree probe on sign-off's parasitics (release 1.1: its views)
   * - ``ring_clk`` at its latest register, slow
     - 5.048 ns (views)
     - 2.920 ns (tree probe)
     - no later
     - not one script on both layouts (see below)
   * - Partition ``clk`` pins, spread, slow and fast
     - not measured
     - 0.147 ns, 0.058 ns
     - at most 0.1 ns
     - tree probe on sign-off's parasitics
   * - Group 0 in shift, slow, in the ECO
     - 0.498 ns (shift phase script)
     - 0.783 ns (window guard)
     - at most 0.5 ns
     - ECO log
   * - Worst hold, every mode and corner
     - +0.066 ns
     - -0.003 ns (capture, fast)
     - no lower
     - sign-off's slack check

The ``ring_clk`` and ``tck`` figures of release 1.1 were read by its views,
whose clock tree figures were not bounds, and release 1.1's layout had no
sign-off parasitics at the slow corner left on this machine for the tree
probe, so the two layouts were not measured by one script.

Diagnosis
---------

The new tree meets the clock power target with 10 mW to spare and brings
the total under the goal, but three targets are missed on the routed
layout. Group 0's window: the leaf trims before routing judge the tree on
estimated wire and hold 0.45 ns there, and on extracted wire a tail of fold
RAM 1's leaves and of early registers opens it to 0.82 ns, of which the
ECO's trim takes back only 0.04 ns. The insertion delay misses 4.0 ns by
0.13 ns at the same fold RAM leaves. The capture hold miss is a top to
partition coefficient path that the ECO's hold repair, which works in the
flow's merged constraints, does not see in capture.

Not run or not finished at landing
----------------------------------

At landing the run had finished the top's sign-off and was in the project's
own checks: the scan shift simulation through all 20 chains (15,272 cells,
3 loads, 2 captures), the scan input check and the chain check had passed,
and the rest (flat timing, shift phases, IR sum) had not finished, with ``make grid-drop`` and ``make
release`` (release bars, views, pictures) still to come, so none of their
results is recorded here. The shift phase script was run on trial eco-2
(0.844 ns slow, 0.565 ns fast, FAIL), not on rel7. The typical-corner
insertion delay and the tree probe at the fast corner in shift were not
read.
