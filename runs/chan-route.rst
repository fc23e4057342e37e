Runs chan-route-1 to chan-route-4: routing the partition
=========================================================

The partition (32 channels, 2,650 flops) was routed four times, each run
changing one cause found in the one before. Figures are the flow's final
report after RCX extraction (``reports/6_final_timing.rpt``), setup at the
slow corner and hold at the fast corner. Detailed routing ended with
``[INFO DRT-0199]   Number of violations = 0.`` and antenna checking with
``[INFO ANT-0002] Found 0 net violations.`` in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Slew misses
   * - chan-route-1
     - first route
     - -0.703 / -1.780
     - -0.117
     - 49, worst 3.93 ns
   * - chan-route-2
     - Metal4 obstruction over the SRAMs
     - -0.697 / -1.561
     - -0.108
     - the same nets
   * - chan-route-3
     - slew and capacitance margins of 30%
     - -0.719 / -1.628
     - -0.108
     - the same nets
   * - chan-route-4
     - fitted layer capacitance, design repair after the post-route timing
       repair, hold margin 0.12 ns
     - -0.194 / -0.614
     - +0.026
     - none

Cause
-----

The long unbuffered nets of chan-route-1 were not detours. The router put
long nets on Metal5, whose capacitance the platform's estimate puts at
0.0857 fF/um, while a fit of the extracted capacitance against routed length
over 7,204 nets longer than 30 um in chan-route-3 gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform estimate (fF/um)
     - Fitted to extraction (fF/um)
   * - Metal2
     - 0.169
     - 0.138
   * - Metal3
     - 0.183
     - 0.147
   * - Metal4
     - 0.166
     - 0.134
   * - Metal5
     - 0.0857
     - 0.180

One such net, 969 um long on Metal5, was estimated at 84 fF and extracted at
244 fF, so every repair after global routing under-buffered it.

Fix
---

The flow reads the fitted values, runs ``repair_design`` once more after the
post-route timing repair, blocks Metal4 over each SRAM before global routing
and raises the hold margin from 0.06 ns to 0.12 ns, which the SRAM address
pins needed after extraction.

What is left
------------

Eight endpoints of the stage-2 twiddle multiplier miss setup, all on the
partial-product sum ``third_low`` fed from
``u_fft.g_stage[2].g_registers.u_stage.out_im``, which drives 0.22 pF. The
register sits far from the multiplier's array. Sign-off measured this as
-0.482 ns in run signoff-chan-2. It is open; a register of the multiplier's
input beside the array, or an ECO on the routed database, are the candidate
fixes, and neither was run.
