Run rel3: both levels signed off
================================

Run rel3 builds both levels from an empty build folder on a clean clone,
with the top's ECO extended by ``flow/jacksmelt/eco_worst.tcl``: the last
setup and hold endpoints of rel2 sized and delayed by name (probe and run
eco-top-7) and the ADC lane registers' clock branch moved east of the
channels' junction (trial lane-1), both in ``eco-top-7.rst``. Every make ran
with ``CORES=8`` (8 threads a flow stage, ``-j 8`` a sign-off run).

Commits and steps
-----------------

The clone was made from commit ``95b11a4`` (the sized and delayed endpoints)
and the first step of ``make signoff``'s recipe, the partition's flow, ran
there; ``make signoff RECORD=--record`` followed at once on the same commit.
While the top's flow ran, the clone moved to ``46745fc``, ``662b5a3`` and
``c5cc24b``: these change only the pending rows, records, and the top's ECO
file, which gained the lane branch section at 21:28, a minute after the ECO
stage had started its extraction and before the stage's OpenROAD session
sourced the file (its log shows the new section's lines); the pending rows
changed before the top's sign-off began (21:43). Every stage therefore ran the files of ``c5cc24b``, which equal
those of ``e8f8f0b`` (rel2) but for ``eco_worst.tcl``. The top's routed
database before its ECO is the same file as rel2's, byte for byte.

A stray ``make`` of the ECO stage's hash stamp, without the
``FLOW_PARTITION_VIEW=eco`` that ``make signoff`` passes, rewrote the top's
stamps for the placed partition view and made that view's partition
abstract in the build (unused) at 21:28, while the ECO stage was starting.
The stamps were recomputed with the right view at once and their times set
back, so that the rest of the recipe found the stages done; the stage
inputs' hashes then agreed with the files.

.. list-table::
   :header-rows: 1

   * - Step
     - Run name
     - Start
     - End
   * - Partition flow from synthesis to GDS, ECO, views of three corners
     - rel3-chan, rel3-eco-chan
     - 20:02
     - 20:27
   * - Partition whole sign-off and shift-load run (beside the top's flow)
     - rel3-signoff-chan, rel3-signoff-chan-shift
     - 20:27
     - 20:42
   * - Top flow from synthesis to GDS on the partition's views after its ECO
     - rel3-top
     - 20:27
     - 21:26
   * - Top ECO (``eco_timing.tcl``, ``eco_trim.tcl``, ``eco_worst.tcl``)
     - rel3-eco-top
     - 21:26
     - 21:43
   * - Top whole sign-off and shift-load run
     - rel3-signoff-top, rel3-signoff-top-shift
     - 21:43
     - 22:22
   * - Own checks (``make own-checks``)
     - rel3 own checks
     - 22:22
     - 22:35
   * - Grid analysis after placement (``make grid-drop``)
     - rel3-grid-chan, rel3-grid-top, rel3-grid-top-shift
     - 22:35
     - 22:37
   * - Release bars and views (``make release``)
     - rel3-release-chan, rel3-release-top, rel3-views
     - 22:37
     - 22:52

Flow figures of the top
-----------------------

The flow's own reports (its merged constraints, both corners loaded):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point
     - rel2
     - rel3
   * - Routed (final report): setup (TNS), hold (TNS)
     - -0.704 ns (-29.530), -0.040 ns (-0.040)
     - the same database
   * - ECO, before its changes, on sign-off parasitics: setup (TNS), hold
     - -1.060 ns (-89.977), -0.065 ns
     - -1.060 ns (-89.977), -0.065 ns
   * - ECO: instances new, resized or moved; nets routed again
     - 394; not read
     - 495; 1,001
   * - After the ECO (final report, every group): setup, hold
     - -1.919 ns, -0.005 ns
     - -1.916 ns, +0.069 ns

The flow's merged view reads setup about 2 ns worse than any one mode at
sign-off (both corners loaded, every clock on the core tree at once); its
figures are kept for comparison between runs only.

Sign-off results
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Run
     - Verdict
     - Figures
   * - rel3-signoff-chan
     - SIGNOFF PASS, 31 passed (rebuilt, levels, record not applicable)
     - the same figures as rel2-signoff-chan: setup +0.129 ns (func, slow),
       hold +0.032 ns (func, fast); IR 0.173%; 75.19 mW; the lock compared
       and passed
   * - rel3-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel3-signoff-top
     - SIGNOFF PASS, 32 passed (rebuilt, record not applicable)
     - setup +0.052 ns in func at the slow corner (``product_re[1][1]`` to
       fold RAM 1's ``write_data_q[63]``), +4.138 ns in shift, +0.316 ns in
       capture; hold +0.055 ns at the fast corner (every mode), +0.184 ns at
       the slow one; port register skew 0.276 ns (slow), 0.203 ns
       (typical), 0.177 ns (fast) in func on ``clk`` and 0.471 ns (slow) in
       capture on ``tck`` (rel2: 0.622 and 0.634 ns); electrical met at every
       corner; IR 0.919% (VSS) and 0.879% (VDD); 398.8 mW; DRC, LVS,
       macros, antenna, equivalence, gate-level bench, crossings, frozen
       tables and goals pass
   * - rel3-signoff-top-shift
     - power and ir passed
     - 43.76 mW with each partition at its shift-load power; IR 0.182% (VSS)
       and 0.119% (VDD)
   * - rel3-grid-chan, rel3-grid-top, rel3-grid-top-shift
     - PASS
     - 0.188% (partition), 0.834% (top, functional), 0.216% (top, shift),
       on the same placed databases as rel1 and rel2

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
     - 3,664 samples of every control output, none unknown after reset
   * - ``make scan-shift-channelizer``, ``make scan-shift-jacksmelt``
     - PASS
     - every chain of both final netlists (4 and 20 chains, 2,650 and
       15,272 cells) loaded three times and captured twice
   * - ``make scan-inputs``
     - PASS
     - the 4 partition scan inputs reach only scan data pins
   * - ``make chains``
     - PASS
     - 20 chains, 15,272 cells; chain file regenerated
   * - ``make flat-timing``
     - PASS
     - setup +0.052 ns (func, slow), +3.981 ns (shift), +0.115 ns
       (capture); hold +0.031 ns (fast, func and capture), +0.047 ns
       (shift); every partition budget met (outside at most 3.893 ns at
       ``u_chan0/chan_valid``, inside at most 2.154 ns at ``wt_data[8]``);
       every loaded net annotated (1,993 drivers without a load, as before)
   * - ``make shift-phases``
     - FAIL
     - group 0 skew 0.916 ns (slow) against 0.6 ns, met at fast (0.382 ns;
       rel2 0.910 and 0.643 ns), from ``u_fold_engine.product_re[2][1]``
       (earliest, moved 0.38 ns earlier by the ECO for func setup) to
       ``u_regfile.wt_data_register[17]`` (latest); the lane registers are
       no longer at either end; partition groups 0.457 ns (slow) and
       0.207 ns (fast); every pair of groups at least 8.463 ns apart;
       ``scan_en`` settles within 11.444 ns
   * - ``make ir-sum``
     - PASS
     - 0.173% + 0.919% = 1.092% at the simulated load, 1.365% at 1.25
       times it, limit 2%
   * - floorplan checks (in ``make signoff``)
     - PASS
     - both levels
   * - rel3-release-chan
     - SIGNOFF PASS, 32 passed
     - the release bars at the partition
   * - rel3-release-top
     - SIGNOFF PASS, 33 passed
     - the release bars at the top
   * - rel3-views
     - PASS
     - all 26 view files built and every view check passed; the top's
       timing views give ``clk``, ``ring_clk`` and ``tck`` insertion delays
       of 6.657, 5.048 and 5.145 ns (slow), and all 193 delays fall from
       slow to typical to fast

``make signoff`` exited with status 2 on the shift phase check alone.

Probe shift-skew-1: what limits group 0's skew
----------------------------------------------

An OpenROAD session on rel3-signoff-top's netlist and slow-corner
parasitics in the shift mode read the late clock arrival at each of group
0's 4,672 registers (the partitions and RAMs left out). Percentiles: 1st
7.262 ns, median 7.426 ns, 99th 7.893 ns, latest 7.938 ns
(``u_regfile.wt_data_register[17]``), earliest 7.022 ns
(``u_fold_engine.product_re[2][1]``). The best window of 0.6 ns (7.294 to
7.894 ns) holds 4,571 registers; 55 lie before it (31 in the ADC capture,
14 in the fold engine, 8 in the timebase, 2 others) and 46 after it (25 in
the register file, 16 in the coefficient store, 3 in the divider, 2 in the
fold engine). Closing the check needs trims on the leaves of about 100
registers in shift that keep func setup and hold, which was not run.

Tool lines
----------

The verdicts of the whole runs, in the order rel3-signoff-chan,
rel3-signoff-top, rel3-release-chan and rel3-release-top, the views, and
the own checks' verdicts::

  SIGNOFF PASS channelizer: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS jacksmelt: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS channelizer: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS jacksmelt: 33 passed; not applicable: rebuilt
  views: jacksmelt: 193 delays fall from slow to typical to fast
  views: every view of both levels in build/views
  reset_x: PASS
  scan_shift: PASS (both levels)
  scan_inputs: PASS: 4 scan inputs
  chains: PASS: 20 chains, 15272 cells
  flat_timing: PASS: jacksmelt flat in 3 modes at 2 corners, every net annotated
  shift_phases: FAIL
  ir_sum: PASS

Run rel4: the same commit again from an untouched clone
-------------------------------------------------------

Since rel3's clone moved during the run and a stray ``make`` touched its
build (above), a second ``make signoff RECORD=--record`` of commit
``c5cc24b`` was started at 22:42 on a fresh clone with an empty build
folder, 8 threads, with nothing run in its clone or build until it ended
(01:04, exit status 2 on the shift phase check alone, as rel3).

- The top's routed database before the ECO and its layout of record after
  the ECO (``eco/results/6_final.odb``) are the same files as rel3's, byte
  for byte, and so is the ECO's netlist.
- rel4-signoff-chan: SIGNOFF PASS, 31 passed; rel4-signoff-top: SIGNOFF
  PASS, 32 passed. Every figure of both reports equals rel3's but the RTL
  simulation's run time.
- Own checks: reset-x, scan shift (both levels), scan inputs, chains, flat
  timing and IR sum PASS with rel3's figures; shift phases FAIL with the
  same table (group 0 0.916 ns at slow, 0.382 ns at fast).

Top flow 23:06 to 00:00, ECO to 00:15, the top's sign-off to 00:48, own
checks to 01:04. ``make grid-drop`` and ``make release`` were not run in
rel4; their figures are rel3's.
