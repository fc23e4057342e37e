Run rel15: release 1.3.1
========================

Run rel15 lays out release 1.3's top again from its routed database with
a new second ECO pass, and signs off both levels. The RTL is release
1.3's and the partition's layout release 1.2.2's; the top's flow up to its
ECO is release 1.3's, and only its ECO stage ran again.

What ran
--------

All of it ran in the clean clone of run rel14, whose build of rel14 was
kept, moved forward by ``git pull`` from ``8db8e6b`` to ``5a8b98e`` (the
new second pass; the files that rel14's records had left changed in the
clone were restored first). Make reran only the stages whose inputs'
content had changed: the top's ECO stage, both passes. Every stage ran at
8 threads, the partition's sign-off at 7 and the release bars at 6.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time (UTC, 2026-12-25)
   * - The top's ECO, both passes
     - ``make CORES=8 layout-jacksmelt``
     - 06:35 to 07:22
   * - Partition sign-off, both loads
     - ``make CORES=7 RECORD=--record signoff-channelizer``
     - 06:37 to 07:08, its DRC 818 s
   * - Top sign-off, both loads
     - ``make CORES=8 RECORD=--record signoff-jacksmelt``
     - 07:23 to 08:04, its DRC 2,007 s
   * - Own checks
     - ``make own-checks``
     - 08:04 to 08:37
   * - Release bars, views and pictures
     - ``make CORES=6 release``
     - 08:04 to 08:22, beside the own checks
   * - Grid analysis
     - ``make grid-drop``
     - 08:28 to 08:31

The four boundary paths of release 1.3
--------------------------------------

Flat timing on rel14's exports, read path by path at the slow corner
(``report_checks -through`` each pin, func mode):

- ``wt_data[25]`` into ``u_chan2`` and ``u_chan3`` (4.222 and 4.213 ns
  outside): ``u_regfile.wt_data[25]``, a drive-2 scan flop whose clock
  comes 3.930 ns after ``clk`` behind two useful-skew cells (0.82 ns),
  drives 0.40 pF with a 1.27 ns slew into a drive-8 long-wire buffer;
  after it the drive-1 placement buffer ``place21174`` drives both
  partitions' pins, 0.244 pF, with a 1.54 ns slew and 1.82 ns of delay.
- ``wt_channel[2]`` into ``u_chan0`` and ``u_chan1`` (4.009 and
  4.007 ns): the same pattern, ``u_regfile.wt_channel[2]`` behind two
  useful-skew cells (3.830 ns), a drive-8 long-wire buffer and the drive-1
  ``place21213`` over 0.251 pF (1.58 ns slew, 1.84 ns). The same path is
  shift mode's worst setup path (+4.076 ns, ``shift_clk0`` to
  ``shift_clk1``).
- ``chan_valid`` out of ``u_chan0`` (4.167 ns): after the partition's
  output buffer, the top's ``place21691`` (drive 2, 0.211 pF, 0.675 ns
  slew), ``place21690`` (drive 4), then ``fanout22731`` (drive 1,
  0.166 pF, 1.05 ns slew, 0.83 ns) and four more drive-1 fanout buffers
  of 4 to 8 loads to ``u_fold_engine.reference_re[2]``.

The cause is the same in all four: drive-1 buffers that placement's
repair put on long partition edge nets. Those paths meet setup by 0.99 to
1.76 ns, so neither the flow's repairs nor the ECO, which all work from
slack, touched them, and no step held the budget. Release 1.2.2's top had
other buffers on the same nets.

The new second pass
-------------------

The second pass (``flow/jacksmelt/eco_again.tcl``) reads the first pass's
result on its own sign-off parasitics, and after its repairs now:

- trims group 0's window back to 0.46 ns before its reroute, with a delay
  gate at the ring clock mux where the ring registers lead and then the
  first pass's edge steps, and stops the stage if the window ends over
  0.5 ns;
- holds the partition boundary budgets: each partition pin whose worst
  path reads over 3.8 ns outside the partition at the slow corner has the
  top's cells on that part sized up, largest stage delay first, each size
  kept only where it shortens the outside part and keeps hold at its loads
  and setup at its drivers;
- puts a diode back on every partition edge net that later hold and scan
  buffers left without one, as the route stage places them;
- sizes the reset buffers of every reset pin under 0.4 ns of recovery in
  its view, up from 0.3 ns.

The pass's own log on rel14's first-pass result (the first pass reran and
gave the same result: 0.480 ns, 330 instances, 646 nets)::

    Window before this pass: group 0 0.537 ns over 4704 registers at the slow corner, limit 0.500 ns
    ECO: 30 reset pins under 0.4 ns of recovery at the slow corner
    ECO: recovery at u_fold_phase.trim[18]$_DFFE_PN0P_/RESET_B 0.313 -> 0.489 ns at the slow corner
    Window: delay gate window_ring_delay_pass at the ring clock mux, group 0 0.537 -> 0.512 ns slow, 0.369 -> 0.358 ns fast, ring setup 1.989 -> 2.164 ns, hold 0.131 -> 0.051 ns, worst hold 0.100 -> 0.051 ns
    Window: delay gate window_ring_delay_pass taken out again
    Window edges: 13 of 14 steps kept, goal 0.460 ns
    Window after this pass's trim: group 0 0.454 ns over 4704 registers at the slow corner, limit 0.500 ns
    Window after this pass's trim: group 0 0.337 ns at the fast corner
    ECO: 5 partition pins over 3.80 ns outside at the slow corner, worst 4.273 ns
    ECO: place21174 sg13g2_buf_1 -> sg13g2_buf_2, u_chan2/wt_data[25] outside 4.273 -> 3.776 ns, hold 1.480 ns
    ECO: place21174 sg13g2_buf_2 -> sg13g2_buf_4, u_chan3/wt_data[25] outside 3.753 -> 3.566 ns, hold 1.420 ns
    ECO: fanout22731 sg13g2_buf_1 -> sg13g2_buf_2, u_chan0/chan_valid outside 4.165 -> 3.717 ns, hold 0.528 ns
    ECO: place21213 sg13g2_buf_1 -> sg13g2_buf_2, u_chan0/wt_channel[2] outside 4.045 -> 3.549 ns, hold 1.440 ns
    ECO: place21213 sg13g2_buf_2 -> sg13g2_buf_4, u_chan1/wt_channel[2] outside 3.547 -> 3.361 ns, hold 1.373 ns
    ECO: worst partition pin 3.717 ns outside at the slow corner, at u_chan0/chan_valid, limit 4.0 ns
    ECO: 39 diodes on partition edge nets without one
    ECO: 184 instances new, resized or moved
    ECO: 328 nets to route again

The edge steps put a drive-1 buffer ahead of each of the ring tree's
eight branches (group 0 0.540 to 0.512 ns), then weakened three early
leaves and slowed two of their trim cells (to 0.454 ns). The 39 diodes
went on the six ``adc_sample`` nets of ``u_chan3`` (a hold buffer's
output), ``u_chan2``'s ``scan_en`` and the partitions' scan input nets.
The reroute ended with no violation and no antenna fault in the router's
check.

The budget step's view reads the outside part within 0.05 ns of flat
timing on rel14 (4.273 against 4.222 ns at ``u_chan2/wt_data[25]``,
4.165 against 4.167 ns at ``chan_valid``); its mean register clock is the
clock pin's arrival plus the midpoint of the view's clock tree paths
(1.828 and 2.259 ns), 0.04 ns before flat timing's mean. Before the run,
the window, budget and diode steps were tried in a session on rel14's
first-pass result without routing (trial p2, 8 threads), and gave the
same figures as the pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - rel15-signoff-chan
     - SIGNOFF PASS, 30 passed
     - as rel14-signoff-chan: setup +0.129 ns (func, slow), hold +0.032 ns
       (func, fast); IR 0.173%; 75.19 mW; coverage 98.7% and 98.9%,
       mutants 100% and 80%
   * - rel15-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel15-signoff-top
     - SIGNOFF PASS, 31 passed
     - setup at the slow corner +0.144 ns in func, +4.172 ns in shift,
       +0.436 ns in capture; hold +0.184 ns slow, +0.184 ns typical,
       +0.095 ns fast; port register skew 0.123 ns (slow) in func on
       ``clk``, 0.230 ns (slow) in capture on ``tck``; clock slew
       101.78 ps of 150 ps; IR 0.950% (VDD) and 0.839% (VSS); 358.12 mW
       against the 370 mW goal; coverage 97.7% and 97.2%, mutants 90% and
       85% (survivors 18, 27, 30, 95, 104 and 108, as in rel14); DRC
       (2,007 s), LVS, antenna, equivalence, gate-level bench, crossings
       and frozen tables pass
   * - rel15-signoff-top-shift
     - power and ir passed
     - 35.83 mW; IR 0.121% (VDD) and 0.133% (VSS)
   * - rel15-release-chan, rel15-release-top
     - SIGNOFF PASS, 31 and 32 passed
     - ``make release``, with ``make views`` (every view of both levels,
       exit 0) and ``make picture``
   * - rel15-grid-chan, rel15-grid-top, rel15-grid-top-shift
     - PASS
     - 0.188% (partition), 0.981% (top, functional, VDD at ``u_chan1``),
       0.210% (top, shift)

The lock check is not applicable in the clone, which has no lock beside
it; run in the project's own checkout on the same commit it passes at
both levels.

Release 1.2's targets
---------------------

Clock power: ``scripts/clock_power.py`` on each routed top and sign-off's
power of each instance. Arrivals: ``make clock-arrivals`` on each run's
exports (rel14's were copied aside before rel15's sign-off replaced them,
and read with the same script). Hold buffers: the top's final netlist's
instances named by the resizer's hold repair (``hold``), the ECO's hold
step (``eco_hold``), its reset removal step (``eco_reset``) and the
margins step's hold step (``eco_slow_hold``). The rel13 and rel6 columns
are those runs' records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - Release 1.2.2 (rel13)
     - Release 1.3 (rel14)
     - rel15
     - Target
   * - Clock network power, functional load, typical
     - 58.42 mW
     - 17.53 mW in 1,844 cells
     - 19.06 mW in 2,421 cells
     - 19.05 mW in 2,429 cells
     - at most 29 mW
   * - Total functional power, typical
     - 398.75 mW
     - 356.39 mW
     - 358.13 mW
     - 358.12 mW (goal passes)
     - at most 370 mW
   * - Shift power, typical
     - 43.75 mW
     - 35.65 mW
     - 35.83 mW
     - 35.83 mW
     - no higher
   * - ``clk`` at its latest top register, slow
     - 6.506 ns
     - 3.754 ns
     - 3.951 ns
     - 3.962 ns, at ``u_fold_engine.g_ram[1].u_fold_ram.write_data_q[48]``
     - at most 4.0 ns
   * - ``ring_clk`` at its latest register, slow
     - 5.504 ns
     - 2.927 ns
     - 2.731 ns
     - 2.731 ns
     - no later
   * - ``tck`` at its latest register, slow, capture
     - 7.590 ns (top), 8.159 ns (partitions)
     - 4.803 ns (top), 4.749 ns (partitions)
     - 4.883 ns (top), 4.671 ns (partitions)
     - 4.885 ns (top), 4.673 ns (partitions)
     - no later
   * - Group 0 in shift, shift phase script, slow and fast
     - 0.498 ns, 0.311 ns
     - 0.488 ns, 0.315 ns
     - 0.535 ns, 0.369 ns
     - 0.456 ns, 0.338 ns
     - at most 0.5 ns
   * - Setup at the slow corner, func, shift, capture
     - +0.102, +4.138, +0.345 ns
     - +0.132, +4.141, +0.457 ns
     - +0.136, +4.076, +0.337 ns
     - +0.144, +4.172, +0.436 ns
     - no lower
   * - Hold, worst of every mode, fast, typical and slow
     - +0.066, +0.121, +0.180 ns
     - +0.101, +0.166, +0.204 ns
     - +0.095, +0.184, +0.207 ns
     - +0.095, +0.184, +0.184 ns
     - no lower
   * - Port register skew, slow, func and capture
     - 0.212, 0.325 ns
     - 0.177, 0.236 ns
     - 0.124, 0.310 ns
     - 0.123, 0.230 ns
     - no higher
   * - Hold buffers in the top's final netlist
     - 2,340
     - 950 (909, 19, 10 and 12)
     - 1,004 (969, 12, 0 and 23)
     - 1,004 (969, 12, 0 and 23)
     - counted
   * - Partitions' ``clk`` pins, spread, slow and fast
     - not measured
     - 0.088 ns, 0.006 ns
     - 0.032 ns, 0.010 ns
     - 0.026 ns, 0.007 ns
     - at most 0.1 ns (the plan)

Every target of release 1.2 is met in rel15; release 1.3 (rel14) missed
group 0's window, shift setup and capture setup.


Own checks
----------

``make own-checks`` on rel15's exports ended with exit status 2, from
the strict antenna check alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, ring resets
     - PASS (3,664 samples; 680 trials)
   * - Scan shift, scan inputs, chains
     - PASS (20 chains, 15,304 cells; 4 x 1,176 at the top;
       ``doc/jacksmelt.chains`` regenerated, the chains unchanged)
   * - Flat timing
     - PASS: setup +0.129 ns (func, slow), hold +0.031 ns (fast), every
       loaded net annotated; every boundary within its budget, the worst
       3.709 ns outside (out of ``u_chan0`` at ``chan_valid``) and
       2.150 ns inside (``wt_data[8]``); each partition's worst input is
       ``wt_data[25]``, at 3.558 to 3.615 ns, so ``wt_channel[2]`` reads
       less
   * - Shift phases
     - PASS: group 0 0.456 ns slow and 0.338 ns fast; every pair of groups
       at least 8.891 ns apart slow, 9.503 ns fast
   * - IR sum
     - PASS, 0.1729% + 0.9497% = 1.1227% at the simulated load, 1.4033% at
       1.25 times it (limit 2%)
   * - Floorplan checks
     - PASS at both levels (25 and 44 items, run by the sign-off targets)
   * - Strict antenna check
     - FAIL: 2 gates over 220, both the partition's history RAM
       ``A_ADDR[7]`` net (256.2, in each partition, as in rel13 and rel14);
       the top's worst gates read 203.1 (a fold RAM write data hold buffer)
       and 200.4 (a hold buffer on ``chan_data[30]``); 6 gates at or over
       200; no item of other rules. The two top gates at 220.7 of rel14
       were ``u_chan3``'s hold buffer on ``adc_sample[2]``, whose top net
       had lost its diode to a later hold buffer; that net now has one.

An early run of the strict check on the same GDS (``--out
build/scripts/antenna_strict_early``, from 07:31) gave the same lines.
The lock check passes at both levels in the project's own checkout on
``5a8b98e``'s files (``signoff run --only lock``).

``make results`` wrote ``doc/results.rst`` from the rel15 runs, and
``scripts/worst_paths.py`` ``runs/worst-paths.rst``.

Clean rebuild
-------------

Run rel15-clean rebuilt both levels from their sources: a second clone of
``5a8b98e`` with an empty ``build/``, ``make CORES=8 signoff`` from 08:07
(the partition's flow 08:07 to 08:30, the top's flow 08:30 to 09:25, its
ECO to 10:04, its sign-off to 10:50 with its DRC 2,513 s, the own checks
by 11:38, where ``make signoff`` ended with exit status 2 from the
strict antenna check alone). It reproduced the layout of record:

- The partition's final netlist and DEF after its ECO have the same
  SHA-256 as the build that rel14 and rel15 reused (release 1.2.2's
  partition), and so does the partition's routed netlist.
- The top's placed, clock tree and routed databases (``3_place.odb``,
  ``4_cts.odb``, ``5_route.odb``, ``6_final.odb``) have the same SHA-256
  as rel14's, and the top's final DEF and netlist after the ECO the same
  as rel15's. The two GDS files have the same size and differ in 2,820
  bytes, which fits the write dates that GDS keeps in each structure's
  header; they were not compared shape by shape.
- Both levels give SIGNOFF PASS (31 checks at the partition and 32 at the
  top, the record check included, since the clone's ``runs/signoff.csv``
  is rel14's and its figures are within their tolerances), with the same
  figures as rel15: setup +0.14409 ns and hold +0.094785 ns at the top,
  358.12 mW, 35.829 mW in shift, 6.6488 mW a partition in shift.
- Every own check gives the same result as on rel15: all pass but the
  strict antenna check, whose gates file is the same (256.2 at the
  partition's history RAM net, the top's worst 203.1 and 200.4); group 0
  0.456 ns slow; flat timing's worst boundary 3.709 ns.
