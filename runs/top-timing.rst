Runs top-timing-1 to top-timing-3: the top's timing misses at their cause
==========================================================================

The sign-off of record (signoff-top-5, on the layout of eco-top-1) left seven
timing, electrical and clock misses at the top. Each was traced to the top's
own flow scripts or constraints, and the fix went into those files instead of
the ECO. The runs took the placement of top-route-6 through the clock tree and
global routing again (4 threads). Detailed routing, extraction and sign-off
were not run, so every figure below is an estimate on global-routing
parasitics, made with the sign-off modes' constraints in an OpenSTA session of
one corner each.

Causes and fixes
----------------

Reset ports in test mode
   The flow's constraints bounded both resets by 7.5 ns from the port and
   timed no hold from them, while capture times them as data 4.0 ns after the
   test clock, with the synchronizers bypassed. The flow never saw the 2.8 ns
   reset path to ``u_chan3`` (a drive-1 input buffer and a drive-1 bypass mux
   on 157 fF) nor the removal at the ring synchronizer. The implementation
   constraints now give both resets the capture budget, and the other data
   ports get it as well (``-add_delay``), so the repairs after the tree and
   after global routing meet recovery and removal against ``tck``.

Partition test clocks in capture
   The balance after the tree put its delay cells beside each group mux and
   left the last, weak cell to drive the millimetre of wire to the partition.
   Its 3 ns slew counted as latency, and the ECO's strong driver then took
   about 1 ns off, so ``u_chan2`` launched early into ``u_stream_out``. The
   balance also took the partition's insertion delay from the functional tree
   instead of the partition's timing view. A strong buffer now drives each
   wire before anything is measured, the target is the core tree's mean less
   the view's ``max_clock_tree_path`` of ``test_clk`` (2.189 ns, slow), and the
   balance is repeated on global-routing parasitics, where the north
   partitions came out 0.45 ns early (top-timing-1).

Fold engine clock gate enable
   The repair after global routing ends with an electrical repair that is not
   timed afterwards. In top-route-6 it left a drive-1 fanout buffer on the
   enable, which then missed by 1.0 ns after routing. A setup and hold repair
   without buffer removal or gate cloning now follows it.

Weight broadcast
   Placement counted the wire from the register file to the centre channel
   straight across ``u_chan2``, but the router took it round the partition. Every
   register output that reaches 800 um now gets a drive-8 buffer beside the
   register for its loads beyond 400 um.

Fold RAM clock leaves
   The tree builder hung 25 registers on upper branch nets, up to 1.3 mm from
   the branch buffer. Each gets a buffer of its own beside it.

Group 0 shift skew
   Group 0 shifts on the sample clock's tree, whose gated solver branch came
   out 0.4 ns early and whose far fold RAM leaves 0.5 ns late. A delay cell
   goes ahead of each early leaf buffer, a pass at a time, until its registers
   are within 0.4 ns of the latest, first on placement parasitics after the
   tree and again on global-routing parasitics.

The ECO no longer drives the partition test clocks or the coefficient RAM's
clock, since the flow now does. It still adds the partition groups' scan
input budgets for shift.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Miss
     - signoff-top-5 (extracted)
     - top-timing-2 (global routing)
     - top-timing-3 (global routing)
   * - Capture setup, ``rst_n`` to the partitions, slow
     - -0.295 ns (``u_chan3``)
     - +0.717 ns
     - +0.690 ns
   * - Capture hold, partitions to ``u_stream_out``
     - -0.389 ns (slow)
     - +0.859 ns slow, +0.222 ns fast
     - +0.772 ns slow, +0.328 ns fast
   * - Removal, ring reset synchronizer
     - -0.071 ns slow, -0.092 ns fast
     - +0.797 ns slow, +0.432 ns fast
     - +0.827 ns slow, +0.428 ns fast
   * - Func setup, fold engine clock gate enable, slow
     - -0.125 ns
     - +0.307 ns
     - +0.108 ns
   * - Weight register outputs, slow
     - 624.6 fF (limit 600 fF)
     - 100 fF at most, but 400 fF on ``wt_data[31]`` (a scan wire)
     - 100 fF at most
   * - Register clock slew, typical
     - 310.9 ps (limit 150 ps)
     - 56 ps
     - 55 ps
   * - Group 0 skew in shift
     - 1.014 ns slow, 0.469 ns fast
     - 0.499 ns slow, 0.569 ns fast
     - 0.549 ns slow, 0.542 ns fast

top-timing-2 added the trim and balance on global-routing parasitics and the
last repair after global routing. top-timing-3 also buffers far scan data
loads, after ``wt_data[31]`` in top-timing-2 still drove 400 fF of scan wire
to the centre channel. In both runs func and capture have no setup, hold,
slew or capacitance miss at either corner. Shift still misses hold at the
partitions' scan inputs (-1.38 ns slow in top-timing-3), which the ECO's scan
budgets repair. The flow's own report at global routing read +0.042 ns setup
and +0.060 ns hold (top-timing-3).

In top-timing-3 the trim's third pass overshot the latest leaf by 0.05 ns,
and the gate enable kept only 0.108 ns because the solver registers that
launch it were raised with their leaves.

What was not run or is open
---------------------------

- Detailed routing, extraction, the ECO and sign-off. The placement
  estimate put group 0's skew at 0.50 ns and global routing at 0.82 ns before
  its own trim, so the extracted figure may move again.
- Group 0's skew at the fast corner (0.569 and 0.542 ns) is close to its
  limit, because the leaves are trimmed on the slow corner only.
- Leaves whose registers already spread by more than the target cannot be
  trimmed from their input, which holds the skew near 0.5 ns.
- Every run kept the placement of top-route-6, so the reset ports' new budget
  did not reach placement.
- The trim's 1,790 delay cells (top-timing-2) and 2,225 (top-timing-3) add
  to the clock tree's power, which was not measured.

Outcome
-------

The scripts of top-timing-3 were tried on the full top in run top-grid-2,
where their 2,225 leaf trim delay cells stopped the incremental global route
after the electrical repair (GRT-0232). The layout of record, top-grid-1, was
made with these scripts as they stood between top-timing-1 and top-timing-2,
and those are the committed ones (``top-grid.rst``).
