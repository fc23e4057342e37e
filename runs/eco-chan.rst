Runs eco-1 to eco-4: timing ECO on the routed partition
=======================================================

The routed partition of run chan-route-4 missed setup at sign-off by 0.482 ns
(signoff-chan-2, func, slow corner) on eight upper bits of the stage-2 twiddle
product's low sum. The flow's own final report read -0.194 ns for the same
layout, because sign-off extracts with its own via resistances and 1.12 times
the capacitance at the slow corner.

Cause
-----

Every failing path starts at the stage-2 output registers (``out_im[0]`` to
``[5]``) or at the twiddle sums, and crosses the FFT delay RAM on Metal5, some
more than once, because the multiplier was placed on both sides of the RAM.
Three things made those crossings slow, each seen with the sign-off
parasitics loaded:

- The electrical repair after global routing put buffers on the crossing
  nets, and legalization left 36 of them up to 424 um from every pin of their
  nets (``wire8808`` stood at x 731 um between pins at x 301 and 304 um).
- Weak cells drove the crossings: ``place6951`` (buf_2) drove 275 fF in
  0.700 ns, and ``out_im[1]`` drove 245 fF in 0.868 ns.
- The launching registers sit on leaves that arrive at 2.56 ns, the
  capturing ones at 2.09 to 2.34 ns.

Fix
---

The ``eco`` stage of the flow (``make flow-channelizer-eco``) takes the sign-off
parasitics of the routed layout, applies ``flow/channelizer/eco_timing.tcl``
with every unchanged cell locked, routes the touched nets again, repairs
antennas, fills and writes the final report and GDS. The partition's changes:

- Buffers of drive 1 or 2 and single-drive scan registers with under 0.2 ns
  of setup slack and over 0.15 pF of load take the strong cell of the same
  function (13 cells in eco-3).
- Each buffer more than 50 um outside the box of its nets' pins is put
  beside the driver of its input (36 buffers).
- ``third_low[20]`` to ``[23]`` get a delay gate on their clock pin (0.28 ns at
  slow, 0.12 ns at fast). Their outgoing paths keep 3 ns of setup slack.

No RTL, constraint or limit changed. eco-1 was run by hand, eco-2 to eco-4 by
``make``. eco-2 failed on ``out_re[6]`` to ``second_low[23]`` (-0.011 ns), a
register that its narrower rule had left weak, and eco-3 widened the rule.
eco-4 rebuilt eco-3 after comment edits, with an identical DEF and netlist. The
ECO round took 19 minutes at 4 threads.

::

   fail setup/func/slow_1p08V_125C: -0.48152 ns (at least 0), ...out_im[1]$_DFF_P_/Q to
     ...third_low[23]$_DFF_P_/D; 8 of 5430 endpoints miss        (signoff-chan-2)
   ECO: wire8808 was 424 um off its nets, now beside _35397_     (eco-3)
   ECO: 53 instances new, resized or moved                        (eco-3)
   [INFO DRT-0199]   Number of violations = 0.                    (eco-3)
   [INFO ANT-0002] Found 0 net violations.                        (eco-3)

Results
-------

Setup and hold slack from sign-off, in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - chan-route-4 (signoff-chan-2)
     - eco-3 (eco sign-off runs 3 and 4)
   * - func
     - slow
     - -0.482 / +0.079
     - +0.145 / +0.094
   * - func
     - typical
     - +1.854 / +0.158
     - +1.854 / +0.053
   * - func
     - fast
     - +2.371 / +0.034
     - +2.371 / +0.032
   * - shift
     - slow
     - +23.061 / +0.372
     - +23.058 / +0.210
   * - shift
     - fast
     - +24.084 / +0.089
     - +24.084 / +0.047
   * - capture
     - slow
     - +2.000 / +0.079
     - +2.627 / +0.094
   * - capture
     - fast
     - +4.847 / +0.034
     - +4.847 / +0.032

The whole sign-off of eco-3 passed 27 checks, among them drc, lvs, routing,
antenna, grid, ir (0.172%), power, electrical, clocks, equiv, rtl, gatesim and
crossings, and failed only on two pending rows with nothing left under them.

Open
----

- Hold margins are thinner: +0.047 ns in shift at the fast corner at
  ``third_low[20]/SCD`` (the delayed clock), and +0.053 ns in func at the
  typical corner at the delay RAM's ``A_ADDR[6]``.
- The cause stays in the flow: a new route of the partition brings the
  displaced buffers back, and the ECO's move rule expects them.
- The partition's timing views are written from the database before the ECO,
  which changed no path that ends at a pin.
