Trial eco-w1: group 0's window trimmed at its edges
===================================================

Release 1.2's target for group 0's shift skew is at most 0.5 ns at both
corners, held by the flow. Run rel11 reads 0.525 ns at the slow corner and
0.315 ns fast (shift phase script), after three attempts (rel7, rel8,
rel11; ``target-window`` in the pending list). This is the fourth attempt:
a step of the ECO's first pass that trims the window's two edges after its
body trim.

Case
----

The ECO's body trim takes the 98th percentile of the late arrivals at the
slow corner as the body's end and moves each leaf more than 0.03 ns outside
a 0.45 ns body. On rel11 it stopped at 0.528 ns in its own view (20 of 20
steps kept, none left to try in its second round)::

    Window trim, pass 0: 664 leaves and the ring, body 3.732 to 4.182 ns, group 0 0.607 ns
    Window trim, pass 1: 664 leaves and the ring, body 3.732 to 4.182 ns, group 0 0.528 ns
    Window trim: 20 of 20 steps kept

Probe window-edges-1: the edges read on rel11's result
------------------------------------------------------

An OpenROAD session on rel11's first-pass result with rel11's second-pass
sign-off parasitics (4 threads) read every group 0 clock pin in shift
through the guard's own procedures and grouped the pins by leaf:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Leaves
     - Why no step was taken
   * - Latest, 4.242 ns
     - ``branch_leaf_222640`` (drive-8, 5 fold engine registers) and
       ``far_clock_1522628`` (drive-8, 1 register, 4.227 ns), both driven
       by the drive-4 leaf ``clkbuf_leaf_28_u_fold_engine.gated_clk``,
       whose output reaches them at 4.065 and 4.073 ns
     - no trim cell ahead of either leaf, and the body trim has no step
       for a drive-8 leaf; the slow input from the drive-4 parent is the
       cause
   * - Next latest, 4.205 to 4.221 ns
     - 16 drive-16 leaves of the ring interface's gated tree
     - no trim cell and no stronger buffer
   * - Earliest, 3.721 to 3.76 ns
     - about 70 drive-4 leaves of the core tree with 8 registers or fewer,
       each behind a drive-2 trim cell of its own (292 registers between
       3.72 and 3.74 ns)
     - within 0.03 ns of the body's start, so the body trim does not move
       them

Arrivals in that view: 538 registers from 3.72 to 3.78 ns, the body from
3.78 to 4.16 ns, and 198 registers from 4.16 to 4.25 ns, 5 of them at
4.242 ns.

Fix
---

``window_edges`` in ``flow/jacksmelt/eco_window.tcl``, called by
``eco_trim.tcl`` after the body trim. It steps the leaf of group 0's
latest register, else that of its earliest, one move at a time, until the
window is within a goal:

- a late leaf takes a faster trim cell or none, a stronger leaf buffer, or
  a stronger parent buffer (every leaf below the parent is read again);
- an early leaf takes a weaker leaf buffer (drive-4 to drive-2), then a
  drive-1 delay gate for its trim cell, or a drive-1 buffer ahead of it
  where it has no trim cell, each only while the leaf's latest register
  stays 0.1 ns before group 0's latest;
- a move that widens the window is undone and not tried again.

The ECO sets the goal, and the limit within which every later move of
that session is kept (``window_keep_limit``), to 0.02 ns inside the
window's limit, 0.48 ns, for the shift phase script's reading (0.004 ns
above the ECO's in rel11) and the second pass. The route stage's trim
keeps the limit of 0.5 ns. The stop at the end of each stage is unchanged.

Two versions were read in the probe's session before the trial. The first
gave an early leaf a drive-1 buffer for its drive-2 trim cell; that was no
later (ahead of a drive-4 leaf the parent sees less load, and the leaf's
registers read 0.002 ns earlier), the guard undid it, and the step stopped
at 0.500 ns. The second, as above, reached 0.480 ns in 60 of 64 steps.

Trial eco-w1: both passes on rel11's routed top
-----------------------------------------------

The ECO stage ran outside the build's stages, both passes as
``make flow-jacksmelt-eco`` runs them (4 threads): the first pass from
rel11's routed top on rel11's base sign-off parasitics with the new step,
sign-off's extraction of its result, then the second pass of the branch
head (setup and margins steps) on those parasitics, 18:45 to 19:37 UTC.
Sign-off's electrical, parasitics, slack and clocks checks ran on its
result (``signoff run --only``, own ``--out``), and flat timing, the shift
phase script and ``make clock-arrivals`` on its exports with rel11's
partition exports.

First pass::

    Window trim: 20 of 20 steps kept
    Window edge: clkbuf_leaf_28_u_fold_engine.gated_clk sg13g2_buf_4 to sg13g2_buf_8, parent of branch_leaf_222640 kept, group 0 0.495 ns
    Window: clkbuf_leaf_6_core_clk_regs sg13g2_buf_4 to sg13g2_buf_2, leaf undone, group 0 0.493 -> 0.497 ns, limit 0.500 ns
    Window: clkbuf_leaf_44_core_clk_regs sg13g2_buf_4 to sg13g2_buf_2, leaf undone, group 0 0.483 -> 0.485 ns, limit 0.500 ns
    Window edges: 42 of 44 steps kept, goal 0.480 ns
    Window before the useful skew trim: group 0 0.480 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window: trim of far_clock_2222635 (2 cells) undone, group 0 0.480 -> 0.486 ns, limit 0.500 ns
    ECO: 8 of 10 leaf moves kept in group 0's window
    Window after the ECO's changes: group 0 0.480 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO: 326 instances new, resized or moved

Of the 42 kept steps, one is the parent's upsizing, 33 weaken a leaf and
8 put a delay gate for a trim cell. Against rel11's first pass (287
instances, 9 of 10 useful skew moves kept) the useful skew trim lost one
move to the lower keep limit. Second pass::

    Window before this pass: group 0 0.488 ns over 4672 registers at the slow corner, limit 0.500 ns
    worst slack max 0.075
    worst slack min 0.105
    Window after this pass: group 0 0.488 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO: 92 instances new, resized or moved

Sign-off's checks and the own scripts::

    PASS  electrical   28 of 28 items passed, 293 s
    PASS  parasitics   3 of 3 items passed, 293 s
    PASS  slack        57 of 57 items passed, 294 s
    PASS  clocks       18 of 18 items passed, 522 s
    slow_1p08V_125C  0      shift_clk0        4672     4.052     4.969     0.488
    fast_1p32V_m40C  0      shift_clk0        4672     1.556     2.035     0.315
    shift_phases: PASS: 5 groups at 2 corners
    flat_timing: PASS: jacksmelt flat in 3 modes at 2 corners, every net annotated

.. list-table:: Trial eco-w1 against rel11, trial eco-h7 and release 1.1, the top (sign-off's checks, shift phase script)
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - rel11
     - eco-h7
     - eco-w1
   * - Group 0 shift skew, slow and fast
     - 0.498, 0.311 ns
     - 0.525, 0.315 ns
     - 0.525, 0.314 ns
     - 0.488, 0.315 ns
   * - Setup, slow: func, shift, capture
     - +0.102, +4.138, +0.345 ns
     - +0.047, +4.141, +0.303 ns
     - +0.123, +4.141, +0.453 ns
     - +0.132, +4.141, +0.457 ns
   * - Hold, slow: func, shift, capture
     - +0.180 ns (worst)
     - +0.134, +0.275, +0.108 ns
     - +0.211, +0.275, +0.204 ns
     - +0.212, +0.274, +0.204 ns
   * - Hold, typical and fast (worst of every mode)
     - +0.121, +0.066 ns
     - +0.143, +0.099 ns
     - +0.165, +0.098 ns
     - +0.166, +0.101 ns
   * - Port register skew, func ``clk``: slow, typical, fast
     - 0.212, 0.183, 0.180 ns
     - 0.222, 0.174, 0.145 ns
     - 0.175, 0.144, 0.121 ns
     - 0.177, 0.146, 0.122 ns
   * - Port register skew, capture ``tck``, slow
     - 0.325 ns
     - 0.235 ns
     - 0.237 ns
     - 0.236 ns
   * - Clock slew, worst register clock pin (typical)
     -
     -
     -
     - 105.89 ps, limit 150 ps

Every figure of release 1.2's targets table that these checks measure is
met in eco-w1, group 0's window at 0.488 ns among them. The clock
network's power was not measured; the total is in the whole sign-off below.

Its routed top is pictured in ``jacksmelt_eco_w1_routed.png`` (the flow's
picture script on its ECO result); the changed cells do not show at that
scale, and the layout looks as rel11's.

Whole sign-off of eco-w1
------------------------

``signoff run signoff/jacksmelt.toml -j 6`` in the trial's checkout (the
branch head's files with the edge step, the build of the eco-h trials
with rel11's partition and its sign-off), on eco-w1's ECO result, 19:58 to
21:20 UTC::

    PASS  slack        57 of 57 items passed, 336 s
    PASS  clocks       18 of 18 items passed, 610 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  ir           2 of 2 items passed, 1183 s
    PASS  lvs          12 of 12 items passed, 1537 s
    PASS  drc          3 of 3 items passed, 4306 s
    figures: ... power_mw=356.39 period_ns=7.518 setup_slack_ns=0.13197 ...
    SIGNOFF PASS jacksmelt: 33 passed; not applicable: rebuilt

Every check passed, the power goal among them (356.39 mW against rel11's
356.48 mW). It is a whole sign-off of a trial's layout, not a release: the
layout was not rebuilt from a clean checkout, and the shift-load power and
IR runs and the project's own checks other than flat timing and shift
phases were not run on it.

Open
----

- No release run carries the step: run rel12 was started on the commit
  before it.
- The weakened leaves drive up to 8 registers on drive-2 buffers; the
  clock slew check passes at 105.89 ps of 150 ps at the typical corner,
  and the electrical check at every corner.
- The window is held at 0.48 ns in the ECO's first pass only; the route
  stage's trim still keeps moves up to 0.5 ns, and was not rerun here.
- The step reads the slow corner only, as the guard does; the fast corner
  (0.315 ns) was read by the shift phase script afterwards.
