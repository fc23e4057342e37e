Trials eco-h1 and eco-h2: release 1.1's margins at the slow corner
===================================================================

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

Whole sign-off of eco-h2
------------------------

Not yet run to its end when this record was written.
