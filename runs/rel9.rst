Run rel9 and the ECO trials on its routed top
=============================================

Run rel9 is one ``make signoff RECORD=--record`` of commit ``aa27f8b`` from
a clean clone with an empty build folder (8 threads), started at 00:42 UTC
on 2026-12-23. Against run rel8 it sizes the electrical repair's new
buffers by the span of their nets, checks the RAM outputs again after the
ECO's last change, and sizes the partitions' ``clk`` pin buffers at the
tree step. It stopped when its session ended at 03:21, in the detailed
routing of the top's ECO, so it has no sign-off of the top. Its routed top
before the ECO (``build/flow/jacksmelt/results``, written at 02:59) was
kept, and the ECO trials below ran on copies of it.

Run rel10, the same command on commit ``b696901``, was stopped in the
partition's tree step at 04:01, 7 minutes after its start, since that
commit's ECO holds no fix for flat timing's removal miss (below). Only its
``make signoff`` was stopped: its script went on to ``make release``,
which laid both levels out again from the start beside the trials below
and run rel11, until it was found and stopped at 06:39. It decided
nothing, and the trials' and rel11's times include its load.

Flow
----

The partition gives SIGNOFF PASS (rel9-signoff-chan, 31 checks, the same
figures as rel8's: setup +0.129 ns, hold +0.032 ns, 75.193 mW).

The top's tree step (rel9-top) logged::

    Partition clock pins: 1.542 1.542 1.808 1.638 ns before the match, 1.743 1.743 1.712 1.836 ns after
    Partition clock pins: 1.743 1.743 1.715 1.725 ns after sizing 4 pin buffers (sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_16 sg13g2_buf_8)
    Sample clock leaves: arrivals 3.576 to 4.022 ns, skew 0.445 ns
    Balance ring: 5 delay cells, mean latency 4.610 ns, target 4.545 ns

and at global routing::

    Window before the leaf trim: group 0 0.493 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window after the leaf trim at global routing: group 0 0.467 ns over 4672 registers at the slow corner, limit 0.500 ns

Trial eco-9a: the ECO of ``b696901``
------------------------------------

``make FLOW_PARTITION_VIEW=eco flow-jacksmelt-eco CORES=8`` on a copy of
rel9's build with commit ``b696901``, whose flow before the ECO is that of
``aa27f8b``, so the stamps rerun the top's ECO alone: the first pass, then
the second on the first pass's own sign-off parasitics. Then ``signoff run
--only electrical,parasitics,slack`` on its result (``--out`` of its own)::

    ECO: timing before the changes, sign-off parasitics
    worst slack max -0.596
    worst slack min -0.126
    Window before the ECO's trims: group 0 0.607 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window after the ECO's changes: group 0 0.528 ns over 4672 registers at the slow corner, limit 0.500 ns
    ECO pass: timing on the last pass's sign-off parasitics
    Window after this pass: group 0 0.521 ns over 4672 registers at the slow corner, limit 0.500 ns

    PASS  electrical   28 of 28 items passed, 245 s
    PASS  parasitics   3 of 3 items passed, 246 s
    PASS  slack        57 of 57 items passed, 247 s
    figures: period_ns=7.518 setup_slack_ns=0.044468 hold_slack_ns=0.031576

Sign-off's slack and electrical checks pass on the ECO of the branch head:
the second pass closes what rel8's first pass left. Flat timing
(``scripts/flat_timing.tcl`` on eco-9a's export and rel9's partition)
passes every partition budget and fails capture hold at the slow corner::

    mode     corner           setup WNS       TNS failing  hold WNS       TNS failing
    func     slow_1p08V_125C      0.044     0.000       0     0.092     0.000       0
    func     fast_1p32V_m40C      2.940     0.000       0     0.031     0.000       0
    capture  slow_1p08V_125C      0.526     0.000       0    -0.055    -0.109       2

The two misses are rel8's: removal from ``ring_rst_n`` at
``u_ring_reset.u_sync.u_first_stage`` and ``u_second_stage``.

Diagnosis
---------

In capture the reset ports count from tck's register nearest the mean
(the constraints' ``at_mean_arrival``), and each view picks that register
among the registers it sees. Sign-off's view of the top sees the top's
own registers and puts it at 4.247 ns (rel8, slow); flat timing sees the
partitions' 10,600 earlier registers too and puts it at 3.958 ns (rel8)
and 3.890 ns (eco-9a). The ring reset synchronizer's clock arrives at
4.443 ns (eco-9a), so flat timing reads 0.24 ns less removal slack than
sign-off (+0.185 ns at sign-off, -0.055 ns flat). The ECO's hold repair
works in the merged constraints of the flow, which read +0.337 ns there,
0.15 ns more than sign-off. No view of the ECO sees flat timing's
reference, so a margin has to stand for it.

Fix
---

Commit ``f94f787`` adds ``eco_reset_removal`` to the top's ECO, called by
its last file after the window trims: each reset pin that ``rst_n`` or
``ring_rst_n`` reaches under 0.75 ns of removal at the slow corner in the
ECO's view takes delay cells at its pin until it reaches 0.75 ns, four at
most, and a cell that takes recovery under 1 ns is taken out again. The
0.75 ns covers the ECO's 0.15 ns of optimism and flat timing's 0.24 to
0.29 ns and leaves about 0.3 ns. The same commit repairs hold to 0.1 ns in
the second pass instead of 0.05 ns, since eco-9a leaves register paths at
+0.0615 ns (``u_regfile.weight_stage_data[1]`` to ``wt_data[30]``, func and
shift, fast) against release 1.1's +0.066 ns.

Trial eco-9b: the ECO of ``f94f787``
------------------------------------

The same commands as eco-9a with commit ``f94f787``. Its first pass
logged::

    ECO: 4 reset pins under 0.75 ns of removal at the slow corner
    ECO: removal at u_ring_reset.u_sync.u_second_stage/RESET_B 0.337 -> 0.775 ns at the slow corner (sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1)
    ECO: removal at u_ring_reset.u_sync.u_first_stage/RESET_B 0.307 -> 0.826 ns at the slow corner (sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_1)
    ECO: removal at u_core_reset.u_sync.u_first_stage/RESET_B 0.722 -> 0.768 ns at the slow corner (sg13g2_buf_1)
    ECO: removal at u_core_reset.u_sync.u_second_stage/RESET_B 0.691 -> 0.820 ns at the slow corner (sg13g2_buf_1 sg13g2_buf_1)

The second pass read 14 endpoints under 0 ns on the first pass's sign-off
parasitics in the flow's merged constraints (the worst, -1.114 ns, at a
partition scan input that the capture constraints time for hold alone),
sized 8 cells and swapped 4 pins to +0.076 ns, and added 10 hold buffers
to +0.102 ns. Sign-off's checks on its result (eco-9b)::

    PASS  electrical   28 of 28 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 173 s
    PASS  slack        57 of 57 items passed, 174 s
    figures: period_ns=7.518 setup_slack_ns=0.046537 hold_slack_ns=0.09865

and flat timing passes, the reset ports' removal at +0.398 ns and more::

    mode     corner           setup WNS       TNS failing  hold WNS       TNS failing
    func     slow_1p08V_125C      0.047     0.000       0     0.092     0.000       0
    func     fast_1p32V_m40C      2.940     0.000       0     0.031     0.000       0
    shift    slow_1p08V_125C      4.141     0.000       0     0.210     0.000       0
    shift    fast_1p32V_m40C      4.508     0.000       0     0.047     0.000       0
    capture  slow_1p08V_125C      0.564     0.000       0     0.039     0.000       0
    capture  fast_1p32V_m40C      3.700     0.000       0     0.031     0.000       0
    flat_timing: PASS: jacksmelt flat in 3 modes at 2 corners, every net annotated

Flat timing's hold figures of +0.031 to +0.047 ns are paths inside the
partition, whose own sign-off reads +0.032 ns. Sign-off's hold at the top
rises from eco-9a's +0.032 ns to +0.099 ns, over release 1.1's +0.066 ns.
Commit ``f94f787`` is the commit of run rel11.

A first form of the step (target 0.45 ns, trial eco-9a2) was stopped in
its first pass once eco-9a showed the ECO's view 0.15 ns above sign-off's;
it had read the ring reset synchronizer at +0.337 and +0.307 ns and added
two drive-1 buffers to each pin.

Clock arrivals on eco-9a
------------------------

``scripts/clock_arrivals.tcl`` (``make clock-arrivals``) times the
hierarchy flat, as flat timing does, in func and capture at both corners,
one session each, and gives each clock's latest rising arrival at every
register clock pin, counted from the edge that launches it, the top's
registers and the partitions' apart (RAMs and clock gates left out). Its
first run on eco-9a's export failed on every clock (``FAIL func
slow_1p08V_125C clk reaches no register``): the path iterator it reads
gives nothing before a timing update, which the script now makes. Run
again::

    mode     corner           clock     registers       count  earliest    latest  latest_pin
    func     slow_1p08V_125C  clk       top              4527     3.283     3.807  u_fold_engine.product_second[0][4]$_DFF_P_/CLK
    func     slow_1p08V_125C  clk       partitions      10600     3.516     4.093  u_chan1/u_fft.g_stage[2].g_twiddle.g_multiplier.u_twiddle.u_multiplier.third_low[21]$_DFF_P_/CLK
    func     slow_1p08V_125C  ring_clk  top               145     2.533     2.927  u_ring_if.request_data[22]$_DFFE_PN0P_/CLK
    func     fast_1p32V_m40C  clk       top              4527     1.421     1.736  u_fold_engine.g_ram[2].u_fold_ram.write_data_q[52]$_SDFF_PN0_/CLK
    func     fast_1p32V_m40C  ring_clk  top               145     1.036     1.220  u_ring_if.request_data[22]$_DFFE_PN0P_/CLK
    capture  slow_1p08V_125C  tck       top              4677     0.623     4.847  u_fold_engine.product_second[0][4]$_DFF_P_/CLK
    capture  slow_1p08V_125C  tck       partitions      10600     3.842     4.753  u_chan0/u_fft.g_stage[2].g_twiddle.g_multiplier.u_twiddle.u_multiplier.third_low[21]$_DFF_P_/CLK
    capture  fast_1p32V_m40C  tck       top              4677     0.263     1.972  u_fold_engine.g_ram[2].u_fold_ram.write_data_q[52]$_SDFF_PN0_/CLK
    func     slow_1p08V_125C  clk/clk   at the first cell inside each partition 1.623 1.624 1.543 1.571
    func     fast_1p32V_m40C  clk/clk   at the first cell inside each partition 0.726 0.727 0.724 0.727
    capture  slow_1p08V_125C  tck/test_clk at the first cell inside each partition 2.304 2.066 1.766 1.825

The partitions' ``clk`` reaches the first cell inside each within 0.081 ns
at the slow corner and 0.003 ns at the fast corner, inside the plan's
0.1 ns; rel8 read 0.150 ns at the pins. In capture, tck reaches the four
``test_clk`` pins through each group's own mux and spreads over 0.538 ns;
the tree matches the ``clk`` pins only. The shift phase script on eco-9a
gives group 0 at 0.524 ns (slow) and 0.315 ns (fast), every partition group
at 0.457 and 0.207 ns, and every pair of groups at least 9.498 ns apart
(PASS against the specification's 0.6 ns and 8 ns).
