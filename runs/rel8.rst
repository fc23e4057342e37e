Run rel8: the tree fed from each side of the partitions
=======================================================

Run rel8 is one ``make signoff RECORD=--record`` of commit ``08b1030`` from
a clean clone with an empty build folder (8 threads), started at 21:38 UTC
on 2026-12-22. Against run rel7 it changes two things in the top's tree
step: group 0's clock mux is sized up at the tree step instead of in the
ECO, so that the tree's capture balance and every later repair see it, and
a branch buffer whose net from its driver must cross a partition is
reconnected to the nearest branch net of the core tree on its own side.

Flow
----

The top's routed layout after its ECO is pictured in ``jacksmelt_rel8.png``
(``flow/common/picture.tcl`` on rel8-top's database).

The tree step (rel8-top) logged::

    Clock branch wire22602 from clkbuf_6_38_0_core_clk_regs to delaybuf_17_clk, 239 um from its new driver
    Clock branch wire22601 from clkbuf_6_39_0_core_clk_regs to delaybuf_17_clk, 266 um from its new driver
    Clock branches across a partition: 2 moved
    Partition clock pins: 1.542 1.542 1.808 1.638 ns before the match, 1.743 1.743 1.712 1.836 ns after
    Sample clock leaves: arrivals 3.576 to 4.022 ns, skew 0.445 ns
    Balance ring: 5 delay cells, mean latency 4.610 ns, target 4.545 ns

The two moved buffers are the ones that fed fold RAM 1's leaves over 3,000
um of routed wire in rel7. At global routing::

    Window before the leaf trim: group 0 0.637 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window: ring registers 3.819 to 4.229 ns in shift, core 3.607 to 4.048 ns
    Window after the leaf trim at global routing: group 0 0.622 ns over 4672 registers at the slow corner, limit 0.500 ns

The ECO, on the sign-off parasitics of the routed top::

    ECO: timing before the changes, sign-off parasitics
    worst slack max -0.560
    worst slack min -0.212
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0035] Found 4 fanout violations.
    [INFO RSZ-0038] Inserted 11 buffers in 14 nets.
    Window before the ECO's trims: group 0 0.638 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window: ring registers 3.934 to 4.328 ns in shift, core 3.837 to 4.475 ns
    Window after the ECO's changes: group 0 0.586 ns over 4672 registers at the slow corner, limit 0.500 ns
    worst slack max 0.121
    worst slack min 0.051

Sign-off
--------

The partition gives SIGNOFF PASS (rel8-signoff-chan, 31 checks, the same
layout as releases 1.1 and rel7). The top fails two checks
(rel8-signoff-top)::

    FAIL  electrical   25 of 28 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_coef_store.u_coef_ram.u_macro/A_DOUT[6] 68.45 fF (at most 64)
    FAIL  slack        56 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.77339 ns (at least 0), u_fold_engine.clear_pipe[2]$_DFF_PN0_/Q to u_fold_engine.g_ram[3].u_fold_ram.write_data_q[13]$_DFF_P_/D; 91 of 10123 endpoints miss, by 32.38 ns in all

Hold passes in every mode and corner, capture at the fast corner included,
where rel7 missed by 0.003 ns. DRC, LVS, IR, routing, antennas, clocks and
the power goal (356.29 mW against 370 mW) pass: 30 checks pass, and the
run ends ``SIGNOFF FAIL jacksmelt (not signed off): 30 passed; failed:
slack, electrical``.

Own checks
----------

The project's own checks ran on rel8's final netlists and parasitics: the
four-state reset, scan shift through the partition's 4 chains and all 20
chains of the top (3 loads, 2 captures), the scan inputs, the chains
(4 x 1,168 at the top, 662 and 663 in the partition), the shift phases and
the IR sum pass; flat timing fails. The shift phase script (group 0 on its
4,672 registers; each partition group 2,650)::

    slow_1p08V_125C  0      shift_clk0        4672     4.170     5.189     0.578
    fast_1p32V_m40C  0      shift_clk0        4672     1.601     2.060     0.289
    slow_1p08V_125C  groups 0 and 1 at least 8.879 ns apart, limit 8.0 ns
    shift_phases: PASS: 5 groups at 2 corners

Flat timing reads the same func setup miss (-0.773 ns, 91 endpoints) and
two removal misses in capture at the slow corner that sign-off's timing on
the partition's views does not show: ``ring_rst_n`` to the ring reset
synchronizer, -0.096 and -0.094 ns. The port's input delay counts from the
sample tree's mean arrival (3.958 ns), and the ring's branch, balanced to
that mean on estimated wire at the tree step, arrives at 4.56 ns on
extracted wire. The IR sum is 1.402% at 1.25 times the load (limit 2%).

Diagnosis
---------

The failing path runs from the fold engine's clear register through a
fanout tree that the ECO's electrical repair built: three drive-1 buffers
(``fanout24353`` to ``fanout24355``) strung over 1,000 um across the fold
RAMs, each driving 139 to 183 fF with 0.85 to 1.16 ns of slew, which add
about 2.3 ns. The resizer had no parasitics for the nets it made (the
warning above) and timed them as wireless, so the ECO read +0.121 ns where
sign-off reads -0.773 ns. The capacitance miss has the same cause: the
coefficient RAM's read data bit 6 was under the ECO's 48 fF threshold when
the RAM outputs were checked, and a later change put its net at 68.45 fF.

Figures of the top
------------------

Clock power: ``scripts/clock_power.py`` on rel8's routed top and sign-off's
power of each instance. Arrivals: a tree probe (one OpenROAD session a
corner, func mode, sign-off's parasitics, the register clock pins of the
top without RAMs and partitions).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rel6)
     - rel7
     - rel8
     - Target
   * - Clock network power, functional load, typical
     - 58.42 mW
     - 18.87 mW
     - 17.46 mW in 1,806 cells
     - at most 29 mW
   * - ``clk`` at its latest top register, slow
     - 6.506 ns
     - 4.132 ns
     - 3.828 ns (fast 1.693 ns)
     - at most 4.0 ns
   * - Partition ``clk`` pins, spread, slow and fast
     - not measured
     - 0.147 ns, 0.058 ns
     - 0.150 ns, 0.060 ns
     - at most 0.1 ns
   * - Group 0 in shift, slow, in the ECO
     - 0.498 ns (shift phase script)
     - 0.783 ns
     - 0.586 ns
     - at most 0.5 ns
   * - Group 0 in shift, shift phase script, slow and fast
     - 0.498 ns, 0.311 ns
     - not run
     - 0.578 ns, 0.289 ns
     - at most 0.5 ns (0.6 ns the specification)
   * - Worst setup, every mode and corner
     - +0.102 ns
     - +0.048 ns
     - -0.773 ns (func, slow)
     - no lower
   * - Worst hold, every mode and corner
     - +0.066 ns
     - -0.003 ns
     - +0.027 ns (removal at ``ring_rst_n``, capture, fast); register to register +0.060 ns (fast)
     - no lower
   * - Total functional power, typical
     - 398.75 mW
     - 357.71 mW
     - 356.29 mW (goal passes)
     - at most 370 mW

Fix
---

Commit ``aa27f8b`` sizes every buffer that the ECO's electrical repair adds
from the span of the net it drives (drive 4 past 100 um, drive 8 past 400
um), reads a RAM output net that a change has cut from its extracted wire
at 0.2 fF a micrometre of span, and checks the RAM outputs again after the
ECO's last change. Trial eco-8a reran the ECO alone on rel8's routed top
with that commit's ECO files: it sized the eight buffers of the repair
(``fanout24355`` and its neighbours to drive 8, spans 515 to 1,080 um) and
put a buffer on the coefficient RAM's bit 6 (figures in ``runs.rst``). The
same commit sizes the partitions' pin buffers at the tree step (trial D on
rel8's placement: pins 1.743, 1.743, 1.715 and 1.725 ns on estimates, a
spread of 0.028 ns against 0.124 ns).

Trial eco-8a still missed setup by 0.130 ns at two fold RAM write data
registers, on a long arithmetic path from ``u_fold_engine.product_im[1][1]``
whose cells the ECO did not change: the ECO's view after its repairs read
the path above +0.1 ns. Read again in a session of its own on eco-8a's
sign-off parasitics, with the flow's constraints or func's, the same path
reads as sign-off reads it. So further ECO passes were run on each pass's
own sign-off parasitics, by sizes and pin swaps only:

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - Changes
     - The pass's view after
     - Sign-off setup after
   * - eco-8b
     - eco-8a
     - 10 sizes, 12 pin swaps, margin 0.1 ns
     - +0.100 ns
     - -0.022 ns, 1 endpoint
   * - eco-8c
     - eco-8a
     - 91 sizes, 33 pin swaps, margin 0.25 ns
     - +0.127 ns
     - -0.122 ns, 1 endpoint
   * - eco-8d
     - eco-8b
     - 8 pin swaps, margin 0.1 ns
     - +0.054 ns
     - -0.039 ns, 1 endpoint

Each pass's view before its changes agrees with sign-off (eco-8d's read
-0.022 ns), and each misjudges what its own changes and their reroute give.
Commit ``ecb6d10`` keeps one such pass in the top's ECO stage, the best of
the three; the last endpoint is not closed. Setting the resizer's source of
estimates to placement before a pass changed none of its choices (a fourth
trial, stopped once its repairs matched eco-8b's).

Run rel9, one ``make signoff RECORD=--record`` of ``aa27f8b`` (without the
second pass) on a clean clone, was running when this record was written:
at global routing its tree reads group 0 at 0.467 ns, as trial D did.
