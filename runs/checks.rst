Own checks on the routed hierarchy
==================================

These are the project's own scripts, which cover what sign-off does not
measure. Each reads the netlists and parasitics that a whole sign-off run
exported (``build/signoff/LEVEL/layout`` and ``parasitics``).

Runs of record
--------------

On the layouts of run rel15, release 1.3.1 (exports of rel15-signoff-chan
and rel15-signoff-top), every own check passes but the strict antenna
check, which fails only at the partition's history RAM net: the four-state
reset (3,664 samples, none unknown), the ring reset check (680 trials),
scan shift through all 20 chains, the scan inputs, the chains (4 x 1,176
and 662 or 663), flat timing (setup +0.129 ns func slow, every partition
boundary within its budget), the shift phases (group 0 0.456 ns slow and
0.338 ns fast, pairs at least 8.891 ns apart), the IR sum (1.4033% at 1.25
times the load) and the grid drop at both levels and loads
(``rel15.rst``)::

    slow_1p08V_125C  0      shift_clk0        4704     4.140     5.033     0.456
    fast_1p32V_m40C  0      shift_clk0        4704     1.639     2.149     0.338
    shift_phases: PASS: 5 groups at 2 corners
    slow_1p08V_125C  u_chan0  output outside  3.709 ns, limit 4.0 ns, at u_chan0/chan_valid
    slow_1p08V_125C  u_chan1  input  outside  3.615 ns, limit 4.0 ns, at u_chan1/wt_data[25]
    flat_timing: PASS: jacksmelt flat in 3 modes at 2 corners, every net annotated
    antenna_strict: 6 gates at or over 200, worst 256.2; 4 up to 220, 2 over; 0 items of other rules
    antenna_strict: FAIL: 2 gates over 220 and 0 items of other rules

The two gates over 220 are the partition's history RAM ``A_ADDR[7]`` net
(256.2, in the partition's own cell); the top's worst gates read 203.1 and
200.4.

On the layouts of run rel13, release 1.2.2 (exports of rel13-signoff-chan
and rel13-signoff-top), every own check of the release commit passes: the
four-state reset (3,664 samples, none unknown), scan shift through all 20
chains, the scan inputs, the chains (4 x 1,168 and 662 or 663), flat
timing (setup +0.129 ns func slow), the shift phases (group 0 0.488 ns
slow and 0.315 ns fast, pairs at least 8.896 ns apart), the IR sum
(1.4015% at 1.25 times the load) and the grid drop at both levels and loads
(``rel13.rst``). The strict antenna check, added after that commit, fails
on rel13's top (``antenna-strict.rst``)::

    slow_1p08V_125C  0      shift_clk0        4672     4.052     4.969     0.488
    fast_1p32V_m40C  0      shift_clk0        4672     1.556     2.035     0.315
    shift_phases: PASS: 5 groups at 2 corners
    antenna_strict: 4 gates at or over 200, worst 256.2; 2 up to 220, 2 over; 0 items of other rules
    antenna_strict: FAIL: 2 gates over 220 and 0 items of other rules

On the layouts of run rel11, release 1.2 (exports of rel11-signoff-chan and
rel11-signoff-top), every own check passes: the four-state reset (3,664
samples, none unknown), scan shift through all 20 chains, the scan inputs,
the chains (4 x 1,168 and 662 or 663), flat timing (setup +0.047 ns func
slow, reset removal +0.398 ns and more), the shift phases (group 0 0.525 ns
slow and 0.315 ns fast, pairs at least 8.894 ns apart), the IR sum
(1.4016% at 1.25 times the load) and the grid drop at both levels and loads
(``rel11.rst``). ``RESET X PASS``, ``scan_shift: PASS``, ``flat_timing:
PASS``, ``shift_phases: PASS: 5 groups at 2 corners`` and ``ir_sum: PASS``
are the scripts' last lines in that run.

On the layouts of run rel6, release 1.1 (exports of rel6-signoff-chan and
rel6-signoff-top):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make reset-x``
     - PASS, 3,664 samples of every control output, none unknown
   * - ``make scan-shift-channelizer``, ``make scan-shift-jacksmelt``
     - PASS on both final netlists, all 20 chains loaded, captured and unloaded
   * - ``make scan-inputs``
     - PASS, 4 partition scan inputs reach only scan data pins
   * - ``make chains``
     - PASS, 20 chains, 15,272 cells, 4 x 1,168 (top) and 662 or 663 (partition)
   * - ``make ir-sum``
     - PASS, 0.173% + 1.011% = 1.183% at the simulated load, 1.479% at 1.25 times it, limit 2%
   * - ``make grid-drop``
     - PASS at both levels and both top loads (rel6-grid-chan, rel6-grid-top, rel6-grid-top-shift)
   * - ``make floorplan-check-channelizer``, ``-jacksmelt``
     - PASS at both levels, the top's tap items included (every finger at the die edge)
   * - ``make flat-timing``
     - PASS: setup +0.102 ns (func, slow), hold +0.031 ns (fast); every partition budget met; every loaded net annotated
   * - ``make shift-phases``
     - PASS: group 0 skew 0.498 ns (slow) and 0.311 ns (fast); every pair of groups at least 8.471 ns apart; partition groups 0.457 ns

Excerpts of rel6's own check reports::

   corner           group  clock        registers  earliest    latest      skew
   slow_1p08V_125C  0      shift_clk0        4672     6.587     7.780     0.498
   slow_1p08V_125C  1      shift_clk1        2650    17.104    18.314     0.457
   fast_1p32V_m40C  0      shift_clk0        4672     2.678     3.271     0.311
   slow_1p08V_125C  groups 1 and 2 at least 8.471 ns apart, limit 8.0 ns
   shift_phases: PASS: 5 groups at 2 corners

   slow_1p08V_125C  u_chan0  output outside  3.961 ns, limit 4.0 ns, at u_chan0/chan_valid
   slow_1p08V_125C  u_chan3  input  outside  3.849 ns, limit 4.0 ns, at u_chan3/coef_word[26]

   PASS  grid/taps/edge/VDD: 18 of 18 TopMetal2 fingers run to the die edge with no other rail between
   PASS  grid/taps/edge/VSS: 18 of 18 TopMetal2 fingers run to the die edge with no other rail between

Run rel3 read group 0 at 0.916 ns (slow, FAIL) and 0.382 ns (fast), with
``u_fold_engine.product_re[2][1]`` earliest and
``u_regfile.wt_data_register[17]`` latest (``rel3.rst``).

The view checks (``make views``) of run rel2 are in ``rel2.rst``, those of
run rel3 in ``rel3.rst`` and those of run rel6 in ``rel6.rst``.

The sections below are the records of the first pass: unless a line names
another run, their figures come from the partition of signoff-chan-3 and the
top of signoff-top-3 (the top after eco-top-1).

Shift phases
------------

``make shift-phases`` times each scan group's registers in shift, at both
corners, with both netlists and every partition copy annotated.

::

   corner           group  clock        registers  earliest    latest      skew
   slow_1p08V_125C  0      shift_clk0        4672     5.422     7.007     1.014
   slow_1p08V_125C  1      shift_clk1        2650    15.587    16.652     0.459
   slow_1p08V_125C  4      shift_clk4        2650    44.865    45.839     0.459
   fast_1p32V_m40C  0      shift_clk0        4672     2.176     2.874     0.469
   fast_1p32V_m40C  1      shift_clk1        2650    12.397    12.859     0.206
   slow_1p08V_125C  groups 3 and 4 at least 8.505 ns apart, limit 8.0 ns
   slow_1p08V_125C  scan_en reaches 15302 pins from 2.154 to 12.826 ns, limit 50.0 ns
   shift_phases: FAIL: see the table above

Every pair of groups is at least 8.5 ns apart at both corners, and the
``scan_en`` network settles within 12.8 ns. The skew inside group 0 (the top)
is 1.014 ns at the slow corner against 0.6 ns, and this is a miss. Its
earliest register is in the solver (``u_solver.folded[100]``), its latest a
fold RAM wrapper's read register (``u_fold_engine.g_ram[0].u_fold_ram.read_data[5]``)
at the far end of the core tree.

Flat timing
-----------

``make flat-timing`` reads the final netlists of both levels as one design.
Each of ``u_chan0`` to ``u_chan3`` gets the partition's netlist and its SPEF
through ``read_spef -path``, and each mode and corner is timed in a session of
its own. The figures below come from the exports of signoff-top-5 and
signoff-chan-3. You can point the script at other files with the variables
``FLAT_JACKSMELT_NETLIST``, ``FLAT_CHANNELIZER_NETLIST``,
``FLAT_JACKSMELT_SPEF`` and ``FLAT_CHANNELIZER_SPEF`` (a SPEF path contains
the word ``CORNER``), and move its output with ``FLAT_OUT``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing setup endpoints
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Failing hold endpoints
   * - func
     - slow_1p08V_125C
     - -0.205
     - -0.330
     - 2
     - 0.094
     - 0.000
     - 0
   * - func
     - fast_1p32V_m40C
     - 2.870
     - 0.000
     - 0
     - 0.032
     - 0.000
     - 0
   * - shift
     - slow_1p08V_125C
     - 2.975
     - 0.000
     - 0
     - 0.206
     - 0.000
     - 0
   * - shift
     - fast_1p32V_m40C
     - 4.520
     - 0.000
     - 0
     - 0.047
     - 0.000
     - 0
   * - capture
     - slow_1p08V_125C
     - -0.194
     - -4.288
     - 30
     - -0.347
     - -1.486
     - 9
   * - capture
     - fast_1p32V_m40C
     - 3.582
     - 0.000
     - 0
     - -0.078
     - -0.155
     - 2

In func, the worst path starts at ``u_chan0/u_weight.chan_valid`` and ends at
``u_fold_engine.reference_re[4]``. It passes two hold delay cells at the top
(1.23 ns), and its launch clock arrives 1.20 ns after the capture clock. The
second endpoint is the fold engine's clock gate enable (-0.125 ns), which is
also the top's own func miss. In capture, the setup misses are recovery checks
from ``rst_n`` into 30 registers of ``u_chan3`` (worst -0.194 ns). The hold
misses are the removal checks at the ring reset synchronizer (-0.347 ns at
slow, -0.078 ns at fast) and at the core reset synchronizer (-0.151 ns), and
hold paths into ``u_adc_capture.lane_pipe`` from ``scan_in[0]`` (-0.146 ns) and
``adc_lane1[3]`` (-0.116 ns), and from ``u_chan2`` into three stream relay
registers (-0.126 ns).

The partition pins keep the budgets of the timing view inside (worst
2.192 ns of 2.5 ns, ``u_chan0/wt_data[8]``, slow corner). Outside, every pin
keeps its 4.0 ns except ``u_chan0/chan_valid``, at 5.046 ns on the func path
above. The next worst is 3.900 ns at ``u_chan1/wt_data[30]``. Both the budget
and the slacks make the script fail.

Annotation
~~~~~~~~~~

Before any timing, each session asks sta for the drivers without parasitics
(``report_parasitic_annotation -report_unannotated``). The session stops, and
the script fails, on any driver that has a load but no parasitics, on any
driver whose parasitics miss some of its loads, on a line of that report it
cannot read, and on any warning while the netlists and SPEF files are read
(a SPEF name that sta cannot find is only a warning). A driver with nothing
else on its net is counted apart, because the extractor writes no net for it.

An earlier record of this check found 1,993 drivers unannotated and called
its slacks estimates. These are exactly the drivers without a load:

.. list-table::
   :header-rows: 1

   * - Drivers without a load
     - Top
     - Each partition copy
   * - Outputs of the clock trees' dummy loads (``clkload*``, ``ring_clkload*``)
     - 493
     - 303
   * - Unused SRAM read data (history RAM ``A_DOUT`` and ``B_DOUT[31:24]``, delay RAM of FFT stage 1 ``A_DOUT``)
     - 0
     - 72

That is 493 + 4 x 375 = 1,993. Every net that joins a driver to a load has
parasitics at both corners. No names had to be mapped, because sta reads the
SPEF of both levels without a warning, and it joins the two pieces of a net
that crosses a partition pin. For example, the weight bit on ``net23860`` that
feeds ``u_chan2`` and ``u_chan3`` carries 206 fF of wire, of which 167 fF
come from the top's SPEF and 19.6 fF from each copy. Without the partition
SPEF, 323 drivers come out partly annotated.

.. list-table::
   :header-rows: 1

   * - Per session
     - Earlier record
     - Now
   * - Drivers without parasitics, with a load
     - not counted (1,993 reported in all)
     - 0
   * - Drivers partly annotated
     - 0
     - 0
   * - Drivers without a load
     - not counted
     - 1,993
   * - Slacks
     - called estimates
     - as in the table above, unchanged
   * - Failing endpoints, summary file
     - not reported
     - reported

The script writes ``summary.json`` beside its logs
(``build/scripts/flat_timing/jacksmelt``). It holds the verdict, the
checksum of every input, the annotation counts, WNS, TNS and failing
endpoints for each mode and corner, and the partition budgets.

The script failed as it must on a bad input. ``tclsh
tests/cases/flat_timing_missing_net.tcl`` removes from the top's SPEF of
each corner the first net that reaches ``u_chan0`` (``net23861``) and runs the
check on the result::

   ANNOTATION func slow_1p08V_125C loadless 1993 missing 0 partial 1
   FAIL func slow_1p08V_125C: loads missing from the parasitics of wire23862/X
   flat_timing: FAIL: 0 of 6 sessions reported timing
   flat_timing_missing_net: PASS: the check failed, and each of its 6 sessions found the net net23861 unannotated

Removing one net from the partition's SPEF instead stops every session on a
driver without parasitics in each copy (``no parasitics on
u_chan0/_54596_/Y`` and the same in the other three), and renaming one net of
the top's SPEF stops every session on sta's warning that the net is not
found.

Scan and reset
--------------

::

   scan_shift: PASS on build/signoff/jacksmelt/layout/final.v, build/signoff/channelizer/layout/final.v
   scan_shift: PASS on build/signoff/channelizer/layout/final.v
   chains: PASS: 20 chains written to doc/jacksmelt.chains
   scan_inputs: PASS: 4 scan inputs
   reset_x: PASS

``make scan-shift-jacksmelt`` loads, captures twice and unloads all 20 chains
(15,272 flops) on the final netlists of both levels in 450 s, and counts one
clock edge per tester cycle in each group's phase. ``make
scan-shift-channelizer`` does the same for the partition alone (42 s). ``make chains`` writes the
chain file from the same netlists (group 0: four chains of 1,168, each
partition four of 662 or 663). ``make scan-inputs`` proves that each
partition scan input reaches only scan data pins selected by ``scan_en``,
and failed as it must on a copy of the netlist with one of them moved to a
data pin.

Floorplan check
---------------

Grid rules
~~~~~~~~~~

The floorplan check also holds each level's supply grid to the kit's rules for
the top metals and to the plan's shares. Every figure is read from the database
and the level's flow settings.

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition
     - Top
   * - Slits: merged supply metal on TopMetal1 and TopMetal2 at most 30 um wide
     - 15.00 um
     - 47.00 um on TopMetal1 (fails), 30.00 um on TopMetal2
   * - Density of TopMetal1, own layer at least 25%, every layer at most 70%
     - 47.6%
     - 49.2%, with the partitions' TopMetal1 pins
   * - Density of TopMetal2
     - 0.0%
     - 55.9%
   * - Partition TopMetal1 pins, at least a fifth of the core width per rail
     - 24.5% VDD, 24.9% VSS
     -
   * - Taps: three north and three south per rail on TopMetal2, at least
       ``TAP_WIDTH`` wide, outside the keep-out
     -
     - 3 and 3 per rail, 70.0 um
   * - Band order: VDD's outermost TopMetal2 strap above the other VSS shapes
       at the north edge, VSS's below the other VDD shapes at the south edge
     -
     - 26.0 um and 26.0 um clear
   * - TopMetal2 across straps between the bands, at least a quarter per rail
     -
     - 29.7% VDD, 29.5% VSS
   * - Cut columns of every grid via from Via1 to TopVia1 outside the macros,
       at most those of a stack on a strap of the drawn width
     - 7 (Via1 to Via4) and 3 (TopVia1), as on a 3 um strap
     - 39 and 18 against 24 and 11 on a 10 um strap (fails)

The partition figures come from the floorplan of the widened partition grid
(``build/exp/grid/ptest2.odb``), the top figures from the top's global
placement on that grid (``build/exp/topgrid``, result ``3_3_place_gp.odb``).
The script was run directly on these databases with each level's
``config.mk``, not through the make targets, which would lay the levels out
again::

   PASS  grid/slits/TopMetal1: VDD at most 15.00 um wide (at x 47.6, y 11.1), VSS at most 15.00 um wide (at x 17.6, y 11.1); slits needed above 30 um
   PASS  grid/straps/VDD: TopMetal1 pins cover 24.5% of the core width over its height, at least 20%
   PASS  grid/via_stacks: 22950 vias from Metal1 to TopMetal1 outside the macros (1958 over macros left out), 0 with more cut columns than the stack of a 3.0 um strap (STRAP_DRAWN_WIDTH)
   FAIL  grid/slits/TopMetal1: VDD at most 47.00 um wide (at x 1707.0, y 2486.6), VSS at most 30.00 um wide (at x 47.0, y 403.8); slits needed above 30 um
   PASS  grid/taps/VDD: 3 north and 3 south, planned 3 each on TopMetal2, at least 70.0 um wide, outside the 400 um keep-out
   PASS  grid/bands/north: VDD's outermost strap starts at y 2567.32 um, the other VSS shapes end by y 2541.32 um, VSS's tap strap starts at y 2613.32 um
   PASS  grid/across/VDD: TopMetal2 covers 29.7% of the height from y 124.9 to 2504.9 um over the core width, at least 25%
   FAIL  grid/via_stacks: 39611 vias from Metal1 to TopMetal1 outside the macros (4344 over macros left out), 1725 with more cut columns than the stack of a 10.0 um strap (TOP_STRAP_DRAWN_WIDTH), such as via5_6_16000_440_1_18_840_840 with 18 at x 3482.16, y 2623.32

The top fails two rules. Over the gap between the fold RAM pairs a short VDD
strap (x 1726.1 to 1754.0 um, from y 2486.6 um) is widened into the pattern's
VDD strap beside it (x 1707.0 to 1727.0 um), so the metal is 47 um wide there
and needs slits. The widening stops at the other rail's shapes and at blocks,
not at its own rail's. The VDD strap in the east margin is drawn at
``MARGIN_STRAP_WIDTH`` (16 um) rather than at the drawn width, so its 345 via
stacks have 39 columns on Via1 to Via4 and 18 on TopVia1, against 24 and 11.

Faults
~~~~~~

``openroad -python -exit tests/cases/floorplan_grid_faults.py`` spoils copies
of the two databases above, or the top's settings, and runs the check on each
(run with ``FLOORPLAN_CHANNELIZER_DB``, ``FLOORPLAN_JACKSMELT_DB`` and
``FLOORPLAN_FAULTS_OUT=build/exp/fpcheck/faults``). Each rule failed as it
must::

   wide_strap: FAIL  grid/slits/TopMetal1: VDD at most 40.00 um wide (at x 35.1, y 11.1), ...
   narrow_straps: FAIL  grid/density/TopMetal1: 9.6% of the die, between 25 and 70%
   narrow_straps: FAIL  grid/straps/VDD: TopMetal1 pins cover 5.0% of the core width over its height, at least 20%
   wide_via: FAIL  grid/via_stacks: ... 1 with more cut columns than the stack of a 3.0 um strap (STRAP_DRAWN_WIDTH), such as via1_2_doubled with 14 at x 1225.08, y 1054.62
   metal_sheet: FAIL  grid/density/TopMetal2: 80.8% of the die, between 25 and 70%
   missing_tap: FAIL  grid/taps/VDD: 2 north and 3 south, planned 3 each on TopMetal2, ...
   tap_in_keep_out: FAIL  grid/taps/VSS: ... south tap at x 100.0 um lies in the keep-out
   tap_width: FAIL  grid/taps/VSS: ... at least 80.0 um wide, ...; north tap at x 3397.0 um is 70.0 um wide; ...
   swapped_bands: FAIL  grid/bands/north: VDD's outermost strap starts at y 2521.32 um, the other VSS shapes end by y 2587.32 um, ...
   sparse_across: FAIL  grid/across/VDD: TopMetal2 covers 14.9% of the height from y 124.9 to 2504.9 um over the core width, at least 25%
   floorplan_grid_faults: PASS: the check failed on each of 12 rules

The two RAM diode cases came with the diodes at the RAM inputs (run rel16,
on the placed databases of its partition and of its first top, 2026-12-26,
``FLOORPLAN_FAULTS_OUT`` outside the build). In that run the check failed on
13 of the 14 rules as it must, and the script ended in FAIL::

   lost_ram_diode: diode ram_diode_84 beside u_pfb.u_history_memory.u_macro/A_ADDR[7] removed
   lost_ram_diode: FAIL  rams/diodes: 130 driven RAM inputs, 1 without a fixed diode within 40 um: u_pfb.u_history_memory.u_macro/A_ADDR[7]'s nearest diode ram_diode_44 is 332.4 um away
   far_ram_diode: diode ram_diode_48 of u_coef_store.u_coef_ram.u_macro/A_ADDR[0] moved 60 um away
   far_ram_diode: FAIL  rams/diodes: 359 driven RAM inputs, 1 without a fixed diode within 40 um: u_coef_store.u_coef_ram.u_macro/A_ADDR[0]'s nearest diode ram_diode_48 is 77.2 um away
   swapped_bands: rails of 24 north band straps swapped, the outermost strap kept
   swapped_bands: PASS  grid/bands/north: VDD's outermost strap starts at y 2612.82 um, the other VSS shapes end by y 2582.82 um, VSS's tap strap starts at y 2587.82 um
   floorplan_grid_faults: FAIL: 1 faults not found: swapped_bands (grid/bands/north)

The swapped_bands case is a listed miss of the test, not of the rule: on
the present top grid the shape with the highest top edge is VSS's tap
strap, not VDD's outermost band strap, so the case keeps the tap strap and
swaps every other shape, which gives the mirror of a legal band (VDD's band
outside, VSS's tap strap inside it) and the rule passes it. The case was
not rewritten.

The same check on the placed databases of that run passes every rule
(26 at the partition, 45 at the top); on the partition's first placement
of that run, before the diodes were joined again after the placer's
repair, ``rams/diodes`` failed: 4 of 130 inputs had lost their diode to a
new buffer's input net.

The faults are a VDD strap widened to 40 um, the widened partition straps and
their pin boxes removed, a Via1 array of twice the columns added to one stack,
one VDD TopMetal2 sheet over the middle 80% of the core, a VDD tap removed, a
VSS tap moved into the keep-out, ``TAP_WIDTH`` raised to 80 um, the rails of
the north band straps swapped under the outermost strap, and every second row
of VDD across straps removed. The top's placed database of record
(``build/flow/jacksmelt/placed.odb``) still carries the earlier grid, and fails
the density, tap, across and via rules.
