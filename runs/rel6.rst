Run rel6: release 1.1
=====================

Run rel6 builds both levels from an empty build folder on a clean clone of
commit ``41a4ea6`` and gives release 1.1. Against run rel3 it changes two
things: the supply taps run to the die edge (probe taps-1, ``taps.rst``),
and the top's ECO ends with ``flow/jacksmelt/eco_worst_shift.tcl``, 57 trim
cell swaps that hold scan group 0 inside its shift window (probe and trial
window-1, ``window.rst``). Its ECO also measures the lane branch's routed
length and stops above 1,400 um. Every make ran with ``CORES=8`` (8 threads
a flow stage, ``-j 8`` a sign-off run), and nothing else was run in the
clone or its build while it ran. Runs rel5 (below) and CI ran beside it on
the same machine.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Run name
     - Start
     - End
   * - Partition flow from synthesis to GDS, ECO, views of three corners
     - rel6-chan, rel6-eco-chan
     - 04:42
     - 05:00
   * - Partition whole sign-off and shift-load run (beside the top's flow)
     - rel6-signoff-chan, rel6-signoff-chan-shift
     - 05:00
     - 05:12
   * - Top flow from synthesis to GDS on the partition's views after its ECO
     - rel6-top
     - 05:00
     - 05:48
   * - Top ECO (``eco_timing.tcl``, ``eco_trim.tcl``, ``eco_worst.tcl``,
       ``eco_worst_shift.tcl``)
     - rel6-eco-top
     - 05:48
     - 06:02
   * - Top whole sign-off and shift-load run
     - rel6-signoff-top, rel6-signoff-top-shift
     - 06:02
     - 06:30
   * - Own checks (``make own-checks``)
     - rel6 own checks
     - 06:30
     - 06:42
   * - Grid analysis after placement (``make grid-drop``)
     - rel6-grid-chan, rel6-grid-top, rel6-grid-top-shift
     - 06:42
     - 06:44
   * - Release bars, views and pictures (``make release``)
     - rel6-release-chan, rel6-release-top, rel6-views
     - 06:44
     - 06:54

``make signoff`` exited with status 0.

Layout
------

The top's placement (``3_5_place_dp.odb``) and routed database before the
ECO (``6_final.odb``) hold the same instances, cells and locations as
rel3's: the taps change only TopMetal2 shapes and pins, which no placement
or routing step reads. The ECO found every instance that its by-name files
expect. Lines of the ECO's log::

  ECO: timing before the changes, sign-off parasitics
  worst slack max -1.060
  worst slack min -0.065
  ECO: 549 instances new, resized or moved
  ECO: 1076 nets to route again
  ECO: lane branch routed over 985.5 um (clknet_7_86_0_core_clk_regs net22597), limit 1400 um

The lane branch runs 985.5 um from the seventh-level node east of the
channels' junction down the centre channel (rel3: 1,100.9 um; rel2, before
the branch moved: 3.75 mm round ``u_chan0``). It is shorter than rel3's
because the lane leaves' swapped trim cells were routed again.

Sign-off results
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Run
     - Verdict
     - Figures
   * - rel6-signoff-chan
     - SIGNOFF PASS, 31 passed (rebuilt, levels, record not applicable)
     - the same figures as rel3-signoff-chan: setup +0.129 ns (func, slow),
       hold +0.032 ns (func, fast); IR 0.173%; 75.19 mW; coverage 98.7% of
       lines and 98.9% of branches; mutants 100% and 80%
   * - rel6-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel6-signoff-top
     - SIGNOFF PASS, 32 passed (rebuilt, record not applicable)
     - setup +0.102 ns in func at the slow corner
       (``u_fold_engine.product_im[1][1]`` to fold RAM 1's
       ``write_data_q[28]``), +4.138 ns in shift, +0.345 ns in capture; hold
       +0.066 ns at the fast corner (every mode), +0.121 ns typical,
       +0.180 ns slow; port register skew 0.212 ns (slow), 0.183 ns
       (typical), 0.180 ns (fast) in func on ``clk`` and 0.325 ns (slow) in
       capture on ``tck``; electrical met at every corner; IR 1.011% (VDD)
       and 0.930% (VSS) over 18 pin shapes a rail; 398.8 mW; DRC, LVS,
       macros, antenna, equivalence, gate-level bench (throughput ``FIGURE
       cycles_per_channel 2.000``), crossings, frozen tables and goals pass
   * - rel6-signoff-top-shift
     - power and ir passed
     - 43.75 mW with each partition at its shift-load power; IR 0.183% (VSS)
       and 0.13% (VDD)
   * - rel6-grid-chan, rel6-grid-top, rel6-grid-top-shift
     - PASS
     - 0.188% (partition), 0.984% (top, functional, VDD at ``u_chan1``),
       0.232% (top, shift); rel3: 0.188%, 0.834% and 0.216%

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
     - 20 chains, 15,272 cells, every group balanced (4 x 1,168 at the top,
       662 and 663 in each partition); chain file regenerated
   * - ``make flat-timing``
     - PASS
     - setup +0.102 ns (func, slow), +3.995 ns (shift), +0.143 ns
       (capture); hold +0.031 ns (fast, func and capture), +0.047 ns
       (shift); every partition budget met (outside at most 3.961 ns at
       ``u_chan0/chan_valid``, inside at most 2.154 ns at
       ``u_chan1/wt_data[8]``); every loaded net annotated (1,993 drivers
       without a load, as before)
   * - ``make shift-phases``
     - PASS
     - group 0 within 0.498 ns (slow) and 0.311 ns (fast), from 0.916 and
       0.382 ns in rel3, from ``u_fold_engine.bin_power[35]`` to
       ``u_solver.folded[72]`` at slow; each partition group 0.457 ns (slow) and 0.207 ns
       (fast); every pair of groups at least 8.471 ns apart; ``scan_en``
       settles within 11.578 ns
   * - ``make ir-sum``
     - PASS
     - 0.173% + 1.011% = 1.183% at the simulated load, 1.479% at 1.25
       times it, limit 2%
   * - floorplan checks (in ``make signoff``)
     - PASS
     - both levels (25 and 44 items), the top's ``grid/taps/edge`` items
       among them: 18 of 18 fingers a rail at the die edge
   * - rel6-release-chan
     - SIGNOFF PASS, 32 passed
     - the release bars at the partition
   * - rel6-release-top
     - SIGNOFF PASS, 33 passed
     - the release bars at the top
   * - rel6-views
     - PASS
     - all 26 view files built and every view check passed; the top's
       timing views give ``clk``, ``ring_clk`` and ``tck`` insertion delays
       of 6.506, 5.048 and 5.138 ns (slow), and all 193 delays fall from
       slow to typical to fast; the top's LEF has the 18 fingers of each
       rail as pins on the die edge (obstructions on every layer cover the die
       outside the keep-out, fingers included, as before)

Tool lines
----------

::

  SIGNOFF PASS channelizer: 31 passed; not applicable: rebuilt, levels, record
  SIGNOFF PASS jacksmelt: 32 passed; not applicable: rebuilt, record
  SIGNOFF PASS channelizer: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS jacksmelt: 33 passed; not applicable: rebuilt
  views: jacksmelt clk insertion delay 6.506, 4.243, 2.952 ns
  views: jacksmelt: 193 delays fall from slow to typical to fast
  views: every view of both levels in build/views
  grid_drop: PASS VDD: worst drop 11.81 mV (0.984%, limit 1.300%) at u_chan1 at (2804.7600, 576.5860) over 35457 nodes
  reset_x: PASS
  SCAN SHIFT PASS: 4 chains, 2650 cells, 3 loads, 2 captures
  SCAN SHIFT PASS: 20 chains, 15272 cells, 3 loads, 2 captures
  scan_inputs: PASS: 4 scan inputs
  chains: PASS: 20 chains, 15272 cells
  flat_timing: PASS: jacksmelt flat in 3 modes at 2 corners, every net annotated
  slow_1p08V_125C  0      shift_clk0        4672     6.587     7.780     0.498
  fast_1p32V_m40C  0      shift_clk0        4672     2.678     3.271     0.311
  shift_phases: PASS: 5 groups at 2 corners
  ir_sum: partition 0.1729% + top 1.0105% = 1.1834% at the simulated load, 1.4793% at 1.25 times the load, limit 2.0%
  ir_sum: PASS

Run rel5: the taps alone
------------------------

Run rel5 is ``make signoff RECORD=--record``, ``make grid-drop`` and
``make release`` of commit ``b7c871b`` (the taps, the floorplan check's tap
items and the lane branch guard, without the window swaps) on a clean clone
from an empty build folder, started at 04:02 as a fallback before trial
window-1 had passed. Its top's routed database before the ECO equals rel3's
instance for instance, so the ECO's by-name files held; its ECO routed the
lane branch over 1,100.9 um. Both levels gave SIGNOFF PASS (31 and 32
checks) and passed the release bars (32 and 33); the top's IR read 1.01%
(VDD) and 0.93% (VSS), the same as rel6's; every own check passed but the
shift phase check, which read rel3's 0.916 ns. It is not the release.
