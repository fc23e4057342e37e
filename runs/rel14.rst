Run rel14: release 1.3
======================

Run rel14 lays the top out again on the repaired RTL (``rtl-repairs.rst``)
and signs off both levels. The partition's RTL, flow and layout are release
1.2.2's. All of it ran in one clean clone on this machine, 8 threads a
stage, with ``make signoff RECORD=--record``; the clone was moved forward
twice by ``git pull`` to a later commit, and each time make reran only the
stages whose inputs' content had changed.

First attempt: the ECO's window trim
------------------------------------

A trial top on the repaired RTL (trial top-r1, commit ``ee88ed3``) and the
release run's first attempt (commit ``4bd21e4``, from 22:44 UTC on
2026-12-24) both stopped in the top's ECO::

    Window before the ECO's trims: group 0 1.058 ns over 4702 registers at the slow corner, limit 0.500 ns
    Window trim, pass 0: 682 leaves and the ring, body 4.505 to 4.955 ns, group 0 1.058 ns
    Error: eco.tcl, 37 invalid command name "NULL"

The trim put a delay gate at the ring clock mux under the name
``window_ring_delay_0``, which the route stage's ring steps had already
used, so ``dbInst_create`` returned NULL. Release 1.2.2's layout never
needed that trim step. The gate now takes a free name, and its undo works
in the database (commit ``8b7f92c``); a probe on trial top-r1's routed top
put two gates in and took them out again, leaving the mux's input on its
own net. The partition's sign-off of this attempt passed (30 checks, lock
not applicable, see below).

Second attempt: setup in the timebase
-------------------------------------

On ``8b7f92c`` the top's ECO ran through (group 0's window 0.503 ns after
the first pass and 0.621 ns at the start of the second), and the top's
sign-off failed one endpoint of 10,183::

    fail setup/func/slow_1p08V_125C: -0.088918 ns (at least 0), u_timebase.output_time[0]$_DFF_PN1_/Q to u_timebase.output_time[37]$_DFF_PN1_/D

The repaired timebase stepped the stream's counts with a 48-bit increment
while a load is on its way, which synthesis built as a ripple through 37
bits. Each count now steps as the timestamp does, its upper half by a
registered carry (commit ``bcc4d67``). The run was stopped and started
again on that commit at 01:24 UTC; its partition stages were reused, since
their inputs had not changed.

Third attempt: setup behind a drive-2 output
--------------------------------------------

On ``bcc4d67`` the partition's stages and sign-off were reused or passed
again (SIGNOFF PASS, 30 checks), and the top was laid out from synthesis.
The ECO's first pass left group 0's window at 0.480 ns in its own view and
its second pass at 0.537 ns on its sign-off parasitics, with its worst
setup slack at +0.114 ns. The top's sign-off then failed one endpoint of
10,189::

    fail setup/func/slow_1p08V_125C: -0.013089 ns (at least 0), u_fold_engine.g_ram[2].u_fold_ram.read_data[1]$_DFF_P_/Q to u_fold_engine.saturated[2]$_DFF_PN0_/D

The path ends behind a drive-2 AOI that drives 132 fF with a 1.14 ns
slew, and the second pass buffered only drive-1 outputs over its slew
setting. It now takes drive-2 outputs as well (commit ``8db8e6b``), and the
run was started again on that commit at 03:09 UTC, with every stage before
the top's ECO reused.

Fourth attempt: the run of record
---------------------------------

On ``8db8e6b`` the second pass buffered 64 outputs, among them the drive-2
AOI of the third attempt (``_42452_/Y``, +0.114 to +0.794 ns in its view),
and read +0.122 ns of setup. Both levels then give SIGNOFF PASS::

    SIGNOFF PASS channelizer: 30 passed; not applicable: lock, rebuilt, levels, record
    PASS  drc          3 of 3 items passed, 2604 s
    figures: ... power_mw=358.13 period_ns=7.518 setup_slack_ns=0.13564 hold_slack_ns=0.094784 ...
    SIGNOFF PASS jacksmelt: 31 passed; not applicable: lock, rebuilt, record

The lock check is not applicable in the clone, which has no lock beside it;
run in the project's own checkout on the same commit it passes at both
levels (3 of 3 items each). ``make release`` ran beside the top's sign-off:
the partition's bars passed (SIGNOFF PASS, 31 checks), and the top's failed
only on ``record`` (``power_mw`` not yet in ``runs/signoff.csv``, which the
top's sign-off had not yet written). Run again after it, the top's bars
pass (SIGNOFF PASS, 32 checks). ``make views`` and ``make picture`` ran
within ``make release``, and ``make grid-drop`` after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - rel14-signoff-chan
     - SIGNOFF PASS, 30 passed
     - as rel13-signoff-chan: setup +0.129 ns (func, slow), hold +0.032 ns
       (func, fast); IR 0.173%; 75.19 mW
   * - rel14-signoff-chan-shift
     - power and ir passed
     - 6.65 mW; IR 0.023%
   * - rel14-signoff-top
     - SIGNOFF PASS, 31 passed
     - setup at the slow corner +0.136 ns in func, +4.076 ns in shift,
       +0.337 ns in capture; hold +0.207 ns slow, +0.184 ns typical,
       +0.095 ns fast; port register skew 0.124 ns (slow) in func on
       ``clk``, 0.310 ns (slow) in capture on ``tck``; clock slew 86.97 ps
       of 150 ps; IR 0.950% (VDD) and 0.839% (VSS); 358.13 mW against the
       370 mW goal; DRC (2,604 s), LVS, antenna, equivalence, gate-level
       bench, crossings and frozen tables pass
   * - rel14-signoff-top-shift
     - power and ir passed
     - IR 0.121% (VDD) and 0.133% (VSS)
   * - rel14-release-chan, rel14-release-top
     - SIGNOFF PASS, 31 and 32 passed
     - the top's bars run again after its sign-off, as above
   * - rel14-grid-chan, rel14-grid-top, rel14-grid-top-shift
     - PASS
     - 0.188% (partition), 0.981% (top, functional, VDD at ``u_chan1``),
       0.210% (top, shift)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, ring resets
     - PASS (3,664 samples; 680 trials)
   * - Scan shift, scan inputs, chains
     - PASS (20 chains, 15,304 cells; 4 x 1,176 at the top)
   * - Shift phases
     - PASS, group 0 0.535 ns slow and 0.369 ns fast (limit 0.6 ns), over
       release 1.2's 0.5 ns target
   * - IR sum
     - PASS, 1.403% at 1.25 times the load (limit 2%)
   * - Flat timing
     - FAIL: setup +0.129 ns and hold +0.031 ns met everywhere, but four
       paths over the partitions' 4.0 ns budget, up to 4.222 ns into
       ``u_chan2`` at ``wt_data[25]`` and 4.167 ns out of ``u_chan0`` at
       ``chan_valid``
   * - Strict antenna check
     - FAIL: 256.2 at the history RAM's ``A_ADDR[7]`` net in each
       partition, as in rel13, and 220.7 at two gates of the top; 8 gates
       at or over 200, 4 over 220

The strict antenna figures come from a run of the check on the same GDS
started beside the own checks (``--out build/scripts/antenna_strict_early``)
so that they were known in time for this record; the own checks' own
run of it ended with the same line (``antenna_strict: FAIL: 4 gates over
220 and 0 items of other rules``), and ``make signoff`` ended at 05:15 UTC
with exit status 2, from flat timing and the strict antenna check.

Trial w2
--------

A trim of group 0's window in the ECO's second pass (``window_trim``
before its window check), tried on ``bcc4d67`` in another clone at 6
threads a stage, took the second pass's view from 0.525 ns to 0.506 ns
and was stopped there; it was not kept.
