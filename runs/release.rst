Release 1.0: run rel1
=====================

Release 1.0 is the run rel1: one ``make signoff`` from an empty build folder
on a clean clone, then ``make release`` (``signoff run --release`` at both
levels beside ``make views``) and ``make grid-drop`` in the same build. Every
make ran with ``CORES=8`` (8 threads a flow stage, ``-j 8`` a sign-off run).

Commits
-------

``make signoff RECORD=--record`` started on commit ``bf5fd3c``. Before the
top's sign-off started, the clone moved to commit ``439d2d6``, which only
drops the pending row ``jacksmelt:electrical`` (the trial ECO eco-top-6e had
met every electrical item with the same ECO scripts). No flow stage, and no
file that the partition's runs read, differs between the two commits. The
partition's runs therefore ran on ``bf5fd3c`` and everything from the top's
sign-off on, ``make release`` and ``make grid-drop`` on ``439d2d6``, the
release commit. The clone had no copy of the lock next to it until the
top's sign-off, so the partition's whole run reports the lock check as not
applicable; its release run compares the lock and passes it.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run name
     - Start
     - End
   * - Partition flow from synthesis to GDS, ECO, views of three corners
     - rel1-chan, rel1-eco-chan
     - 10:10
     - 10:36
   * - Partition whole sign-off and shift-load run (beside the top's flow)
     - rel1-signoff-chan, rel1-signoff-chan-shift
     - 10:36
     - about 10:52
   * - Top flow from synthesis to GDS on the partition's views after its ECO
     - rel1-top
     - 10:36
     - 11:53
   * - Top ECO (``eco_timing.tcl``, ``eco_trim.tcl``)
     - rel1-eco-top
     - 11:53
     - 12:22
   * - Top whole sign-off and shift-load run
     - rel1-signoff-top, rel1-signoff-top-shift
     - 12:22
     - 13:14
   * - Own checks (``make own-checks``)
     - rel1 own checks
     - 13:14
     - see below
   * - Release bars and views (``make release``)
     - rel1-release-chan, rel1-release-top, rel1-views
     - 13:06
     - 13:22
   * - Grid analysis after placement (``make grid-drop``)
     - rel1-grid-chan, rel1-grid-top, rel1-grid-top-shift
     - 13:19
     - 13:23

Every flow stage of both levels gave the same results as the runs of the
last pass: the partition's sign-off figures equal those of signoff-chan-4
in every item but the simulation time, and the top's ECO started from the
same sign-off timing as eco-top-5 (-1.561 ns setup, -0.178 ns hold).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Verdict
     - Figures
   * - rel1-signoff-chan
     - SIGNOFF PASS, 30 passed (lock, rebuilt, levels, record not applicable)
     - setup +0.129 ns (func, slow), hold +0.032 ns (func, fast); IR 0.173%
       (VSS) and 0.124% (VDD); 75.19 mW; coverage 98.7% and 98.9%; mutants
       100% and 80%; DRC and LVS clean
   * - rel1-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023% (VSS) and 0.015% (VDD)
   * - rel1-signoff-top
     - SIGNOFF OPEN, 30 passed; open: slack, clocks
     - func setup -0.066 ns at one endpoint (slow); every other setup and
       every hold met (worst hold +0.012 ns, func fast); port register skew
       1.055 ns (slow) against 0.5 ns; electrical met at every corner; IR
       0.929% (VSS) and 0.899% (VDD); 398.0 mW; DRC, LVS, macros, antenna,
       equivalence, gate-level bench, crossings pass
   * - rel1-signoff-top-shift
     - power and ir passed
     - 43.46 mW with each partition at its shift-load power; IR 0.172% (VSS)
       and 0.120% (VDD)
   * - rel1-release-chan
     - SIGNOFF PASS, 32 passed (rebuilt, levels not applicable)
     - the release bars at the partition
   * - rel1-release-top
     - SIGNOFF FAIL, 31 passed; failed: slack, clocks (rebuilt not
       applicable)
     - the release bars at the top: the same two misses as
       rel1-signoff-top, which the release bars do not let stand as open;
       ``record`` compares the figures with ``runs/signoff.csv`` as written
       by rel1-signoff-top and passes
   * - rel1-views
     - FAIL on one view check
     - all 26 view files built; the corner check of the top's timing view
       fails: ``tck``'s rise ``max_clock_tree_path`` is 5.165 ns (slow),
       3.232 ns (typical) and 3.257 ns (fast), so it does not fall from
       typical to fast; the fall values (5.427, 3.385, 2.253 ns) do
   * - rel1-grid-chan, rel1-grid-top, rel1-grid-top-shift
     - PASS
     - 0.188% (partition), 0.834% (top, functional), 0.216% (top, shift)

Tool lines
----------

The verdicts of the four whole runs, in the order rel1-signoff-chan,
rel1-signoff-top, rel1-release-chan and rel1-release-top, the top's two
failing items, and the own checks' and views' verdicts::

  SIGNOFF PASS channelizer: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF OPEN jacksmelt (not signed off): 30 passed; open: slack, clocks; not applicable: rebuilt, record
  SIGNOFF PASS channelizer: 32 passed; not applicable: rebuilt, levels
  SIGNOFF FAIL jacksmelt (not signed off): 31 passed; failed: slack, clocks; not applicable: rebuilt
  fail setup/func/slow_1p08V_125C: -0.065977 ns (at least 0), u_fold_engine.product_im[1][1]$_DFF_P_/Q
    to u_fold_engine.g_ram[1].u_fold_ram.write_data_q[28]$_SDFF_PN0_/D; 1 of 10123 endpoints miss
  fail port_skew/func/slow_1p08V_125C/clk: 1.0545 ns (at most 0.5), u_adc_capture.lane_pipe[0][51]$_DFF_P_/CLK
    at 7.841, mean 6.787; 18 of 105 port registers over
  views: FAIL 1 of 193 delays of jacksmelt do not fall from slow to typical to fast
  flat_timing: FAIL
  shift_phases: FAIL
  ir_sum: PASS
