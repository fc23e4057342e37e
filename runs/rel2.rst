Run rel2: the top laid out again with its clock wires on Metal4 and Metal5
==========================================================================

Run rel2 builds both levels from an empty build folder on a clean clone,
with the two changes of ``clock-route.rst`` in the top's route hook (clock
nets on Metal4 and Metal5, the sample clock's leaves trimmed again on the
global routes) and a drive-8 buffer at each partition scan output in the
top's ECO. Every make ran with ``CORES=8`` (8 threads a flow stage, ``-j 8`` a
sign-off run).

Commits and steps
-----------------

The clean clone was made from commit ``0f0536f`` (release 1.0's records),
and the first step of ``make signoff``'s recipe, the partition's flow
(``make flow-channelizer-eco flow-channelizer-abstract
flow-channelizer-abstract-eco``), was started on it at 15:47 while the route
hook was still being tried. The clone then moved to commit ``e8f8f0b``,
whose changes from ``0f0536f`` are all in the top's route hook and ECO
scripts and in records, and ``make signoff RECORD=--record`` ran there: it
found the partition's stages up to date by the hashes of their inputs and
ran everything else. The partition's flow gave the same netlist as rel1,
byte for byte, and the top's database after its clock tree step is the same
file as rel1's, so the two runs differ from the top's global routing on.

.. list-table::
   :header-rows: 1

   * - Step
     - Run name
     - Start
     - End
   * - Partition flow from synthesis to GDS, ECO, views of three corners
     - rel2-chan, rel2-eco-chan
     - 15:47
     - 16:17
   * - Partition whole sign-off and shift-load run (beside the top's flow)
     - rel2-signoff-chan, rel2-signoff-chan-shift
     - 16:29
     - 16:45
   * - Top flow from synthesis to GDS on the partition's views after its ECO
     - rel2-top
     - 16:29
     - 17:35
   * - Top ECO (``eco_timing.tcl``, ``eco_trim.tcl``)
     - rel2-eco-top
     - 17:35
     - 17:53
   * - Top whole sign-off and shift-load run
     - rel2-signoff-top, rel2-signoff-top-shift
     - 17:53
     - 18:38
   * - Own checks (``make own-checks``)
     - rel2 own checks
     - 18:38
     - 18:55
   * - Grid analysis after placement (``make grid-drop``, 4 threads)
     - rel2-grid-chan, rel2-grid-top, rel2-grid-top-shift
     - 18:10
     - 18:13
   * - Release bars and views (``make release``, beside the own checks)
     - rel2-release-chan, rel2-release-top, rel2-views
     - 18:37
     - 18:53

Flow figures of the top
-----------------------

The flow's own reports (its merged constraints, both corners loaded):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - rel1
     - rel2
   * - After global routing and the route hook: setup, hold
     - -0.305 ns, -1.109 ns
     - -0.510 ns, -0.172 ns
   * - Routed (final report): setup (TNS), hold (TNS)
     - -1.123 ns (-95.976), -0.208 ns (-4.993)
     - -0.704 ns (-29.530), -0.040 ns (-0.040)
   * - Detailed routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - ECO, before its changes, on sign-off parasitics: setup (TNS), hold
     - -1.561 ns (-183.061), -0.178 ns
     - -1.060 ns (-89.977), -0.065 ns
   * - After the ECO (final report, every group): setup (TNS), hold
     - -1.692 ns (-4.491), +0.022 ns
     - -1.919 ns (-5.534), -0.005 ns

The route hook's trim in rel2 read the same arrivals as in trial
route-trim-1 (6.364 to 7.739 ns before, 6.928 to 7.525 ns after, 504 delay
cells): the repairs that now run ahead of it left the clock arrivals as
they were.

Sign-off results
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Run
     - Verdict
     - Figures
   * - rel2-signoff-chan
     - SIGNOFF PASS, 31 passed (rebuilt, levels, record not applicable)
     - the same figures as rel1-signoff-chan: setup +0.129 ns (func, slow),
       hold +0.032 ns (func, fast); IR 0.173%; 75.19 mW; the lock compared
       and passed
   * - rel2-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel2-signoff-top
     - SIGNOFF OPEN, 30 passed; open: slack, clocks
     - func setup -0.124 ns at 10 endpoints (-0.411 ns in all), the write
       data registers of fold RAMs 2 and 3; hold -0.007 ns at the fast
       corner at 2 endpoints (the scan input of
       ``u_fold_engine.product_first[0][15]``) in func, shift and capture;
       shift setup +4.101 ns, capture setup +0.324 ns; port register skew
       0.622 ns (slow) and 0.557 ns (typical) in func, 0.634 and 0.565 ns in
       capture, met at fast; electrical met at every corner; IR 0.920%
       (VSS) and 0.881% (VDD); 399.0 mW; DRC, LVS, macros, antenna,
       equivalence, gate-level bench, crossings pass
   * - rel2-signoff-top-shift
     - power and ir passed
     - 43.79 mW with each partition at its shift-load power; IR 0.182% (VSS)
       and 0.119% (VDD)
   * - rel2-grid-chan, rel2-grid-top, rel2-grid-top-shift
     - PASS
     - 0.188% (partition), 0.834% (top, functional), 0.216% (top, shift),
       on the same placed databases as rel1

Against rel1, the top's port register skew fell from 1.055 ns to 0.622 ns
at the slow corner, and the routed flow timing before the ECO improved
(above), but the ECO left 10 setup endpoints (rel1: one) and two hold
endpoints by 7 ps (rel1: none).

Own checks, release bars and views
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Verdict
     - Figures
   * - ``make reset-x``
     - PASS
     - no control output unknown after reset
   * - ``make scan-shift-channelizer``, ``make scan-shift-jacksmelt``
     - PASS
     - every chain of both final netlists loaded, captured and unloaded
       (the top's run took 636 s)
   * - ``make scan-inputs``
     - PASS
     - the 4 partition scan inputs reach only scan data pins
   * - ``make chains``
     - PASS
     - 20 chains, 15,272 cells; 4 x 1,168 (top), 662 or 663 (partition);
       chain file regenerated
   * - ``make flat-timing``
     - FAIL
     - func setup -0.124 ns (slow, 10 endpoints), hold -0.007 ns (fast,
       2 endpoints, in func, shift and capture), the top's own misses;
       shift setup +3.815 ns, capture setup +0.005 ns; every partition
       budget met (outside at most 3.897 ns at ``u_chan0/chan_valid``,
       inside at most 2.155 ns at ``wt_data[8]``); every loaded net
       annotated (1,993 drivers without a load, as before)
   * - ``make shift-phases``
     - FAIL
     - group 0 skew 0.910 ns (slow) and 0.643 ns (fast) against 0.6 ns
       (rel1: 1.776 and 0.966 ns), from ``u_adc_capture.lane_pipe[0][19]``
       (latest) to ``u_timebase.timestamp[2]`` (slow) and
       ``u_fold_engine.factor_first[1][1]`` (fast); partition groups
       0.457 ns (slow) and 0.207 ns (fast); every pair of groups at least
       8.468 ns apart (rel1: groups 0 and 4 7.994 ns apart); ``scan_en``
       settles within 11.646 ns
   * - ``make ir-sum``
     - PASS
     - 0.173% + 0.920% = 1.093% at the simulated load, 1.366% at 1.25
       times it, limit 2%
   * - floorplan checks (in ``make signoff``)
     - PASS
     - 25 items (partition) and 42 (top)
   * - rel2-release-chan
     - SIGNOFF PASS, 32 passed
     - the release bars at the partition
   * - rel2-release-top
     - SIGNOFF FAIL, 31 passed; failed: slack, clocks
     - the same misses as rel2-signoff-top, which the release bars do not
       let stand as open
   * - rel2-views
     - PASS
     - all 26 view files built and every view check passed; the top's
       timing views give ``tck`` an insertion delay of 5.142, 3.222 and
       2.174 ns (slow, typical, fast), and all 193 delays fall from slow to
       typical to fast (rel1-views failed this on ``tck``)

The pending rows that rel2's sign-off runs quote were those of commit
``e8f8f0b``, written for rel1; ``signoff/pending`` was brought to rel2's
figures after the runs.

Tool lines
----------

The verdicts of the whole runs, in the order rel2-signoff-chan,
rel2-signoff-top, rel2-release-chan and rel2-release-top, the top's failing
items, and the own checks' and views' verdicts::

  SIGNOFF PASS channelizer: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF OPEN jacksmelt (not signed off): 30 passed; open: slack, clocks; not applicable: rebuilt, record
  SIGNOFF PASS channelizer: 32 passed; not applicable: rebuilt, levels
  SIGNOFF FAIL jacksmelt (not signed off): 31 passed; failed: slack, clocks; not applicable: rebuilt
  fail setup/func/slow_1p08V_125C: -0.12407 ns (at least 0), u_fold_engine.product_re[2][1]$_DFFE_PP_/Q
    to u_fold_engine.g_ram[2].u_fold_ram.write_data_q[45]$_DFF_P_/D; 10 of 10123 endpoints miss, by 0.4105 ns in all
  fail hold/func/fast_1p32V_m40C: -0.007259 ns (at least 0), u_fold_engine.product_first[0][13]$_DFF_P_/Q
    to u_fold_engine.product_first[0][15]$_DFF_P_/SCD; 2 of 10126 endpoints miss, by 0.012 ns in all
  fail port_skew/func/slow_1p08V_125C/clk: 0.62232 ns (at most 0.5), u_adc_capture.lane_pipe[0][54]$_DFF_P_/CLK
    at 7.02, mean 6.398; 9 of 105 port registers over
  flat_timing: FAIL
  shift_phases: FAIL
  ir_sum: PASS
  views: jacksmelt: 193 delays fall from slow to typical to fast
  views: every view of both levels in build/views
