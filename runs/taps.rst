Probe taps-1: supply taps open to the die edge
==============================================

Case
----

In the layout of record up to run rel3 the outermost TopMetal2 shape at each
edge is the inner rail's 8 um edge strap, between the die edge and the outer
rail's taps (VDD's three on the north edge, VSS's three on the south edge).
A pad ring's TopMetal2 connection to any of those six taps would cross it,
which is a short between the rails at chip level. No tap reached the die
edge at all: the inner rail's taps stopped 21.4 um short, the outer rail's
34.4 um short. The IR check feeds each rail at its pins, so it could not see
either.

Fix
---

``flow/jacksmelt/floorplan_taps.tcl`` draws every tap as three TopMetal2
fingers 20 um wide and 5 um apart, each a pin of its own, from the die edge
across the strap it lands on. The outer rail's fingers pass through a gap in
the inner rail's edge strap with 5 um of spacing on either side, and the
edge strap's vias inside a gap are removed with it. The inner rail's taps
move to the nearest of their straps that clears the gaps (95 to 150 um from
the outer rail's tap). A segment of the edge strap with neither a tap nor a
via down to TopMetal1 would be left out; on this floorplan every segment
keeps vias (four segments at the south edge, three at the north, where the
east gap reaches past the strap's end).

The floorplan check groups each rail's pins into taps of fingers and has a
new item for each rail, ``grid/taps/edge``: every finger touches the die
edge and no shape of the other rail lies across its path to it.

Runs
----

- Floorplan check on rel3's placed database (before): ``grid/taps/VDD``,
  ``grid/taps/VSS``, ``grid/taps/edge/VDD`` and ``grid/taps/edge/VSS`` fail.
- The top's PDN step on rel3's tap-cell database with the new script, and
  the floorplan check on its output: every grid item passes.
- The top's floorplan and placement again with the new script (8 threads,
  outside the build's stages): every instance and location of
  ``3_5_place_dp.odb`` equals rel3's, so the stages after it and the ECO's
  instance names are unchanged.
- ``make grid-drop``'s analysis of the top (``scripts/grid_drop.tcl``) on
  rel3's placed database with the taps drawn again.
- Sign-off's grid, power, IR, LVS and DRC checks on rel3's layout of record
  with the taps drawn again on its ECO database (``6_1_fill.odb``), then the
  flow's final report and GDS (``signoff run --only grid,power,ir,drc,lvs``,
  6 threads).

Tool lines::

  FAIL  grid/taps/edge/VDD: 0 of 6 TopMetal2 fingers run to the die edge with no other rail between; north finger at x 3429.2 um stops 34.4 um short of the die edge; north finger at x 3429.2 um is crossed by the other rail at y 2612.8 um; ...
  FAIL  grid/taps/edge/VSS: 0 of 6 TopMetal2 fingers run to the die edge with no other rail between; north finger at x 3403.8 um stops 21.4 um short of the die edge; ...
  PASS  grid/taps/edge/VDD: 18 of 18 TopMetal2 fingers run to the die edge with no other rail between
  PASS  grid/taps/edge/VSS: 18 of 18 TopMetal2 fingers run to the die edge with no other rail between
  PASS  grid/slits/TopMetal2: VDD at most 30.00 um wide (at x 21.2, y 484.4), VSS at most 30.00 um wide (at x 63.8, y 434.4); slits needed above 30 um
  Taps: south edge, VSS through 3 gaps in the VDD edge strap, 4 segments kept, 0 without a tap or a via left out
  Taps: north edge, VDD through 3 gaps in the VSS edge strap, 3 segments kept, 0 without a tap or a via left out
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  PASS  grid         7 of 7 items passed, 66 s
  PASS  ir           2 of 2 items passed, 202 s
          note: static, with ideal supplies: VSS over its 18 pin shapes on TopMetal2; VDD over its 18 pin shapes on TopMetal2
  PASS  lvs          12 of 12 items passed, 484 s
  PASS  drc          3 of 3 items passed, 1330 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - rel3 taps
     - taps-1
   * - Fingers reaching the die edge
     - 0 of 12 pins
     - 36 of 36
   * - Grid drop after placement, func load, VDD / VSS
     - 0.799% / 0.834%
     - 0.984% / 0.845%
   * - Grid drop after placement, shift load, VDD / VSS
     - 0.216% / 0.138%
     - 0.232% / 0.139%
   * - Sign-off static drop, func load, VDD / VSS
     - 0.879% / 0.919%
     - 1.01% / 0.93%
   * - LVS and DRC of the top
     - pass
     - pass

VDD's drop rises by about 0.13 to 0.19 points, worst in ``u_chan1`` near
the south edge: VDD is the inner rail there, its south taps moved to straps
100 to 150 um from their old places and its 8 um edge strap is now cut at
VSS's taps, so less of it carries each tap's current along the edge. The
drop stays inside the top's 1.3%, and the IR sum with the partition's 0.173%
is 1.479% at 1.25 times the load (limit 2%). The figures of the release run,
whose floorplan is this one, are in ``rel5.rst``.
