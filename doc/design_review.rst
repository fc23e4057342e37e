=============
Design Review
=============

The plan of Jacksmelt-CHN was reviewed before design work by working concrete cases through it.
Every fault that was shown with a failing case is listed below with its fix and the test or run
that covers it. Findings R1 to R15 come from the first review of the plan and S1 to S4 from the
second, and S5 from the first global routing of the top. G1 to G6 come from the review of the
grid that was amended after the first routed top read 2.86% of static drop. P1 to P3 come from
the review of the plan's amendment after release 1.0 (group 0's shift skew and the supply taps).
C1 to C4 come from the review of the amendment for release 1.2 (the top's clock network), and D1
to D7 from a review of how the built tree departs from that amendment, held with only the
requirements and the changed plan in hand. The bench runs are described in the specification, section Verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The folds see weighted data. After solve 1 corrects input 1 (half gain, 3 ns late), the next
       integration sees unity, solve 2 writes unity weights and the error comes back after the
       swap.
     - Serious
     - A weight write with ``wt_multiply`` stores the active weight times the written value, using
       the idle weight multiplier in an odd slot. The solver writes relative corrections.
     - ``+test=calibration``
   * - R2
     - Every fold RAM is read or written on every cycle while it integrates, so the solver finds
       no free slot, and at 64 channels all 256 words are in use, leaving no second buffer.
     - Serious
     - A fixed sequence of integrate, freeze, read and solve, write, swap, clear. The four RAMs are
       read in parallel. The power window covers an integration and the solve after it.
     - ``+test=workload``, ``+test=calibration``, IR check over the workload's power window
   * - R3
     - Bin 0 of a frame reaches the weight stage more than a spectrum after its ``spectrum_start``
       (151 cycles at 64 channels), so a swap taken at the next ``spectrum_start`` flips the bank in
       the middle of the spectrum then leaving.
     - Minor
     - A frame marker travels with the data, and the bank flips when it reaches the weight RAM
       read. Swap and fold-phase timing are defined at ``chan_first``.
     - ``+test=calibration``, partition unit bench
   * - R4
     - Registering ``scan_en``, ``test_mode`` or ``rst_n`` at the partition boundary shifts once on
       the capture pulse, clocks a register by the mux it selects, or resets the partition in
       shift.
     - Serious
     - The three ports are not registered. ``test_mode`` drives the root clock mux, ``scan_en`` is
       buffered and held by case analysis, ``rst_n`` is timed across the boundary.
     - Scan shift simulation on the final netlists
   * - R5
     - A divider phase that stays high for 10 ns gives a group an extra rising edge when
       ``scan_en`` rises after a capture pulse.
     - Serious
     - Each shift clock is ``tck`` AND a phase register clocked on the falling edge, so every
       test clock is low while ``tck`` is low, and ``scan_en`` changes only then.
     - ``+test=shift``, scan shift simulation (edge count per group)
   * - R6
     - A ring reset released during byte 3 of a frame forwards bytes 3 to 7 as a frame, and the
       next chip reads a data byte as its hop count.
     - Serious
     - Frames are accepted only from a rising edge of ``ring_in_frame`` and acted on once complete.
       The ring output registers are reset synchronously.
     - ``+test=reset_ring``
   * - R7
     - While ``rst_n`` is low a ring write times out with an error but its request stays raised.
       It is executed after release, and its late acknowledge completes the next access.
     - Serious
     - A third synchronizer carries the ``clk`` domain's reset state into ``ring_clk``. While it
       reads "in reset" accesses are refused with an error and raise no request.
     - ``+test=reset_clk``
   * - R8
     - After reset or a restart, ``chan_valid`` rises while the first spectra still use zeros or
       old samples in the filter taps.
     - Minor
     - ``chan_valid`` stays low until the filter and the FFT hold only new samples.
     - ``+test=restart``, partition unit bench
   * - R9
     - A requantized (-128, -128) needs +128 in the conjugate, and its power of 32,768 overflows
       16 signed bits in the fold product.
     - Minor
     - The requantizer saturates symmetrically to plus and minus 127.
     - ``+test=saturate``, partition unit bench
   * - R10
     - At 32 channels bit 5 of ``wt_channel`` drives nothing and fails the structure check.
     - Minor
     - Every width follows ``$clog2(CHANNELS)`` from ``jacksmelt_pkg``.
     - Bench and synthesis at ``CHANNELS`` = 64, the legal value not in use, partition unit
       bench at both
   * - R11
     - The partition RAMs turned R90 along the west edge make a column 1,822 um tall in a
       partition 1,020 um high, with Metal4 supply pins parallel to the Metal5 straps.
     - Serious
     - RAMs in R0 or MX with pins facing north or south, stacked in data-flow order. Outline
       derived from the synthesis area with halos.
     - Floorplan check (orientation, utilization)
   * - R12
     - Budgets of 4.5 ns outside and 3.0 ns inside the partition plus 0.25 ns of uncertainty make
       7.75 ns against a 7.518 ns period.
     - Minor
     - 4.0 ns outside and under 2.5 ns inside, leaving 0.77 ns for OCV and skew.
     - Flat timing at both corners
   * - R13
     - With horizontal TopMetal2 and taps on the north and south edges, the top's vertical current
       runs on TopMetal1 in the channels. The centre channel alone gives about 1.28% at mid-height.
     - Minor
     - The split is 0.3% for the partition and 1.3% for the top at the simulated load. Vertical
       straps are sized in every channel and margin, with the taps over them.
     - IR check of each level at both workloads, IR sum
   * - R14
     - A 1 ns lead of the SRAM clock pins over their registers is skew within the group in shift,
       against the 0.6 ns limit.
     - Minor
     - No lead. The SRAM clocks are gated off in shift, the read path closes with about 1.2 ns
       to spare, and input hold is met with delay cells.
     - Shift phase script at both corners
   * - R15
     - Four fold RAMs of 784.48 um take 3,138 um of a 3,300 um edge, so they must abut and the
       stream gap cannot be at the centre.
     - Minor
     - The die widens to 3,340 um, and the fold RAMs stand as two abutting pairs either side of a
       gap at the die centre.
     - Floorplan check (macro placement, pin sides)
   * - S1
     - A broadcast ``run`` reaches the next chip one ring hop (6.65 samples) later. Its spectra
       then start 7 samples late, which in channel 16 of 32 is 1.75 turns, a 270 degree error that
       the solver cannot see and that changes at each restart.
     - Serious
     - The first ``spectrum_start`` after ``run`` rises is issued when the timestamp modulo
       ``2*CHANNELS`` is zero, so spectrum boundaries follow the timestamp alone.
     - ``+test=restart`` (every ``stream_first`` on the timestamp grid)
   * - S2
     - A capture pulse advances the shift-clock divider by one phase, so the next load clocks
       group 0 at 40 ns after ``scan_in`` has changed, and its chains load one bit out.
     - Serious
     - Every falling edge of ``tck`` loads phase 0 while ``scan_en`` is low, so each shift starts
       with group 0.
     - ``+test=shift``, scan shift simulation (load after a capture)
   * - S3
     - A ``clk`` reset of about 35 ns falls between two ``ring_clk`` edges while a request is
       raised. The ring never sees it, the ``clk`` side has lost the access, and the ring waits for
       an acknowledge forever.
     - Serious
     - The third synchronizer is asserted asynchronously by the ``clk`` reset and released on
       ``ring_clk``. Its assertion ends the outstanding access with the error status and drops
       the request.
     - ``+test=reset_clk`` (20 ns pulses around a write)
   * - S4
     - A ring write to a weight about 25 cycles after ``rst_n`` is released is acknowledged, then
       overwritten by the unity sweep, or dropped if the sweep owns the port.
     - Serious
     - The ``clk`` domain counts as in reset until the 256-cycle sweep has ended, so earlier
       accesses are refused with the error status.
     - ``+test=reset_clk`` (weight writes from the first ring cycle after release)
   * - S5
     - The top's own cells came out at 27,936 (12,000 planned), and global routing of the top
       overflowed in the 98 um band of fold logic under the fold RAMs and in the west column, in
       three runs with two settings of the layer adjustments.
     - Serious
     - The die is derived from a 242 um band and the 4:3 outline: 3,520.32 um by 2,642.22 um.
     - Runs top-route-1 to top-route-4, floorplan check (die size)
   * - G1
     - Quarter-width partition straps recover about 0.7 of the 1.56 points needed, and the north
       band over the fold RAMs keeps 10% TopMetal1 per rail, so the amended grid still reads
       about 1.6% against 1.3%.
     - Serious
     - TopMetal1 fills the north band as well as the channels, the margins and the west column
       (30 um straps at 100 um per rail). The specification, section Power grid, gives each share
       of the drop.
     - ``make grid-drop`` after detail placement, the top's IR check at both loads
   * - G2
     - Straps wider than 30 um break the slit rule, and TopMetal2 at a third per rail with bands
       nears its 70% density limit.
     - Serious
     - No strap, band or trunk is wider than 30 um: bands are two 20 um straps. The specification
       carries each top metal's density.
     - DRC of both levels, floorplan check (strap widths and densities)
   * - G3
     - With both rails' bands at each edge, one rail's taps pass under the other's band with no
       budget, about 0.17% for each tap.
     - Serious
     - VSS's band lies outside at the south edge and VDD's outside at the north edge. The inner
       rail's taps sit on an 8 um strap at the core edge, and their current crosses under the
       outer band on the rail's 30 um TopMetal1 strap.
     - The top's IR check, worst point per rail
   * - G4
     - At floorplan the top's own cells draw nothing, so up to 78 mW of the load is missing.
     - Serious
     - The grid is analysed after detail placement, with the top's measured power spread over its
       cells and each partition at its own measured power.
     - ``make grid-drop``
   * - G5
     - Wider top straps with full via arrays block the west column's Metal2 and Metal4 tracks.
     - Serious
     - The straps are drawn at their old width, so that each via stack down to Metal1 keeps its
       cuts and pitch, and are widened after the grid is built.
     - The top's global routing overflow and congestion
   * - G6
     - The partition's supply pins are its TopMetal1 straps, which widen, so its abstract and the
       top's vias onto it change.
     - Minor
     - The partition's outline, signal pins and logic stay, and the top is laid out on the new
       abstract.
     - The top's macros check
   * - P1
     - An outer rail's tap run from the die edge through the gap in the other rail's 8 um edge
       strap merges with its 20 um band strap into a plate of about 70 um by 54 um, which needs
       slits.
     - Serious
     - Every tap, outer and inner, is drawn as three fingers 20 um wide and 5 um apart, each with
       a pin shape of its own.
     - DRC of the top, floorplan check (slits, taps and fingers): probe taps-1, run rel6
   * - P2
     - Moving group 0's 101 outlying registers into the best 0.6 ns window still leaves the other
       4,571 spread over about 0.63 ns, and each leaf moved earlier costs hold on the paths that
       it launches.
     - Minor
     - The late tail of the sample clock tree is rebalanced as well, with setup and hold closed
       again wherever a leaf moves, aiming at about 0.55 ns at both corners. The ECO's last file
       swaps 57 trim cells: 48 late leaves and one register file branch earlier, the lane branch,
       two fold engine leaves and the timebase later.
     - Shift phase script at both corners, the top's timing sign-off: probe and trial window-1,
       run rel6 (0.498 ns slow, 0.311 ns fast)
   * - P3
     - Three outer taps cut the inner rail's edge strap into four segments. A segment with no tap
       and no TopMetal1 crossing floats.
     - Minor
     - Each segment keeps a via down to one of its rail's TopMetal1 straps or a tap, and one with
       neither is left out.
     - Grid connectivity check at floorplan, the top's grid check and LVS: probe taps-1, run rel6
   * - C1
     - The trunk must cross the channel junction that the signal router already filled, where the
       lane clock once went 3.75 mm round ``u_chan0``. A branch detoured that way misses the 0.1 ns
       pin match by about 0.55 ns.
     - Serious
     - The plan reserved junction tracks for the trunk. The built tree instead routes every clock
       net on Metal4 and Metal5 only, and its partition trunk splits at the centre channel's
       mid-height, with the four pins matched after the tree step (departure D5).
     - Pin arrivals of each partition clock at both corners after routing, and the trunk's routed
       length: trial cts-2 (within 0.13 ns slow, 0.04 ns fast before routing), runs rel7 and rel8 on
       sign-off's parasitics (0.147 and 0.150 ns slow, 0.058 and 0.060 ns fast: not met at the slow
       corner); the pin buffers sized at the tree step in trial D (0.028 ns on estimates) and run
       rel11, release 1.2 (the first cell inside each partition within 0.081 ns slow and 0.003 ns
       fast, ``make clock-arrivals``: met)
   * - C2
     - The stock local trees (clusters of 8, a buffer every 100 um, drive-16 cells) cost 8.42 uW a
       register, 39 mW for the top's registers before any trunk.
     - Serious
     - Leaves of at most 8 sinks (the kit's fanout limit) on drive-4 buffers, drive-16 buffers only
       in the trunk, at most 600 um apart, and trims of drive-1 delay gates and drive-2 buffers
       (departure D1). The target is derived in the specification, section Clocking.
     - Clock power breakdown of release 1.1 (base-1-power) and of the trial trees (trials tree-1 to
       cts-2), sign-off's power check on trial eco-2 (clock network 18.88 mW, 357.74 mW in all), on
       run rel7 (clock network 18.87 mW) and on run rel11, release 1.2 (17.60 mW in 1,843 cells,
       356.48 mW in all)
   * - C3
     - Local trees hung from the partitions' ``clk`` trunk get no pulse in shift or capture, where
       ``clk`` is held at 0, so group 0's chains neither shift nor capture.
     - Serious
     - Every top register stays on ``core_clk``, the output of the core clock mux, which takes the
       raw ``clk`` at the trunk's split point, so the common point of the top's registers and the
       partitions' ``clk`` is that split point.
     - Scan shift simulation through all 20 chains on the final netlist, and the partition
       boundary paths in the flat timing: runs rel7 and rel11 (release 1.2)
   * - C4
     - With group 0 at 0.5 ns of skew and trees near 5 ns after ``tck``, a difference of 1.5 ns
       between group 0's tree and a partition's ``test_clk`` path leaves 7.5 ns between groups
       against the 8 ns rule.
     - Minor
     - The capture balance sets each partition's ``test_clk`` branch to the core tree's mean
       arrival less the partition's insertion delay, so the trees differ by well under 1.0 ns.
     - Shift phase script at both corners: run rel8 (group 0 0.578 ns slow, 0.289 ns fast; every
       pair of groups at least 8.845 ns apart slow, 9.512 ns fast) and run rel11, release 1.2
       (group 0 0.525 ns slow, 0.315 ns fast; every pair at least 8.894 ns apart slow,
       9.498 ns fast) and run rel15, release 1.3.1 (group 0 0.456 ns slow, 0.338 ns fast;
       every pair at least 8.891 ns apart slow, 9.503 ns fast)
   * - D1
     - Leaves of 8 sinks on drive-4 buffers at the partition's 8.4 uW a register would miss the
       29 mW clock target and the 370 mW total.
     - Serious
     - The partition's figure comes from drive-16 leaves. The top's drive-4 leaves and small trim
       cells were measured on trial trees before the full tree was built (13.2 mW against 42.0 mW
       for release 1.1's tree with the same probe).
     - Trials tree-1 to cts-2, sign-off's power check on trial eco-2 (18.88 mW), and the goal on
       ``power_mw``: run rel7
   * - D2
     - Delay cells kept at the heads of the ring and ``test_clk`` branches, sized for release 1.1's
       6.4 to 7.4 ns core tree, would put the partitions' test clocks about 2.5 ns after group 0.
     - Serious
     - The capture balance measures the new core tree at each run and sizes those branches from
       it (the partition pins at 3.17 to 3.27 ns in capture in trial cts-2, against the core
       tree's mean less 2.31 ns of insertion). They are test-mode branches and carry no
       functional clock.
     - Shift phase script at both corners (every pair of groups at least 8 ns apart), capture
       hold at the top: run rel7
   * - D3
     - Removing the tree builder's balance chains brings back the skew that they corrected.
     - Serious
     - The chains lined every register up with a register tree that crossed the whole die. After
       they are removed the leaf trim and the pin match even out the ungated, gated and partition
       registers, and the stage stops if the window is over 0.5 ns.
     - Register arrivals by tree after the tree step (trial cts-2: 3.55 to 4.05 ns for the top's
       registers, partition pins 1.71 to 1.84 ns plus 2.31 ns of insertion), boundary setup and
       hold at both corners: run rel7
   * - D4
     - Moving the core clock mux after the tree is built adds a round trip to the west column.
     - Serious
     - The tree builder moves the mux back to its own branch point when it is placed before
       (trial tree-10 read the same tree as tree-9), so it is moved after. The register tree's root
       sits at the centre of its sinks either way, and the move took 0.16 ns off the latest
       register (tree-9 against tree-11).
     - Latest ``clk`` register arrival at the slow corner: run rel7 (4.132 ns against 4.0 ns)
   * - D5
     - A trunk whose tracks are not reserved can be detoured at the junction, and the 0.1 ns pin
       match is only measured after routing.
     - Serious
     - Not fixed by reserved tracks. The clock nets route on Metal4 and Metal5 only, and the pin
       arrivals are measured on the routed layout.
     - Pin arrivals at both corners after routing: run rel7 (0.147 ns slow, 0.058 ns fast)
   * - D6
     - Group 0's window is closed at the slow corner only at the tree step.
     - Minor
     - The trims are judged at the slow corner, where the window is widest (0.494 ns slow against
       0.273 ns fast in trial cts-2). The shift phase script judges both corners.
     - Shift phase script at both corners: run rel8 (group 0 0.578 ns slow, 0.289 ns fast; every
       pair of groups at least 8.845 ns apart slow, 9.512 ns fast) and run rel11, release 1.2
       (group 0 0.525 ns slow, 0.315 ns fast; every pair at least 8.894 ns apart slow,
       9.498 ns fast) and run rel15, release 1.3.1 (group 0 0.456 ns slow, 0.338 ns fast;
       every pair at least 8.891 ns apart slow, 9.503 ns fast)
   * - D7
     - The guard on later trims stops a stage but does not restore the window, and useful skew can
       spend the separation between groups.
     - Serious
     - Every leaf move is undone when the window after it is over 0.5 ns, and each stage that
       moves leaves checks the window at its end.
     - The guard's undo and stop on a forced bad trim (probe of the ECO with ``ECO_WINDOW_FORCE``
       on base-1's layout: the forced cell took group 0 from 0.877 to 1.577 ns and was undone, and
       forced in it stopped the stage at 1.601 ns), shift phase script: run rel7
