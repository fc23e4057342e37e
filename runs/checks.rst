Own checks on the routed hierarchy
==================================

These are the project's own scripts, which cover what sign-off does not
measure. Each reads the netlists and parasitics that a whole sign-off run
exported (``build/signoff/LEVEL/layout`` and ``parasitics``). The figures
below come from the partition of signoff-chan-3 and the top of
signoff-top-3 (the top after eco-top-1), unless a line names another run.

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

``make flat-timing`` reads both netlists with every partition copy annotated,
and times each mode and corner in a session of its own.

::

   mode     corner            setup WNS  setup TNS   hold WNS   hold TNS
   shift    slow_1p08V_125C       2.975      0.000      0.206      0.000
   func     slow_1p08V_125C      -0.205     -0.330      0.094      0.000
   func     fast_1p32V_m40C       2.870      0.000      0.032      0.000
   shift    fast_1p32V_m40C       4.520      0.000      0.047      0.000
   capture  slow_1p08V_125C      -0.194     -4.288     -0.347     -1.486
   capture  fast_1p32V_m40C       3.582      0.000     -0.078     -0.155
   ANNOTATION func slow_1p08V_125C Found 1993 unannotated drivers.

The flat misses are those of the top's sign-off run, seen through the
partition's netlist instead of its view. 1,993 drivers carry no parasitics in
these sessions, so the figures are estimates. Every partition port keeps the
budget of its timing view (worst 3.731 ns of 4.0 ns outside, 2.166 ns of
2.5 ns inside, slow corner).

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
