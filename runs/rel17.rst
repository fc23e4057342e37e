Run rel17: release 1.3.3
========================

Run rel17 lays out both levels again with a diode beside every gate at a
hardened block's edge, from an empty ``build/`` in a clone, and signs them
off. The RTL and bench are release 1.3.2's.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Why
   * - Before global routing, at both levels, an ``sg13g2_antennanp``
     placed on every gate input that a RAM or partition output drives and
     on every partition input, then legalized beside it; each keeps the
     name of its pin (property ``edge_pin``)
     - ``flow/common/floorplan_ram_diodes.tcl`` (``place_edge_diodes``),
       called from ``flow/common/route_global.tcl``, the pre-routing hook
       of both levels
     - Release 1.3.2's top failed the strict antenna check at top gates
       near the partitions' north-edge pins (475.1, 231.8, 229.7). The top
       had diodes at the partitions' edges from its route stage only, and
       no level had any beside the gates that a RAM output drives
   * - The same step after the repair that follows global routing (both
       levels), after the top's second setup repair there, and after the
       edits of every ECO pass (both levels); a diode whose pin a new
       buffer put on another net joins that net
     - ``flow/common/route_repair.tcl``, ``flow/jacksmelt/route_post.tcl``,
       ``flow/common/eco.tcl``
     - A buffer that a later repair puts in front of such a pin leaves the
       pin on a net with no diode
   * - Removed: the top's route-stage partition diodes and the top ECO's
       second-pass patch for partition edge nets with no diode, which the
       step above covers
     - ``flow/jacksmelt/route_antennas.tcl`` (deleted);
       ``flow/retired/eco_partition_diodes.tcl`` keeps the patch outside
       the flow
     - One step for both levels and every pass
   * - The partition ECO's weak-driver step also takes inverters of drive
       1 or 2 (to ``sg13g2_inv_8``)
     - ``flow/channelizer/eco_timing.tcl``
     - The first partition of this run missed setup at sign-off by
       0.187 ns: the stage-2 position counter's ``sg13g2_inv_1`` drove
       227 fF and an ``sg13g2_inv_2`` 217 fF of sign-off load
   * - ``make antenna-strict`` runs on both levels
     - ``Makefile``
     - The partition's GDS is judged alone as well as inside the top

What ran
--------

Everything ran in a clone of the project under ``/var/cache``, its
``build/`` a link to an empty folder there, at 8 threads (``make signoff
CORES=8 RECORD=--record``). The first run started from commit
``2a99bdd``. After the partition's first sign-off missed setup it was
stopped, and ``make signoff`` was started again in the same clone on
``b38b509`` and then on ``c58033d``: each stage's stamp holds the hash of
its inputs' content, so only the partition's ECO, its views and the whole
top ran again. The partition's stages from synthesis to its final report
have the same inputs in ``2a99bdd`` and ``c58033d``, so the layout is
the one ``c58033d`` builds from an empty ``build/``.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time (UTC, 2026-12-26)
   * - Partition from synthesis to its ECO, sign-off (setup FAIL,
       -0.187 ns); the top's flow beside it, stopped in its global routing
     - ``2a99bdd``
     - 16:31 to 17:57
   * - Partition ECO, stopped at its first edit: an inverter output without
       a net
     - ``b38b509``
     - 17:57 to 18:11
   * - Partition ECO and views, its sign-off beside the top from synthesis,
       the top's ECO and sign-off, the own checks
     - ``c58033d``
     - 18:12 on
   * - Partition release bars, views and grid analysis, the top's grid
       analysis, beside the top's flow
     - ``c58033d``
     - 19:08 to 19:55

Partition
---------

The floorplan put 130 fixed diodes beside the RAM inputs, and the step
before global routing 88 beside the gates that the RAM outputs drive; the
repairs after global routing and the ECO added none. Global routing read
+0.011 ns of setup and +0.119 ns of hold in the flow's view. The first
ECO started from -0.294 ns on sign-off's parasitics and ended at
+0.214 ns in its own view, but sign-off read -0.187 ns on the same path
(the stage-2 position counter through ``_39247_``, an ``sg13g2_inv_1`` on
227 fF, and ``_45696_``, an ``sg13g2_inv_2`` on 217 fF, to
``out_sum[15]``). With inverters in its weak-driver step the ECO sized
both to ``sg13g2_inv_8`` and ended at +0.338 ns in its view; sign-off
read +0.114 ns.

Top
---

The top was laid out from synthesis on the partition's views: 359 RAM
diodes at the floorplan, 906 edge diodes before global routing, 31 more
and one joined again after the route stage's repairs, 62 more and 16
joined again in the ECO's first pass, 9 more in its second. Global
routing read -0.036 ns of setup before its repairs and +0.064 ns after;
detailed routing went from 18,811 violations to none in 13 iterations,
and each of the three antenna repair rounds routed clean again. The ECO
started from -0.764 ns of setup and group 0's window at 0.739 ns on
sign-off's parasitics; its first pass ended at 0.487 ns, its second at
0.492 ns slow and 0.287 ns fast, with +0.107 ns of setup and +0.099 ns of
hold in its view.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - rel17-signoff-chan
     - SIGNOFF PASS, 30 passed (``RECORD=--record``); lock, rebuilt, levels
       and record not applicable in the clone
     - setup +0.114 ns (func, slow), hold +0.081 ns (fast); IR 0.169%;
       74.53 mW; 27,821 logic cells at synthesis; floorplan check 26 of 26
   * - rel17-signoff-chan-shift
     - power and ir passed
     - 6.71 mW; IR 0.023%
   * - rel17-release-chan
     - SIGNOFF PASS, 31 passed
     - ``make release-channelizer`` on the same layout
   * - lock check in the project's checkout, both levels
     - PASS, 3 of 3 items each
     - ``signoff run --only lock``
   * - rel17-grid-chan, rel17-grid-top, rel17-grid-top-shift
     - GRID DROP PASS
     - 0.183% (partition, VSS), 0.979% (top, functional, VDD at
       ``u_chan1``), 0.211% (top, shift, VSS)
   * - strict antenna check, partition alone
     - PASS
     - 4 gates at or over 200, worst 204.8, none over 220, no item of
       other rules (the gates under the north-edge pins, whose nets have
       no driver until the top joins them)
   * - views of the partition
     - every view built, its checks passed
     - ``make FLOW_PARTITION_VIEW=eco views-channelizer``
   * - CI on ``c58033d``
     - 11 of 11 steps passed
     - 2,004 s at 4 cores, empty HOME, in a clone

The top's sign-off (from 21:28), its release bars and its strict antenna
check were running when this record was written.
