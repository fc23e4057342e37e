Probe eco-top-7 and run eco-top-7: the top's last setup and hold endpoints
==========================================================================

Case
----

Run rel2 left the top with func setup at -0.124 ns at the slow corner (10
endpoints, the write data registers of fold RAMs 1 to 3) and hold at
-0.007 ns at the fast corner in every mode (two scan inputs in the fold
engine). The ECO's repairs had seen neither: they work in the flow's merged
constraints, with both corners in one session, and read these paths up to
0.4 ns better (setup) and 0.1 ns better (hold) than the func and shift modes
at sign-off.

Probe eco-top-7: the sign-off view, one mode and one corner a session
---------------------------------------------------------------------

OpenROAD sessions on rel2's sign-off netlist and extracted parasitics
(``layout/final.odb``, ``parasitics/CORNER.spef`` of rel2-signoff-top), with
the project's own mode constraints and the Liberty set of the corner, one
mode and one corner a session (func, shift and capture at slow and fast).
The base reads equal sign-off's: setup -0.124 ns in func at the slow corner,
hold -0.007 ns at the fast corner.

What the paths showed:

- Seven of the ten setup misses run from ``u_fold_engine.product_re[2][1]``
  through ``place17629``, a drive-1 buffer with 131 fF on five write data
  cones (0.83 ns of slew, 0.71 ns of delay), and each ends in a hold delay
  cell of 0.66 to 0.72 ns (``dlygate4sd3_1``) whose endpoint keeps 0.16 to
  0.41 ns of hold at the fast corner once it is a ``dlygate4sd1_1``.
- ``product_re[2][1]`` is launched 0.32 ns after the write data registers it
  feeds, behind its own trim chain of five cells (one of 0.63 ns).
- The hold misses are scan inputs whose chain neighbour sits on a leaf
  0.45 ns earlier; 17 scan inputs keep under 0.06 ns.

The changes, in ``flow/jacksmelt/eco_worst.tcl``, each by instance name and
checked against the expected cell before it is changed: ``place17629`` to
drive 4; the eight hold delay cells to ``dlygate4sd1_1``; 43 gate sizes that
the resizer chose in the func mode at the slow corner with sizing alone, so
that every other wire keeps its parasitics; ``skew_delay_104223685`` to the
shorter delay cell (``product_re[2][1]`` launches 0.38 ns earlier); a
``dlygate4sd1_1`` before each of the 17 scan inputs. Judged in the same
sessions:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check (sign-off view, probe sessions)
     - rel2 layout
     - with the changes
   * - func setup, slow
     - -0.124 ns
     - +0.080 ns
   * - hold, fast, func / shift / capture
     - -0.007 ns
     - +0.055 ns
   * - hold, slow, every mode
     - +0.045 ns
     - +0.226 ns
   * - slew, capacitance, fanout violators, slow
     - none
     - none

(The file's opening comment quotes +0.039 ns of hold, the probe's reading
before the delay cell at ``product_re[2][7]``'s scan input was added; with
it the probe read +0.055 ns. The comment was left as it is, since a change
to the file makes the ECO stage run again.)

Run eco-top-7: the ECO stage with the changes
---------------------------------------------

``make layout-jacksmelt`` in the build of rel2 on commit ``95b11a4``, 8
threads: only the top's ECO stage ran again (its inputs' hash changed), from
the same routed database, and the repairs ahead of the new file gave the same
instance names as in rel2 (every named change found its expected cell). 23
minutes. Then ``signoff run --only parasitics,slack,clocks,electrical`` on
the result:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        57 of 58 items passed
           fail pending/*: nothing fails under the pending row jacksmelt:slack: remove the row
   OPEN  clocks       14 of 18 items passed
   figures: period_ns=7.518 setup_slack_ns=0.061823 hold_slack_ns=0.055349

Every setup and hold item of the three modes at both corners passed: func
setup +0.062 ns (``product_re[1][1]`` to fold RAM 1's ``write_data_q[63]``),
hold +0.055 ns at the fast corner (``u_coef_store.word_stage[45]``). The
only failing item was the pending row that no longer covered a miss, which
was then removed. The clock items are unchanged from rel2 (port register
skew 0.622 ns).

Trial lane-1: the lane registers' clock branch moved
----------------------------------------------------

Case: port register skew 0.622 ns at the slow corner against 0.5 ns, and
group 0's shift skew 0.910 ns against 0.6 ns, both from the ADC lane
registers behind ``clknet_7_86_0_core_clk_regs``, which runs 3.75 mm round
``u_chan0`` because the horizontal layers are full west of the channels'
junction (probe detour-1 in ``clock-route.rst``).

The change, a last section of ``flow/jacksmelt/eco_worst.tcl``: the branch
buffer ``clkbuf_7_86_0_core_clk_regs`` (drive 16) moves from (1,400, 1,126)
to 40 um below the seventh-level node east of the junction,
``clkbuf_7_77_0_core_clk_regs`` at (2,114, 1,191) um, and takes its clock
from that node's net in place of ``clknet_6_43_0_core_clk_regs``; the three
nets lose their wires and are routed again, so the branch wire runs down
the centre channel to the repair buffer ``wire22598`` at (2,109, 794) um.
The probe sessions, with that wire taken as ideal, put
``u_adc_capture.lane_pipe[0][54]`` at 6.436 ns at the slow corner in func
(7.020 ns in rel2, mean of the registers 6.39 ns) and left 24 hold endpoints
up to 0.263 ns short at the fast corner (lane registers of lanes 0, 2 and 3,
and three of ``u_chan0``'s sample inputs); each got drive-1 delay cells for
0.06 ns of margin (+0.051 ns at worst in the probe, with the other changes
of this record).

The ECO stage with the change, on rel2's routed database through the flow's
own ``eco.tcl`` (4 threads, outside the build's stages), then
``signoff run --only parasitics,slack,clocks,electrical``:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        56 of 57 items passed
           fail setup/func/slow_1p08V_125C: -0.11042 ns (at least 0), adc_lane1[2] to u_adc_capture.lane_pipe[1][50]$_DFF_P_/D
   FAIL  clocks       18 of 19 items passed
           fail pending/*: nothing fails under the pending row jacksmelt:clocks: remove the row
   figures: period_ns=7.518 setup_slack_ns=-0.11042 hold_slack_ns=0.051471

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port register skew (ns, limit 0.5)
     - slow
     - typical
     - fast
   * - func, clk (rel2)
     - 0.622
     - 0.557
     - 0.486
   * - func, clk (trial lane-1)
     - 0.280
     - 0.206
     - 0.177
   * - capture, tck (rel2)
     - 0.634
     - 0.565
     - met
   * - capture, tck (trial lane-1)
     - 0.471
     - 0.292
     - 0.196

Every port register skew item passed; the latest lane register is now
``lane_pipe[3][48]``, 0.28 ns before the mean. One setup endpoint missed:
lane 1's branch wire (``clknet_7_81_0_core_clk_regs``) came out of the
router 0.33 ns faster than in rel2, and the input path from ``adc_lane1[2]``
still carried the four hold delay cells (3.2 ns) that the late lane clock
had needed. As ``dlygate4sd1_1`` cells, the last of them before
``lane_pipe[1][50]`` and before ``lane_pipe[1][52]`` (+0.107 ns in the
trial) read +0.305 and +0.527 ns of setup, and keep 0.58 ns of hold at the
fast corner (probe sessions on the trial's sign-off parasitics). Both
changes went into the file ahead of run rel3.
