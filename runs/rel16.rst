Run rel16: release 1.3.2
========================

Run rel16 lays out both levels again with a diode beside every driven
RAM input, and signs them off. The RTL is release 1.3's; the bench has one
more case in ``test=reset_ring``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why
   * - A fixed ``sg13g2_antennanp`` beside each driven RAM input, in the
       nearest row on the pin's side, at both levels' floorplans (130 in
       the partition, 359 at the top); clock pins and tie-driven pins have
       none
     - ``flow/common/floorplan_ram_diodes.tcl``, called from each level's
       row step
     - The partition's history RAM ``A_ADDR[7]`` net read 256.2 (258 in
       another measurement of the same layout) against 200 in the strict
       antenna check: its driver joins only through Metal5
   * - Each diode keeps the name of its RAM pin, and is joined again to the
       pin's net after every step that can buffer it: global placement,
       detail placement, the tree's repair, the repair after global
       routing (and the top's second repair there) and the ECO
     - the same file, ``follow_ram_diodes``, called from the place, detail,
       tree, route and ECO hooks
     - In the first placement of this run the placer's repair had buffered
       4 of the 130 partition inputs, and the tree's hold repair then
       buffered 120, each leaving its diode on the net before the new
       buffer
   * - Floorplan rule ``rams/diodes``: each driven RAM input has a fixed
       diode on its net within 40 um of the pin
     - ``scripts/check_floorplan.py``, two fault cases in
       ``tests/cases/floorplan_grid_faults.py``
     - A check that CI runs on the placed partition and top
   * - Before the ECO's extraction, the nets whose extracted wiring leaves
       a pin apart are routed again
     - ``flow/common/eco_opens.tcl`` and ``eco_opens.py``
     - The partition's routed layout had one such net (``_10902_``): OpenRCX
       left the branch to ``_45420_/B`` out of its network, in the flow's
       final report and in sign-off's extraction alike, and sign-off's
       parasitics check failed on it
   * - The partition's ECO gives a register clock pin over 160 ps of slew at
       the slow corner a buffer of its own
     - ``flow/channelizer/eco_timing.tcl``
     - Sign-off's clock slew limit (150 ps at typical) failed at one
       register that the tree hung on a 0.21 pF branch net beside three
       leaf buffers: 161.5 ps typical, 194.3 ps slow
   * - Bench: a ring reset released under ``ring_in_frame`` held high for 20
       bytes of zeros takes no frame
     - ``tb/jacksmelt_tb.sv``, ``test=reset_ring``
     - ``ring_if``'s ``receiving`` reset to 1 survived every test; with the
       case it fails ``test=reset_ring`` (``unexpected frame
       008000004a430120 on ring_out``)

What ran
--------

All of it ran in the project's checkout, ``build/`` a link to a new folder
under ``/var/cache``, at 8 threads. ``make CORES=8 FLOW_CORES=8
RECORD=--record signoff`` was started three times; the first two runs were
stopped, and each later run reran only the stages whose inputs' content had
changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time (UTC, 2026-12-26)
   * - Partition synthesis; flow to global routing without the diodes'
       follow step, stopped when ``rams/diodes`` failed on its placement
     - ``9be2b86`` and the diode step uncommitted
     - 09:49 to 10:00
   * - Partition flow with the follow step, from the floorplan; its ECO
       stage stopped at sign-off's parasitics (net ``_10902_``)
     - ``266d0d2``
     - 10:01 to 10:35
   * - A session routing ``_10902_`` again, then OpenRCX: the net extracts
       whole
     - scratch
     - 10:38 to 10:47
   * - Partition ECO with the opens step, views; partition sign-off (clock
       slew FAIL at one pin, stopped) beside the top's flow (stopped at its
       tree)
     - ``90f5ceb``
     - 10:50 to 12:03
   * - Partition ECO with the clock slew step and its views, in a second
       worktree of the same commit; its ECO and view stages copied into
       the build
     - ``c03b55c``
     - 11:40 to 12:03
   * - Partition sign-off beside the top's layout from synthesis, then the
       top's sign-off and the own checks
     - ``c03b55c``
     - 12:06 on

Partition
---------

The diodes changed the partition's closure little: global routing read
-0.003 ns of setup and +0.119 ns of hold in the flow's view (rel13's
partition, the layout of release 1.2.2 to 1.3.1, read -0.477 ns there),
and the ECO started from -0.014 ns and +0.081 ns on sign-off's
parasitics. The ECO buffered one register clock pin (194.3 ps slow) and
routed the open net again. The strict antenna check passes on the
partition alone (antenna-chan-3 and -4 in ``antenna-strict.rst``): 4
gates at 200.4 to 204.8 under the north-edge pins, whose nets have no
driver until the top joins them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - rel16-signoff-chan
     - SIGNOFF PASS, 31 passed (``RECORD=--record``)
     - setup +0.144 ns (func, slow), hold +0.088 ns; IR 0.163%; 74.48 mW;
       27,821 logic cells at synthesis; floorplan check 26 of 26
   * - rel16-signoff-chan-shift
     - power and ir passed
     - 6.70 mW; IR 0.023%
   * - rel16-release-chan
     - SIGNOFF PASS, 32 passed
     - ``signoff run --release`` on the same layout, the record included

Top
---

The top was laid out from synthesis on the partition's views
(``make layout-jacksmelt``, 12:06 to 15:02): 359 RAM diodes, detailed
routing clean after 17 iterations, global routing -0.061 ns before and
+0.029 ns after its repairs in the flow's view. The ECO stage stopped once
at the opens step (``return`` at the script's top level, fixed in
``78dfb9b``); the partition's ECO and view stamps were renewed by hand
for that fix, since the partition took the other branch, and only the
top's ECO ran again (14:00 on). Its first pass took group 0's window from
0.728 ns to 0.495 ns, its second pass ended at 0.496 ns slow and 0.278 ns
fast.


Top results at the time of this record
--------------------------------------

The top's sign-off (``signoff run signoff/jacksmelt.toml -j 10
--record``, from 15:01) had passed every check but DRC, which was still
running, at 15:37: lock, design, bench, structure, placement, antenna,
coverage, parasitics, slack (57 items), equivalence, corners, macros,
clocks, exceptions, SDC, constrained, frozen, gate-level bench, power,
routing, IR, mutants, RTL and LVS. Its shift-load run passed: 35.99 mW, IR
0.112% (VDD) and 0.139% (VSS).

Own checks, each run by its make target as its inputs were ready: the
four-state reset (3,664 samples), the ring resets (680 trials), scan shift
through all 20 chains, the scan inputs, the chains (4 x 1,176 and 662 or
663; ``doc/jacksmelt.chains`` regenerated), flat timing (setup +0.113 ns
func slow, hold +0.088 ns fast, worst boundary 3.704 ns outside and
2.017 ns inside) and the shift phases (group 0 0.499 ns slow, 0.279 ns
fast, pairs at least 8.988 ns apart) pass; the floorplan check passes at
both levels (26 and 45 items). The strict antenna check fails on the top:
10 gates at or over 200, 8 over 220, the worst 475.1 on Metal4 in the top's
own cell at x 2019 um, y 2247 um. The IR sum, the top's release bars,
views, grid analysis and results document were not run.
