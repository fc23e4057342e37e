Strict antenna check on release 1.2.2
=====================================

Sign-off's antenna check passes on release 1.2.2 (rel13-signoff-chan,
rel13-signoff-top). The kit's KLayout antenna deck counts a net as
protected when any diffusion of at least 0.16 um2 joins it, on whatever
layer. A gate whose driver joins only through a higher metal then passes,
although while the lower metals are etched the gate sees their whole area
with no diode. The tool guide's closing notes for the kit (section
ihp-sg13g2) give a stricter copy of the deck for this, and let a metal
ratio up to 220 stand against the limit of 200.

The check
---------

``scripts/antenna_strict.py`` (``make antenna-strict``) builds that copy
at run time from the kit's deck, outside the repository: each layer's area
counts only while no diffusion has joined the gate's net up to that layer,
and every net is judged without the diode allowance. It reads every item
of KLayout's report, sums each gate's metal ratios up to the layer of the
item, and fails on a gate over 220, on any item of another rule, on a
value it cannot parse, on a missing report and on a deck whose edits do
not match. ``--mode`` chooses KLayout's hierarchical (deep, the kit's and the check's
default) or flat evaluation.

``make antenna-cases`` writes three one-gate layouts, each a gate on
100 um of Metal1 (ratio 232), and runs the check on them::

    antenna_cases: driver none   exit 1, expected 1, as expected: antenna_strict: FAIL: 1 gates over 220 and 0 items of other rules
    antenna_cases: driver metal1 exit 0, expected 0, as expected: antenna_strict: PASS
    antenna_cases: driver metal2 exit 1, expected 1, as expected: antenna_strict: FAIL: 1 gates over 220 and 0 items of other rules

The kit's own deck gives no item on the third layout, whose driver joins
only on Metal2. A hand-made pair of layouts, one child cell placed twice
with a driver joined in the parent beside one copy only, gave the one
unprotected copy in both deep and flat mode, so deep mode judges each
placement of a partition in its own context.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Mode
     - Time
     - Result
   * - antenna-chan-1
     - rel13's partition after its ECO, alone
     - deep
     - 5 min
     - 4 gates at or over 200: 2 at 256.2, 2 at 202.4; FAIL
   * - antenna-chan-kit
     - the same, the kit's own deck
     - deep
     - 6 min
     - 2 gates (the two at 202.4), no diode on the net
   * - antenna-chan-2
     - the same
     - flat
     - 26 min
     - as antenna-chan-1
   * - antenna-top-1
     - rel13's top before its ECO
     - deep
     - 17 min
     - 2 gates at 256.2 in the partition's cell, 2 at 201.2 in the top's; FAIL
   * - antenna-top-2
     - rel13's top after its ECO (the layout of record)
     - deep
     - 23 min, 3.4 GB
     - as antenna-top-1: FAIL, 2 gates over 220
   * - antenna-clip-1
     - a 700 x 600 um flat clip of rel13's top round ``u_chan0``'s ``wt_data[2]`` and its driver
     - flat and deep
     - 3 min
     - ``u_chan0``'s ``wt_data[2]`` gates not flagged (nets cut by the clip flag elsewhere)

The gates at 256.2 lie in the partition's history RAM
(``u_pfb.u_history_memory.u_macro``), at its ``A_ADDR[7]`` input. The net
runs about 500 um from its drive-8 buffer ``wire8844`` to the RAM's pin,
with 129 um2 of Metal5 and 74 um2 of Metal4; the RAM's gates reach the pin
through Metal2 to Metal4, and the driver joins only through Metal5. Up to
Metal4 the gate sees 256 times its area (Metal2 82, Metal4 172) with no
diffusion. The flow's antenna repair reads the RAM's abstract, sign-off's antenna
check passes, and the kit's deck, which counts the driver's diffusion at
any layer, does not flag the net on the partition (antenna-chan-kit; the
kit's deck was not run on the top). The same net is in each of
the four partitions.

The gates at 202.4 in the partition alone are the hold delay cell
behind the partition input ``wt_data[2]``, whose net climbs to Metal5
inside the partition; alone, the partition has no driver on that net. At
the top each partition's pin joins the top's driver and two of the diodes
that the top's route stage puts at the partitions' edges, and neither the
whole top's deep run nor the flat clip flags them.

The gates at 201.2 in the top's cell are the coefficient RAM's
(``u_coef_store.u_coef_ram.u_macro``) address input at the top's
x 411 um, whose net carries 48.5 um2 of Metal3 before its driver joins
through Metal4. The ratio is under 220 and stands.

Trial antenna-fix-1
-------------------

One fix was tried on the partition alone, in a scratch checkout of
commit ``1fa0512`` whose partition flow had a diode step before global
routing (8 threads, 04:33 to 05:14 UTC): beside each input of each RAM
whose net is not driven by a tie cell, one ``sg13g2_antennanp`` joined to
the net, then ``global_connect`` and ``detailed_placement``, as the top's
route stage does at the partitions' edges. The step, as tried::

    foreach inst [$block getInsts] {
      if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
        # skip nets driven by sg13g2_tie*
        lassign [$iterm getAvgXY] found x y
        set cell [odb::dbInst_create $block $diode "ram_diode_$count"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
      }
    }

The trial's routed partition after its ECO is pictured in
``channelizer_antenna_fix_1.png`` (the flow's own picture, scaled down);
the diodes do not show at that scale. Its lines and results::

    Antennas: 130 diodes at the RAM inputs
    max displacement           39.4 u
    [INFO DRT-0199]   Number of violations = 0.
    antenna_strict: 0 gates at or over 200, worst 0.0; 0 up to 220, 0 over; 0 items of other rules
    antenna_strict: PASS
    fail setup/func/slow_1p08V_125C: -0.18621 ns (at least 0), u_fft.g_stage[2].position[5]$_DFF_P_/Q to u_fft.g_stage[2].g_registers.u_stage.delay_re[0][14]$_DFF_P_/D; 4 of 5430 endpoints miss, by 0.4125 ns in all
    fail hold/func/fast_1p32V_m40C: -0.018826 ns (at least 0), u_fft.g_stage[1].g_memory.u_stage.u_delay_memory.read_enable_q$_DFF_P_/Q to u_pfb.u_history_memory.u_macro/B_REN; 2 of 5430 endpoints miss, by 0.02672 ns in all

The strict check passes on the partition with the diodes, but the
partition no longer meets timing. Legalizing the diodes beside the RAM
pins moved cells by up to 39 um. Global routing read func setup at
-0.208 ns (rel13's partition -0.477 ns), and the partition's ECO, which
took rel13's partition to +0.129 ns at sign-off (+0.366 ns in the flow's
final report), left the trial at +0.108 ns in the flow's final report and
-0.186 ns at sign-off, with hold at -0.019 ns on the history RAM's
``B_REN``, whose net now carries two diodes, one for each of the two pins
it drives. Why the ECO's view and sign-off part by 0.29 ns here was not
read further. Sign-off gave ``SIGNOFF FAIL channelizer (not signed off):
30 passed; failed: slack, record``: the record check compares with
release 1.2.2's recorded figures, and every other check passed, DRC
(916 s), LVS, antenna, routing, electrical, IR and power among them. The step was not
kept: a release with it needs the partition's closure again (one diode
for each net, placed before the tree and timing repair rather than after
them), then the top and a whole release run.

The top was then laid out on the trial's partition (``make
layout-jacksmelt``, 05:07 on) and the strict check run on its routed
database before the ECO, 06:12 to 06:29::

    Partition clock pins: 1.739 1.740 1.640 1.641 ns after sizing 2 pin buffers (sg13g2_buf_4 sg13g2_buf_4)
    Window before the ECO's trims: group 0 0.650 ns over 4672 registers at the slow corner, limit 0.500 ns
    Window edges: 10 of 11 steps kept, goal 0.480 ns
    Window after the ECO's changes: group 0 0.561 ns over 4672 registers at the slow corner, limit 0.500 ns
    antenna_strict: 0 gates at or over 200, worst 0.0; 0 up to 220, 0 over; 0 items of other rules
    antenna_strict: PASS

With the diodes in the partitions the whole top is clean by the strict
check, the coefficient RAM's address net included (its route changed).
The same top shows how far the window's closure rests on the partition's
views: with the trial partition's clock pins 0.1 ns apart after the
tree's match (against 0.03 ns in rel13) the ECO's first pass ended at
0.561 ns, not 0.488 ns, and its second pass read 0.632 ns on its own
parasitics (``Window after this pass``), so a partition change needs the
window's work again too. The trial top's ECO result was not signed off
and the strict check was not run on it.

Release 1.3.2: a diode at every RAM input
------------------------------------------

Run rel16 (``rel16.rst``) puts a fixed diode beside each driven RAM input
at both levels' floorplans, before placement, so that the placer, the tree
and the repairs work round them, and joins each diode again to its pin's
net after every step that can buffer the pin. Clock pins have none (the
tree puts a leaf buffer beside each), nor pins driven by a tie cell. The
floorplan check's rule ``rams/diodes`` holds each level's placed database
to it, in CI too.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Mode
     - Result
   * - antenna-chan-3
     - rel16's partition before its ECO, alone
     - deep
     - PASS: 4 gates at or over 200, worst 204.8, none over 220
   * - antenna-chan-4
     - rel16's partition after its first ECO (before the clock slew step), alone
     - deep
     - PASS: as antenna-chan-3
   * - rel16 own check
     - rel16's top after its ECO, the layout of record
     - deep
     - FAIL: 10 gates at or over 200, 8 over 220: 475.1 (two, Metal4, x 2019 um, y 2247 um, the top's own cell), 231.8 (two, x 1867, y 2236), 229.7 (four, x 1845 and 2428, y 1097); no item of other rules; nets not yet read

The gates at 204.8 and 200.4 in the partition alone lie at
x 1035 to 1040 um, y 1051 to 1058 um, under the partition's north-edge
pins at the east corner, where nets that enter the partition have no
driver until the top joins them.

Open
----

- The strict check fails on release 1.2.2's layout: the history RAM's
  ``A_ADDR[7]`` net, 256 against the limit of 200, in each partition. A
  diode at the RAM inputs clears it on the partition and on a top laid
  out on that partition (trial antenna-fix-1) but costs the partition's
  timing as tried, and the top's window then read 0.561 ns; the fix needs
  the partition's closure and the window again and a new release run,
  none of which was made.
- The check is one of ``make own-checks`` from the commit after release
  1.2.2; release 1.2.2's own run did not include it.
- The coefficient RAM's address net at 201.2 stands by the tool guide's
  allowance, not by the limit of 200.
- A flat run of the whole top was not made (the flat partition took five
  times the deep one); the deep run and the hand-made cases are the
  evidence that deep mode judges each partition placement in its context.

Release 1.3.3: a diode beside every gate at a block's edge
-----------------------------------------------------------

Run rel17 (``rel17.rst``) adds, at both levels before global routing and
after every repair and ECO pass, a diode beside every gate input that a
RAM or partition output drives and beside every partition input.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Mode
     - Result
   * - rel17 own check, partition
     - rel17's partition after its ECO, alone
     - deep
     - PASS: 4 gates at or over 200, worst 204.8, none over 220
   * - rel17 own check, top
     - rel17's top after its ECO, the layout of record
     - deep
     - FAIL: 6 gates at or over 200, 4 over 220: 235.9 (two, ``u_chan3``)
       and 229.7 (two, ``u_chan2``), Metal4, at the hold delay cell
       ``hold8594`` on the partition input ``wt_data[29]``; 200.6 (two,
       the top's own, Metal3)

The gates over 220 lie inside the partitions' outlines, where rel16's
gates at 475.1 and 231.8 lay too, though the report names the top's
cell. Alone the partition reads 204.8 at the same cell; the top's Metal4
at the pin adds to it, and the top's diodes beside the pins do not join
the net below Metal5 (``rel17.rst``). A diode inside the partition
beside each gate that an input port drives was not built or run.
