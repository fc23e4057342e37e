Probe window-1 and trial window-1: group 0's shift skew
=======================================================

Case
----

Group 0 holds the top's 4,672 scan registers. In shift they take
``shift_clk0`` through the trees below the core and ring clock muxes, so
their spread is the spread of the func trees after every trim. On rel3's
sign-off layout the shift phase script read 0.916 ns at the slow corner and
0.382 ns at the fast corner, against 0.6 ns. Four attempts before this one
trimmed leaves for func and never bounded them by the shift window (the
pending list names them).

Probe window-1: the tree read on rel3's sign-off data
-----------------------------------------------------

OpenROAD sessions on rel3-signoff-top's netlist and extracted parasitics, one
mode and one corner a session, walked the tree from
``u_test_clocks.u_core_mux.u_cell`` and ``u_test_clocks.u_ring_mux.u_cell``
down to every group 0 clock pin. Every outlying register hangs on a leaf
buffer whose own trim cells set its lateness:

- Early: the four ADC lane leaves behind ``wire22598``, each with one
  ``sg13g2_buf_8`` trim (7.158 to 7.180 ns at slow);
  ``u_fold_engine.product_re[2][1]`` (7.022 ns), after the ECO's shorter
  ``skew_delay_104223685``; one fold engine leaf (7.219 ns) and the timebase
  leaf (7.262 ns).
- Late: 48 leaves of the solver, the coefficient store, the register file
  and the fold engine (7.81 to 7.94 ns), each with a
  ``sg13g2_dlygate4sd1_1`` of its own directly ahead of a ``sg13g2_buf_16``
  leaf buffer, and a register file branch with a delay cell above three
  leaves. A stronger leaf buffer cannot help there; the delay cells make
  these leaves late.

The in-place delay of each candidate master was read at both corners. A
``sg13g2_dlygate4sd1_1`` ahead of a leaf costs about 0.229 ns at slow against
``sg13g2_buf_8``, 0.173 ns against ``sg13g2_buf_2`` and 0.114 ns against
``sg13g2_buf_1``, and about 0.4 times as much at fast.

Fix
---

``flow/jacksmelt/eco_worst_shift.tcl``, run after ``eco_worst.tcl`` in the
top's ECO: 57 master swaps of trim cells already on the tree, each by name
and checked against its expected cell, no cell added and none wider than
before.

.. list-table::
   :header-rows: 1
   :widths: 30 8 24 20 18

   * - Edit
     - Cells
     - From
     - To
     - Move at slow
   * - Lane leaf trims (the branch as a whole)
     - 4
     - ``sg13g2_buf_8``
     - ``sg13g2_dlygate4sd1_1``
     - +0.20 to +0.22 ns
   * - ``product_re[2][1]`` trims
     - 2
     - ``sg13g2_buf_8``, ``sg13g2_dlygate4sd1_1``
     - ``sg13g2_dlygate4sd2_1``
     - +0.284 ns
   * - Early fold engine leaf trim
     - 1
     - ``sg13g2_buf_8``
     - ``sg13g2_dlygate4sd1_1``
     - +0.219 ns
   * - Timebase leaf trim
     - 1
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_2``
     - +0.048 ns
   * - Register file branch trim
     - 1
     - ``sg13g2_dlygate4sd1_1``
     - ``sg13g2_buf_2``
     - -0.17 ns
   * - Late leaf trims
     - 9
     - ``sg13g2_dlygate4sd1_1``
     - ``sg13g2_buf_2``
     - -0.173 ns
   * - Late leaf trims
     - 39
     - ``sg13g2_dlygate4sd1_1``
     - ``sg13g2_buf_1``
     - -0.114 ns

Each late leaf takes the weakest buffer that brings it under 7.78 ns at
slow, to keep the hold it costs small. The lane branch moves as a whole, so
the lane registers' skew among themselves stays, and hold into them keeps
0.174 ns or more at the fast corner, so no hold delay was needed at the lane
inputs. The fold accumulate path that ``product_re[2][1]`` launches keeps
+0.107 ns of setup (it was clocked early for it). In the probe the window
is bounded by ``u_fold_engine.bin_power[35]`` (7.281 ns) and
``u_solver.u_divider.divisor[1]`` (7.779 ns); in run rel6 the latest is
``u_solver.folded[72]`` (7.780 ns).

Figures of the probe (what-if sessions on rel3's parasitics; the swapped
cells' own pin shapes and routes not extracted):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Corner
     - rel3
     - with the swaps
   * - Group 0 skew (shift phase script)
     - slow / fast
     - 0.916 / 0.382 ns
     - 0.498 / 0.311 ns
   * - Func setup
     - slow
     - +0.052 ns
     - +0.080 ns
   * - Hold, func, shift and capture
     - fast
     - +0.055 ns
     - +0.065 ns
   * - Capture setup
     - slow
     - +0.316 ns
     - +0.316 ns
   * - Port register skew, func
     - slow / fast
     - 0.276 / 0.177 ns
     - 0.212 / 0.179 ns
   * - Port register skew, capture
     - slow / fast
     - 0.471 / 0.197 ns
     - 0.326 / 0.184 ns

Trial window-1: the ECO on rel3's routed database
-------------------------------------------------

The top's ECO stage ran outside the build's stages (4 threads) on rel3's
routed database and sign-off parasitics, with ``eco_timing.tcl``,
``eco_trim.tcl``, ``eco_worst.tcl`` and the new ``eco_worst_shift.tcl``,
then the flow's final report and GDS. Sign-off's parasitics, slack, clocks
and electrical checks ran on its result, and the shift phase script on
sign-off's export of it (netlist and SPEF of each corner). DRC, LVS and the
rest of sign-off were left to the release run.

Tool lines::

  ECO: 549 instances new, resized or moved
  ECO: 1076 nets to route again
  ECO: lane branch routed over 985.5 um (clknet_7_86_0_core_clk_regs net22597), limit 1400 um
  PASS  electrical   28 of 28 items passed, 69 s
  PASS  parasitics   3 of 3 items passed, 69 s
  PASS  slack        57 of 57 items passed, 69 s
  PASS  clocks       18 of 18 items passed, 136 s
  corner           group  clock        registers  earliest    latest      skew
  slow_1p08V_125C  0      shift_clk0        4672     6.587     7.780     0.498
  fast_1p32V_m40C  0      shift_clk0        4672     2.678     3.271     0.311
  shift_phases: PASS: 5 groups at 2 corners

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (sign-off checks)
     - Corner
     - rel3-signoff-top
     - trial window-1
   * - Group 0 skew (shift phase script)
     - slow / fast
     - 0.916 / 0.382 ns
     - 0.498 / 0.311 ns
   * - Func setup
     - slow
     - +0.052 ns
     - +0.102 ns
   * - Hold, every mode
     - fast
     - +0.055 ns
     - +0.066 ns
   * - Capture setup
     - slow
     - +0.316 ns
     - +0.345 ns
   * - Port register skew, worst
     - any
     - 0.471 ns
     - 0.325 ns

The trial's figures are better than the probe's for func setup because the
rerouted trim nets came out shorter than the estimates allowed for. The
flow's own trims still judge func timing alone: the route hook's leaf trim
and the ECO's useful skew know nothing of group 0's window, and the swaps
above restore it by name on this layout only. The fold accumulate path that
``product_re[2][1]`` launches now meets setup with its leaf inside the
window, but its data path (placement beside the fold RAM's write registers,
adders synthesized for delay) was not changed.
