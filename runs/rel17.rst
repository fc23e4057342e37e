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
       placed on every gate input that a RAM or partition output drives
       and on every partition input, then legalized beside it; each keeps
       the name of its pin (property ``edge_pin``)
     - ``flow/common/floorplan_ram_diodes.tcl`` (``place_edge_diodes``),
       called from ``flow/common/route_global.tcl``, the pre-routing hook
       of both levels
     - Release 1.3.2's top failed the strict antenna check at gates near
       the partitions' north-edge pins (475.1, 231.8, 229.7). The top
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
   * - rel17-signoff-top
     - SIGNOFF PASS, 31 passed (``RECORD=--record``, which renewed
       ``runs/signoff.csv``); lock and rebuilt not applicable in the clone,
       record written, not compared
     - setup +0.150, +4.135 and +0.393 ns (func, shift, capture, slow),
       hold +0.088 ns (fast); IR 0.940% (VDD), 0.848% (VSS); 354.78 mW;
       DRC clean (4,948 s), LVS clean; floorplan check 45 of 45
   * - rel17-signoff-top-shift
     - power and ir passed
     - 35.88 mW; IR 0.103% (VDD), 0.141% (VSS)
   * - rel17-release-top, first run
     - SIGNOFF FAIL, 31 passed, record failed
     - run beside the sign-off, before ``--record`` had renewed the
       record, so it compared with release 1.3.1's figures: wire length
       3.333 m against 3.459 m and 232 excepted endpoints against 236,
       each beyond the record check's 2%
   * - rel17-release-top
     - SIGNOFF PASS, 32 passed
     - ``make release-jacksmelt`` after the record was renewed
   * - lock check in the project's checkout, both levels
     - PASS, 3 of 3 items each
     - ``signoff run --only lock``
   * - rel17-grid-chan, rel17-grid-top, rel17-grid-top-shift
     - GRID DROP PASS
     - 0.183% (partition, VSS), 0.979% (top, functional, VDD at
       ``u_chan1``), 0.211% (top, shift, VSS)
   * - rel17-views
     - every view of both levels built and checked, exit 0
     - ``make views``, the partition's first
       (``make FLOW_PARTITION_VIEW=eco views-channelizer``)
   * - pictures
     - ``make picture``
     - ``jacksmelt_rel17_plan.png``, ``jacksmelt_rel17_routed.png``
   * - CI on ``c58033d``
     - 11 of 11 steps passed
     - 2,004 s at 4 cores, empty HOME, in a clone

Excerpts of the sign-off runs' last lines::

    SIGNOFF PASS channelizer: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS channelizer: 31 passed; not applicable: lock, rebuilt, levels
    PASS  drc          3 of 3 items passed, 4948 s
    SIGNOFF PASS jacksmelt: 31 passed; not applicable: lock, rebuilt, record
    SIGNOFF PASS jacksmelt: 32 passed; not applicable: lock, rebuilt

Strict antenna check
--------------------

``scripts/antenna_strict.py`` on each level's GDS after its ECO, deep
mode:

.. list-table::
   :header-rows: 1

   * - Layout
     - Time
     - Result
   * - partition alone
     - 19:08 to 19:14
     - PASS: 4 gates at or over 200, worst 204.8, none over 220
   * - top
     - 21:29 to 22:11
     - FAIL: 6 gates at or over 200, 4 over 220

The top's report (``gates.tsv``)::

    ratio  layer   cell and gate
    235.9  Metal4  jacksmelt polygon: (2428.05,2247.875;2428.05,2248.295;2428.18,2248.295;2428.18,2247.875)
    235.9  Metal4  jacksmelt polygon: (2428.05,2245.91;2428.05,2246.33;2428.18,2246.33;2428.18,2245.91)
    229.7  Metal4  jacksmelt polygon: (1845.74,2247.875;1845.74,2248.295;1845.87,2248.295;1845.87,2247.875)
    229.7  Metal4  jacksmelt polygon: (1845.74,2245.91;1845.74,2246.33;1845.87,2246.33;1845.87,2245.91)
    200.6  Metal3  jacksmelt polygon: (744.65,1384.2;744.65,1385.2;744.78,1385.2;744.78,1384.2)
    200.6  Metal3  jacksmelt polygon: (744.91,1385.93;744.91,1386.67;745.04,1386.67;745.04,1385.93)

The four polygons over 220 are the two gate fingers of the hold delay
cell ``hold8594`` (``sg13g2_dlygate4sd3_1``) on the partition input
``wt_data[29]``, inside ``u_chan3`` (235.9, x 2428 um) and ``u_chan2``
(229.7, x 1846 um), at y 2246 to 2248 um, ratio up to Metal4; the cell
stands about 90 um west of the pin on the partition's north edge. Alone
the partition reads 204.8 there. At the top the pin (Metal4) joins the
top's net, which carries the two diodes beside ``u_chan2``'s and
``u_chan3``'s pins (``edge_diode_420`` 16 um north of ``u_chan2``'s pin,
``edge_diode_589`` beside ``u_chan3``'s) and the driver ``place20904``,
on Metal2 to Metal5. A diode that joined the pin's network up to Metal4
would protect the gate at Metal4, so neither diode joins it below Metal5;
the top's Metal4 at the pin adds to the partition's. The two gates at
200.6 are the top's own, at x 745 um, y 1385 um (Metal3). Release 1.3.2's
gates at 475.1 and 231.8 lay in the same corner of ``u_chan2`` (x 2019
and 1867 um, y 2236 to 2247 um), inside the partition, although the
report names the top's cell; they are gone.

Release 1.2's targets
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - rel17
     - Target
     - Met
   * - Clock network power (``scripts/clock_power.py``)
     - 18.41 mW in 2,079 cells
     - at most 29 mW
     - yes
   * - ``clk`` at its latest top register, slow (``make clock-arrivals``)
     - 3.929 ns, at ``u_solver.ram_write_data[174]``
     - at most 4.0 ns
     - yes
   * - ``ring_clk`` at its latest register, slow
     - 2.746 ns
     - at most 5.504 ns
     - yes
   * - ``tck`` at its latest register, slow, capture
     - 4.865 ns (top), 4.676 ns (partitions)
     - at most 7.590 and 8.159 ns
     - yes
   * - Group 0 in shift, shift phase script, slow and fast
     - 0.492 ns, 0.287 ns
     - at most 0.5 ns
     - yes
   * - Setup at the slow corner, func, shift, capture
     - +0.150, +4.135, +0.393 ns
     - at least +0.102, +4.138, +0.345 ns
     - no: shift 0.003 ns lower
   * - Hold, worst of every mode, fast, typical and slow
     - +0.088, +0.163, +0.195 ns
     - at least +0.066, +0.121, +0.180 ns
     - yes
   * - Port register skew, slow, func and capture
     - 0.208, 0.270 ns
     - at most 0.212, 0.325 ns
     - yes
   * - Hold buffers in the top's final netlist
     - 977 (880, 9, 14 and 74)
     - counted
     -
   * - Partitions' ``clk`` pins, spread, slow and fast
     - 0.128 ns (``u_chan2`` 1.627 ns, the others 1.499 to 1.529 ns),
       0.059 ns
     - at most 0.1 ns
     - no: slow 0.028 ns over

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state reset, ring resets (``make signoff``'s own checks)
     - PASS (3,664 samples; 680 trials, none failed)
   * - Scan shift, both levels (``make signoff``'s own checks)
     - PASS on the final netlists of both levels, all 20 chains
   * - Scan inputs, chains (by hand, 23:21 on)
     - PASS (4 scan inputs; 20 chains, 15,304 cells, 4 x 1,176 at the top
       and 662 or 663 in the partition; ``doc/jacksmelt.chains``
       regenerated, its order changed with the new layout)
   * - Flat timing (by hand)
     - PASS: setup +0.114 ns (func, slow), hold +0.081 ns (fast), every
       loaded net annotated; worst boundary 3.283 ns outside (out of
       ``u_chan0`` at ``chan_valid``) and 2.053 ns inside (into
       ``u_chan1`` at ``wt_valid``)
   * - Shift phases (by hand)
     - PASS: group 0 0.492 ns slow and 0.287 ns fast; every pair of groups
       at least 8.925 ns apart slow
   * - IR sum (by hand)
     - PASS: 0.169% + 0.940% = 1.108% at the simulated load, 1.385% at
       1.25 times it, limit 2%
   * - Strict antenna check
     - partition PASS, top FAIL (above)

``make signoff`` ran its own checks from 22:55 and was stopped during the
top's scan shift at 23:20 so that the later checks could run beside it;
the scan shift ran on to its end, and the scan inputs, chains, flat
timing, shift phases and IR sum were run by their make targets. The
strict antenna runs above are those of this layout's GDS files, which no
later step changed. ``make clock-arrivals``, ``make results`` (``doc/results.rst``)
and ``scripts/worst_paths.py`` (``runs/worst-paths.rst``) ran on the same
exports.

Open
----

- The strict antenna check fails at the top at the partition input
  ``wt_data[29]``'s delay cell (above). A diode inside the partition
  beside each gate that an input port drives was not built or run.
- Shift setup 0.003 ns under release 1.1's figure, and the partitions'
  ``clk`` pins 0.128 ns apart at the slow corner; no ECO for either was
  written or run.
