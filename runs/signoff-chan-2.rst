Run signoff-chan-2: sign-off of the partition of record
=======================================================

The routed partition of run chan-route-4 was taken through every check of
``signoff run signoff/channelizer.toml`` except mutants (run on their own),
frozen, rebuilt, levels and record, into ``build/signoff/channelizer`` at 5
threads. The run took 1,296 s, most of it in the KLayout DRC. The flow
rewrote the partition's results with identical figures while the run was
going (see the chan-route record), so the layout read here is that of
chan-route-4.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - drc, lvs, routing, antenna, grid, macros, placement
     - PASS
     - 0 DRC markers, 0 router violations
   * - ir (functional load)
     - PASS
     - 0.172% (2.06 mV), limit 0.3%
   * - power
     - PASS
     - 75.1 mW over the workload's power window
   * - equiv, structure, crossings, size
     - PASS
     - 27,821 logic cells, 2,650 registers
   * - bench, gatesim, coverage
     - PASS
     - 8 runs on RTL and both netlists; lines 98.7%, branches 98.9%
   * - sdc, constrained, exceptions, clocks, corners, parasitics
     - PASS
     - clock skew 0.358 ns, clock slew 76 ps, port skew 0.031 ns
   * - electrical
     - PASS
     - (failed only on its stale pending row, since removed)
   * - slack
     - OPEN
     - setup -0.482 ns (func, slow, 8 endpoints), hold +0.034 ns
   * - rtl
     - FAIL
     - 913 of 2,397 registers and 8 of 770 macro inputs differ
   * - faults
     - PASS
     - the turned-RAM case fails the floorplan check as it must

Against signoff-chan-1, electrical went from 49 slew misses and one
capacitance miss to none, hold from -0.095 ns to +0.034 ns and setup from
-1.250 ns to -0.482 ns:

::

   fail setup/func/slow_1p08V_125C: -0.48152 ns (at least 0),
     u_fft.g_stage[2].g_registers.u_stage.out_im[1]$_DFF_P_/Q to
     u_fft.g_stage[2].g_twiddle.g_multiplier.u_twiddle.u_multiplier.third_low[23]$_DFF_P_/D;
     8 of 5430 endpoints miss, by 2.414 ns in all

The rtl check reports registers whose next state differs in its random runs,
first in the stage-2 twiddle multiplier, and address and enable pins of the
history and weight RAMs, while equiv proves the same netlist equal to the
synthesized one and the bench passes on both netlists from random and
all-ones starts. The cause was not found in this session and the item stays
open.

The scan shift script on the same netlist passed: four chains of 663, 663,
662 and 662 flops, a load, two captures and two unloads, with one clock edge
per flop per tester cycle and none at the switches of ``scan_en``.
