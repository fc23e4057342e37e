Runs eco-top-6a to eco-top-6e: trial ECOs on the top's last misses
===================================================================

Each trial ran the top's ECO stage on the routed database of top-grid-1 (the
same start as the layout of record, eco-top-5) with the sign-off parasitics
of that database, 6 threads (4 for eco-top-6d and eco-top-6e), then a sign-off run of the
parasitics, slack, clocks and electrical checks on its result
(``signoff run --only parasitics,slack,clocks,electrical``, 4 threads). The
layouts were made in scratch folders and are not layouts of record; their
ECO scripts are in the flow from commit ``bf5fd3c``.

What each trial changed
-----------------------

eco-top-6a: ahead of the repair
   Group 0's clock mux ``u_test_clocks.g_group[0].u_group_mux.u_cell``
   becomes the drive-2 mux, so that the hold repair that follows meets the
   earlier capture clock (in signoff-top-6 the same swap came after the
   repair and broke capture hold at 17 endpoints). A drive-8 buffer goes
   beside each of the two shift hold delay cells on the way to
   ``scan_out[0]``, which each drove 127 fF of wire with a 0.8 ns slew.

eco-top-6b: eco-top-6a, and the ADC lane registers' leaves
   Every trim delay cell on a clock leaf of the ADC lane registers becomes a
   drive-8 buffer ahead of the repair (10 cells on 38 leaves), to bring the
   lane registers towards the other port registers.

eco-top-6d: eco-top-6a, and useful skew after the repair
   For each path within 0.3 ns of missing setup in the flow's view (which
   reads about 0.2 ns better than the func mode at sign-off): each delay
   cell that the hold repair put at the launching register's output or the
   capturing register's input is tried as a drive-2 buffer, then as shorter
   delay cells, and kept at the first that leaves 0.08 ns of hold; the
   launching leaf's trim delay cells become buffers and the capturing leaf's
   trim buffers become delay cells, one cell at a time, each step kept only
   if it raises the worst setup slack into and out of that leaf's registers
   and leaves their hold at 0.08 ns or more. 14 hold delay cells became
   buffers, 11 launching trim delays became buffers and 32 capturing trim
   buffers became delay cells; 568 instances changed and 1,125 nets were
   routed again.

eco-top-6e: the committed scripts, and a repeater on the lane clock wire
   The ECO scripts of commit ``bf5fd3c`` (eco-top-6d with the fanout buffers
   found by their source and the fold engine pair named), and ahead of the
   repair a drive-16 buffer halfway along the 0.8 pF clock wire from
   ``clkbuf_7_81_0_core_clk_regs`` to the repair buffer ``wire22601``, which
   feeds the latest ADC lane registers' leaves with 1.1 ns of wire delay.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Item (slow corner unless named)
     - signoff-top-8 (eco-top-5)
     - eco-top-6a
     - eco-top-6b
     - eco-top-6d
     - eco-top-6e
   * - Func setup WNS, failing endpoints
     - -0.182 ns, 17
     - -0.201 ns, 16
     - -0.216 ns, 16
     - -0.169 ns, 2
     - -0.433 ns, 2 (``scan_in[0]`` into a lane register; the fold engine pair -0.080 ns)
   * - Output setup at ``scan_out[0]`` (func)
     - -0.161 ns
     - met (worst output +0.071 ns)
     - met
     - met
     - met
   * - Hold, every mode and corner
     - met
     - met (+0.010 ns func fast)
     - met (+0.001 ns func fast)
     - met (+0.012 ns func fast)
     - met (+0.002 ns func fast)
   * - Group 0 clock mux load
     - 317.1 fF (limit 300)
     - met
     - met
     - met
     - met
   * - Fanout buffer after ``place19613``
     - met (``fanout28700``)
     - 332.0 fF (``fanout28702``)
     - 331.9 fF
     - 306.4 fF
     - met (every electrical item)
   * - Port register skew, func
     - 1.030 ns
     - 1.061 ns
     - 1.071 ns
     - 1.064 ns
     - 0.995 ns

Diagnosis
---------

- The stronger group 0 mux is sound once the hold repair sees it: capture
  hold stays met at every corner.
- The buffers after the ``scan_out[0]`` delay cells take about 1 ns off its
  func path while shift hold keeps its margin.
- The fanout buffer's miss is a naming fault of the ECO script: its targeted
  fix named ``fanout28700``, which the repair calls ``fanout28702`` once the
  edits ahead of it change the buffer count. The committed script now finds
  the drive-1 fanout buffers by their source, ``place19613``.
- Swapping the lane leaves' trim delays moved nothing: the latest lane
  register, ``u_adc_capture.lane_pipe[0][51]``, hangs on a leaf without a
  trim delay cell, behind the repair buffers on the core clock's wire, so
  eco-top-6b was not taken into the flow.
- The repeater of eco-top-6e brought the lane registers 0.07 ns nearer the
  other port registers (0.995 ns against 0.5 ns) and moved the latest one
  from ``lane_pipe[0][51]`` to ``lane_pipe[1][49]``, but the earlier capture
  broke the func budget of ``scan_in[0]`` into ``lane_pipe[1][50]`` by
  0.433 ns, so it was not taken into the flow either. The lane registers sit
  behind 0.9 mm of clock wire (from (1702, 1126) to (2109, 631) um), which
  only a new clock tree with the lane registers on a branch of their own
  can shorten.
- The useful skew of eco-top-6d leaves two endpoints on the fold engine's
  write path from ``product_im[1][1]``, whose hold delay cell keeps only
  0.18 ns of hold and which the flow's view reads at more than 0.3 ns of
  slack. The committed script adds that pair by name; in eco-top-6e it met
  ``write_data_q[29]`` and left ``write_data_q[28]`` at -0.080 ns, since the
  hold delay cell at ``product_im[1][1]`` keeps only 0.19 ns of hold in the
  flow's view and stays.

The release run (``runs/release.rst``) is the first to run the committed
script on a layout of record.
