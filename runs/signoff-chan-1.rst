Run signoff-chan-1: first whole sign-off of the partition
==========================================================

The first routed ``channelizer`` (flow run of 17:35, 32 channels, commit
``dedf9ff`` of the partition RTL) was taken through every check of
``signoff run signoff/channelizer.toml`` except mutants, frozen, levels,
faults and record (``--only`` list, output in ``build/lead/chan-full``,
6 threads). The run took 821 s, most of it in the KLayout DRC.

Result
------

23 checks passed, among them drc, lvs, routing, antenna, grid, ir, power,
equiv, crossings, coverage and the three timing-constraint checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - drc, lvs, routing
     - PASS
     - 0 DRC markers, 0 router violations
   * - ir (func load)
     - PASS
     - 0.177% (2.12 mV), limit 0.3%
   * - power (func workload)
     - PASS
     - 74.7 mW over 100 us of the workload run
   * - coverage
     - PASS
     - lines 98.7%, branches 98.9%
   * - slack
     - OPEN
     - setup -1.250 ns (func, slow), hold -0.095 ns (func, slow)
   * - electrical
     - OPEN
     - 49 slew violations at slow, one 309 fF load, scan_in without port buffer
   * - rtl
     - FAIL
     - 915 of 2,397 registers differ or are unmatched
   * - gatesim
     - FAIL
     - final netlist, ``test=shift``: fold-engine assertion

Cause and fix
-------------

The setup miss and most slew misses share one cause. A few registers were
placed far from their drivers and the nets were left unbuffered after
routing:

::

   1  288.9796  3.6931  2.7935  10.1071 ^ _35933_/X (sg13g2_xor2_1)
                3.7009  0.1484  10.2554 ^ u_fft.g_stage[2]...u_multiplier.third_low[10]$_DFF_P_/D
                                -1.2498   slack (VIOLATED)

The hold misses are at the FFT delay RAM's ``B_ADDR`` pins (-0.095 ns at
slow, -0.064 ns at fast), where the flow's hold margin of 0.06 ns was not
enough once extracted. Both go back to the flow, which repairs design after
global routing and raises the hold margin at the SRAM inputs.

The gate-level shift run fired ``chan_first off the spectrum boundary`` in
the top's fold engine: in shift the chains carry random states through the
partition's output registers. The two fold-engine assertions now hold only
while ``test_mode`` is low (commit "Check the fold engine's assertions in
functional mode only").

The rtl check compared a layout and a synthesized netlist written at
different times while the flow was being rerun, so it is repeated on the next
layout before any cause is sought in the RTL.

Not checked in this run: mutants (run on their own, see the runs table),
frozen, levels, faults and record.
