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
