Runs: RTL repairs of release 1.3
================================

Release 1.3 repairs seven faults in the top's own units (``timebase``,
``regfile``, ``fold_engine``, ``solver``, ``ring_if``, and a new two-stage
synchronizer module beside ``sync_2ff``). The partition's RTL is unchanged.
Each fault has a bench run or a project check that fails on the RTL of
release 1.2.2 (commit ``e8f4766``) and passes on the repaired RTL. Both
were run on 2026-12-24 on commit ``ea2bb2e``: the repaired RTL as
committed, and the same tree with ``rtl/`` taken from ``e8f4766``.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Fault
     - Repair
     - Test
   * - A ``TIME_NEXT_LOW`` write landing at the edge at which the first high
       ``pps`` is captured loaded the new value and left it armed
     - A load in the cycle of ``time_arm`` takes the new value and consumes
       the arm
     - bench ``test=races``
   * - An unreached bin 2 or 3 added one to every part of each ``D_i``
     - The two's complement carry is set only for a reached bin
     - bench ``test=unreached_bins``
   * - A load past a pending swap's spectrum left ``swap_pending`` set and
       the solver in ``SWAP`` until the index came round again
     - The swap is issued at the first spectrum at or after its target
       (signed 32-bit distance), and pending ends at the next boundary
     - bench ``test=races``
   * - Spectra still leaving after a load were folded with the new count's
       bins, split across two bins
     - The count that follows the stream keeps the old count until the load's
       first sample reaches the stream; the first grid point after a load
       starts nothing; a second load waits for the first
     - bench ``test=fold_load``
   * - ``INTEGRATION`` lowered below the spectra already taken never ended
       the integration
     - ``INTEGRATION`` is taken at each start (zero until the first)
     - bench ``test=races``
   * - The clk reset state was cleared asynchronously in both synchronizer
       stages and fanned out from there, so the ring side's flops could
       disagree and hang the ring
     - The clk reset clears only the first stage, and the second stage alone
       feeds the ring side
     - ``make ring-resets``
   * - The handshake's frame and acknowledge registers were cleared by their
       own side's reset while the other side took them
     - They have no reset
     - ``make ring-resets``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Test
     - RTL of ``e8f4766``
     - Repaired RTL
   * - ``test=races``
     - BENCH FAIL, 10 errors
     - BENCH PASS
   * - ``test=unreached_bins``
     - BENCH FAIL, 10 errors
     - BENCH PASS
   * - ``test=fold_load``
     - assertion failed
     - BENCH PASS
   * - The eight earlier runs
     - BENCH PASS
     - BENCH PASS
   * - ``make ring-resets``
     - FAIL, 587 of 680 trials
     - PASS, 680 trials

Lines from the runs on the RTL of ``e8f4766``::

    ERROR [86175.0 ns] pps edge 70 cycles after the last byte loaded the new TIME_NEXT and left it armed
    ERROR [182675.0 ns] integration of 40 did not end after INTEGRATION was lowered: state 2, 21 spectra folded
    ERROR [211225.0 ns] swap_pending still set at spectrum 1052, after a load moved SPECTRUM past the swap spectrum 46
    ERROR [354975.0 ns] calibration state 5 with 0 completed, after a load moved SPECTRUM past its swap spectrum
    ERROR [302925.0 ns] register 0044 (DELAY1) reads 0002f5dc, expected 0002f611 (mask ffffffff)
    ERROR [313275.0 ns] register 004d (OFFSET3) reads 0000fb88, expected 0000fb86 (mask ffffffff)
    %Error: fold_engine.sv:356: Assertion failed in jacksmelt_tb.dut.u_fold_engine: chan_first off the spectrum boundary
    ring_resets: FAIL: RING RESETS FAIL: 587 of 680 trials failed

Built with one old file at a time in the repaired RTL (commit ``d957117``),
``test=races``
fails only its own part: the old ``timebase`` the ``TIME_NEXT_LOW`` sweep
(1 error), the old ``fold_engine`` the ``INTEGRATION`` part (2 errors), the
old ``regfile`` the swap parts (11 errors). On commit ``45e5e22``,
``make ring-resets`` fails 382
trials with the old synchronizer alone put back and 45 (the ``ring_rst_n``
sweep) with the old frame register reset alone put back.

What was not checked
--------------------

At 64 channels ``test=fold_load`` fails on the old RTL through its
assertion alone; its fold figures happen to agree with the model there.
``test=races`` holds the ADC lanes at zero, so it does not see the weights
change at a swap taken after a load. ``make ring-resets`` is a zero-delay
simulation at one ``clk`` phase that models a divergent capture in one
direction (the access sequence takes the reset, the request and response
registers do not). The ``INTEGRATION`` part covers mode ``01`` only.
