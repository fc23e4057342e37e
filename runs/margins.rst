Trials eco-h1 to eco-h7: release 1.1's margins and setup at the slow corner
===========================================================================

Release 1.2's targets ask for every margin of release 1.1 (run rel6) in
every mode at both corners. Run rel11, the release run of release 1.2,
kept all but three, each at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Release 1.1 (rel6)
     - Release 1.2 (rel11)
     - Where rel11 misses
   * - Port register skew, func, ``clk``
     - 0.212 ns
     - 0.222 ns
     - ``u_adc_capture.pps_sample`` at 3.137 ns, mean 3.359 ns
   * - Setup in capture (a recovery check)
     - +0.345 ns
     - +0.303 ns
     - ``rst_n`` to ``u_regfile.wt_data_register[8]``, last stage a
       drive-1 buffer with seven loads and a 0.35 ns slew; the next pin
       has +0.396 ns
   * - Hold, worst of every mode
     - +0.180 ns
     - +0.108 ns (capture), +0.134 ns (func)
     - five paths from ``u_chan3``'s ``chan_data`` outputs in capture
       (+0.108 to +0.143 ns, against +0.96 ns in func: the partition's
       test clock comes early against the top's tree in capture), and the
       fold RAM 1 address pin ``A_ADDR[4]`` (+0.134 ns)

These are the first attempt at the target (``target-margins``). The second
and third are a step at the end of the ECO's second pass
(``flow/jacksmelt/eco_again.tcl``, section "Margins of release 1.1"),
tried twice on rel11's routed top. It finds its cells by query: the port
registers by a walk from the data ports through buffers and delay cells,
the reset pins by their recovery paths from the reset ports, the hold
endpoints from the timing report, and works on the slow corner of the
ECO's view:

- port registers more than a set skew before the port registers' mean on
  ``clk`` take a drive-2 buffer at their clock pin, taken out again if it
  takes hold at one of the register's data pins under a floor or setup
  from the register under 0.5 ns;
- reset pins under a set recovery have the drive-1 and drive-2 buffers on
  their path sized up, nearest the pin first, undone if hold or removal at
  the buffer's loads falls under the floor;
- endpoints under 0.2 ns of hold take delay cells at their data pin
  (drive-1 buffers here), taken out again if setup falls under 0.5 ns.

Both trials reran the second pass alone: from rel11's first-pass result
(the pass's saved source database) on rel11's own second-pass sign-off
parasitics, by the pass's command from ``make -n`` with the source folder
changed, 8 threads. Each was judged by sign-off's electrical, parasitics,
slack and clocks checks on its result (``signoff run --only``, own
``--out``), and by flat timing, the shift phase script and ``make
clock-arrivals`` on its exports with rel11's partition exports.

Trial eco-h1
------------

Settings: skew 0.15 ns, recovery 0.42 ns, hold floor 0.1 ns. The step
logged::

    ECO: 105 port registers, clk at 3.508 ns on average at the slow corner
    ECO: port register u_adc_capture.lane_pipe\[2\]\[54\]$_DFF_P_ clk 3.312 -> 3.423 ns at the slow corner, mean 3.508 ns, 1 buffers
    ECO: clock buffer at u_adc_capture.pps_sample$_DFF_P_ taken out again, hold 0.095 ns, setup 1.634 ns
    ECO: port register u_adc_capture.pps_sample$_DFF_P_ clk 3.295 -> 3.408 ns at the slow corner, mean 3.508 ns, 1 buffers
    ECO: 23 reset pins under 0.42 ns of recovery at the slow corner
    ECO: recovery at u_regfile.wt_data_register[8]$_DFFE_PN0P_/RESET_B 0.157 -> 0.465 ns at the slow corner
    ECO: 9 endpoints under 0.2 ns of hold at the slow corner
    ECO: slow hold at u_fold_engine.g_ram[1].u_fold_ram.u_macro/A_ADDR[4] 0.135 -> 0.246 ns (sg13g2_buf_1 sg13g2_buf_1)
    ECO: slow hold at u_fold_engine.factor_second[3][7]$_DFF_P_/D 0.961 -> 0.961 ns ()
    worst slack max -11.041
    ECO: 47 instances new, resized or moved

It put buffers at 20 port registers (two more were taken out again by the
hold floor), sized 7 reset buffers and added 4 hold cells: 31 cells, with
the pass's own 16. Two faults showed:

- The hold step read the capture paths at +0.961 ns, the func path's
  slack: the slack search returns one path a path group, and the step took
  the first (``clk``) instead of the least. Capture hold stayed at
  +0.108 ns. The step now takes the least of them.
- The ECO's view read -11.041 ns of setup after the step, in session. A
  fresh session on the written result read +0.048 ns (the same
  parasitics), and sign-off read +0.033 ns; the in-session figure was not
  explained. It did not change a decision, since no repair follows the
  step, and it did not recur in eco-h2.

Sign-off (eco-h1, on its own extraction): electrical, parasitics, slack and
clocks PASS. Func setup +0.033 ns at ``u_solver.sum_im[73]``, 0.014 ns
below rel11: the path is unchanged, but the net of ``_49156_`` (a drive-1
AOI on it) came back from the reroute 0.54 fF heavier. Capture setup
+0.568 ns. Hold at the slow corner +0.211 ns (func), +0.108 ns (capture);
at the fast corner +0.090 ns, at ``u_adc_capture.lane_pipe[0][50]``'s scan
input, whose clock the step had delayed (the step's view read +0.1 ns or
more there). Port register skew 0.173 ns (slow), 0.143 ns (typical),
0.121 ns (fast) in func. Flat timing and the shift phase script PASS
(group 0 0.525 ns slow, 0.314 ns fast).

Trial eco-h2
------------

Settings: skew 0.17 ns, recovery 0.3 ns, hold floor 0.12 ns, and the hold
step reading the least slack of every path group. The step logged::

    ECO: port register u_adc_capture.lane_pipe\[2\]\[54\]$_DFF_P_ clk 3.312 -> 3.423 ns at the slow corner, mean 3.508 ns, 1 buffers
    ECO: port register u_adc_capture.pps_sample$_DFF_P_ clk 3.295 -> 3.408 ns at the slow corner, mean 3.508 ns, 1 buffers
    ECO: 8 reset pins under 0.3 ns of recovery at the slow corner
    ECO: place20697 sg13g2_buf_1 -> sg13g2_buf_2 for recovery at u_regfile.wt_data_register[8]$_DFFE_PN0P_/RESET_B
    ECO: recovery at u_regfile.wt_data_register[8]$_DFFE_PN0P_/RESET_B 0.157 -> 0.308 ns at the slow corner
    ECO: place20380 sg13g2_buf_1 -> sg13g2_buf_2 for recovery at u_regfile.track_range[1]$_DFFE_PN0P_/RESET_B
    ECO: 9 endpoints under 0.2 ns of hold at the slow corner
    ECO: slow hold at u_fold_engine.factor_second[3][7]$_DFF_P_/D 0.111 -> 0.236 ns (sg13g2_buf_1)
    ECO: slow hold at u_stream_out.relay_data[3][7]$_DFF_P_/D 0.120 -> 0.205 ns (sg13g2_buf_1)
    worst slack max 0.076
    worst slack min 0.102
    Window after this pass: group 0 0.521 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO: 30 instances new, resized or moved

Fourteen cells: 2 clock buffers, 2 sized reset buffers and 10 hold cells.

.. list-table:: Trial eco-h2 against run rel11 and release 1.1, the top
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - rel11
     - eco-h2
   * - Setup, slow: func, shift, capture
     - +0.102, +4.138, +0.345 ns
     - +0.047, +4.141, +0.303 ns
     - +0.047, +4.141, +0.441 ns
   * - Hold, slow: func, shift, capture
     - +0.180 ns (worst)
     - +0.134, +0.275, +0.108 ns
     - +0.211, +0.275, +0.203 ns
   * - Hold, typical and fast (worst of every mode)
     - +0.121, +0.066 ns
     - +0.143, +0.099 ns
     - +0.167, +0.099 ns
   * - Port register skew, func ``clk``: slow, typical, fast
     - 0.212, 0.183, 0.180 ns
     - 0.222, 0.174, 0.145 ns
     - 0.175, 0.144, 0.121 ns
   * - Port register skew, capture ``tck``, slow
     - 0.325 ns
     - 0.235 ns
     - 0.235 ns
   * - Group 0 in shift, slow and fast (shift phase script)
     - 0.498, 0.311 ns
     - 0.525, 0.315 ns
     - 0.525, 0.314 ns
   * - Flat timing
     - PASS
     - PASS
     - PASS (func setup +0.047 ns, capture setup +0.702 ns)

Sign-off read electrical, parasitics, slack and clocks PASS on eco-h2;
every figure but func setup and group 0's window is at release 1.1's or
better. Func setup and the window stay where rel11 left them; the step
does not work on them, and they keep their own rows in the pending list.

Trials eco-h3 and eco-h4: func setup
------------------------------------

Func setup at the slow corner, +0.047 ns in rel11 and eco-h2 against
release 1.1's +0.102 ns, has its own pending row after three attempts on
the ECO's margin (``target-setup``). Nine endpoints of eco-h2 are under
+0.102 ns, on three kinds of path: six in ``u_solver``'s input select cone
(``u_solver.input_select[1]`` to ``sum_im`` and ``model``, +0.047 to
+0.101 ns), behind ``_49156_``, a drive-1 AOI that drives 39 fF with a
0.83 ns slew and takes 0.81 ns; the fold RAM 1 write data path
(+0.068 ns), behind a drive-1 OAI with a 0.55 ns slew; and the coefficient
RAM's read data (+0.076 and +0.101 ns), whose clock pin takes a 0.39 ns
slew from a drive-4 buffer over 169 fF, which slows the RAM's clock to
output (5.70 ns). A setup step in the second pass, after the margins
step, gives each drive-1 output over 0.5 ns of slew on a path under
0.15 ns in the ECO's view a drive-4 buffer beside it, and sizes up the
driver of a RAM clock pin over 0.25 ns of slew once; each change is
undone if the slack through the pin does not rise or hold at its loads
falls under 0.12 ns where it was above.

Trial eco-h3 (the step after the pass's repair, on rel11's routed top as
above, 4 threads) logged::

    ECO: 11 drive-1 outputs over 0.5 ns of slew on paths under 0.15 ns
    ECO: sg13g2_buf_4 after _62785_/Y, setup 0.110 -> 0.438 ns at the slow corner
    ECO: u_coef_store.u_coef_ram.u_macro_clock_driver22647 sg13g2_buf_4 -> sg13g2_buf_8, slew 0.392 -> 0.237 ns at u_coef_store.u_coef_ram.u_macro/A_CLK, setup 0.076 -> 0.217 ns
    worst slack max 0.107
    ECO: 42 instances new, resized or moved

Sign-off (electrical, parasitics and slack PASS): the fold RAM write path
and the coefficient RAM's read data rose above +0.11 ns, but the input
select cone was not among the 11 outputs and read +0.040 ns
(``sum_im[73]``), 0.007 ns below eco-h2 after the reroute. The pass's own
repair had resized cells and swapped pins on that cone, and its view,
which keeps the old parasitics on the swapped pins, read the cone above
0.15 ns. Capture hold at the slow corner +0.188 ns, fast +0.099 ns; flat
timing and the shift phase script PASS (group 0 0.525 and 0.314 ns).

Trial eco-h4 moved the step before the pass's repair, where the view
still agrees with sign-off. It chose 12 outputs, ``_49156_`` among them,
and undid all 12: in that view every buffer read as a loss (``_49156_``
+0.034 to -0.172 ns, the others 0.02 to 0.32 ns), and the worst slack in
session fell to -4.957 ns until they were taken out; after the pass's
repair the same buffers read as gains (eco-h3). Why the view reads new
nets so differently before and after the repair was not found (the ECO
edits inside an incremental global route, which is one suspect). It was
stopped in its detailed routing and decided only the order: outputs are
chosen before the repair and buffered after it.

Trial eco-h5
------------

As eco-h4's order: 12 outputs chosen before the repair, buffered after
it. The step logged::

    ECO: 12 drive-1 outputs over 0.5 ns of slew on paths under 0.15 ns
    ECO: sg13g2_buf_4 after _49156_/Y, setup 0.167 -> 0.541 ns at the slow corner
    ECO: sg13g2_buf_4 after _62785_/Y, setup 0.110 -> 0.438 ns at the slow corner
    ECO: u_coef_store.u_coef_ram.u_macro_clock_driver22647 sg13g2_buf_4 -> sg13g2_buf_8, slew 0.392 -> 0.237 ns at u_coef_store.u_coef_ram.u_macro/A_CLK, setup 0.076 -> 0.217 ns

Sign-off (electrical, parasitics and slack PASS): func setup at the slow
corner +0.076 ns, at ``u_solver.model[46]``, then ``model[70]``
(+0.088 ns) and ``model[22]`` (+0.100 ns): the input select cone's other
branch, behind ``_55123_``, a drive-1 AOI with a 0.42 ns slew, under the
step's 0.5 ns. Every other endpoint is above +0.11 ns. Capture setup
+0.448 ns, hold +0.188 ns at the slow corner (capture), +0.099 ns fast.

Trial eco-h6
------------

As eco-h5 with the slew threshold at 0.4 ns: 19 outputs chosen, all kept,
``_55123_`` among them (0.132 -> 0.195 ns in the view); 36 cells changed
by the two steps, 50 with the pass's own. The changed flow file is the
branch head's ``flow/jacksmelt/eco_again.tcl``.

.. list-table:: Trial eco-h6 against run rel11 and release 1.1, the top (sign-off's checks)
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - rel11
     - eco-h6
   * - Setup, slow: func, shift, capture
     - +0.102, +4.138, +0.345 ns
     - +0.047, +4.141, +0.303 ns
     - +0.099, +4.141, +0.447 ns
   * - Hold, slow: func, shift, capture
     - +0.180 ns (worst)
     - +0.134, +0.275, +0.108 ns
     - +0.211, +0.275, +0.200 ns
   * - Hold, typical and fast (worst of every mode)
     - +0.121, +0.066 ns
     - +0.143, +0.099 ns
     - +0.166, +0.099 ns
   * - Port register skew, func ``clk``: slow, typical, fast
     - 0.212, 0.183, 0.180 ns
     - 0.222, 0.174, 0.145 ns
     - 0.175, 0.144, 0.121 ns
   * - Port register skew, capture ``tck``, slow
     - 0.325 ns
     - 0.235 ns
     - 0.236 ns

Func setup misses release 1.1's +0.102 ns by 0.003 ns at
``u_solver.model[46]`` (+0.099 ns), then ``model[70]`` (+0.111 ns); the
fold RAM and coefficient RAM paths are above +0.12 ns. Flat timing (func setup +0.099 ns, capture
setup +0.708 ns) and the shift phase script (group 0 0.525 ns slow,
0.314 ns fast; every pair of groups at least 8.894 ns apart) PASS.

Trial eco-h7
------------

As eco-h6, and drive-1 cells with a drive-2 twin on the paths under
0.12 ns, chosen before the pass's repair like the buffers, sized up after
it where the slack through their output rises (41 of 52 kept; 91 cells
changed with the pass's own). Sign-off (electrical, parasitics, slack and
clocks PASS): func setup at the slow corner +0.123 ns (fold RAM 2 write
data; ``u_solver.model[46]`` +0.166 ns), shift +4.141 ns, capture
+0.453 ns; hold at the slow corner +0.211 ns (func), +0.275 ns (shift),
+0.204 ns (capture), typical +0.165 ns, fast +0.098 ns; port register skew
0.175, 0.144 and 0.121 ns in func, 0.237 ns in capture (slow). Flat timing
(func setup +0.123 ns) and the shift phase script (group 0 0.525 ns slow,
0.314 ns fast; pairs at least 8.894 ns apart) PASS. Every figure of the
targets table but group 0's window is then at release 1.1's or better. No
whole sign-off of eco-h7 was run. Its routed top is pictured in
``jacksmelt_eco_h7_routed.png`` (the flow's picture script on its ECO
result); the 91 changed cells do not show at that scale, and the layout
looks as rel11's.

Whole sign-off of eco-h2
------------------------

``signoff run signoff/jacksmelt.toml -j 8`` in the trial's checkout (the
branch head's files, build copied from rel11 with eco-h2's ECO result and
rel11's partition sign-off), 13:31 to 14:59 UTC::

    PASS  slack        57 of 57 items passed, 232 s
    PASS  clocks       18 of 18 items passed, 329 s
    PASS  power        4 of 4 items passed, 797 s
    PASS  ir           2 of 2 items passed, 1006 s
    PASS  lvs          12 of 12 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 3499 s
    figures: ... power_mw=356.49 period_ns=7.518 setup_slack_ns=0.046537 hold_slack_ns=0.098912 ...
    SIGNOFF PASS jacksmelt: 33 passed; not applicable: rebuilt

Every check passed, the power goal among them. It is a whole sign-off of
a trial's layout, not a release: the layout was not rebuilt from a clean
checkout, and the shift-load power and IR runs and the project's own
checks other than flat timing and shift phases were not run on it.

The same command on eco-h6's result (``--out`` of its own, 15:37 to about
17:05 UTC) ended ``SIGNOFF PASS jacksmelt: 33 passed; not applicable:
rebuilt``.
