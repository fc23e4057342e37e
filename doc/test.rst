=======================
Jacksmelt-CHN Scan Test
=======================

Every flip-flop of Jacksmelt-CHN is a scan flop on one of 20 chains, except the five flops of the
shift-clock divider. The chains form five scan groups: group 0 is the top level (its ``clk`` and
``ring_clk`` domains together) and groups 1 to 4 are the partitions ``u_chan0`` to ``u_chan3``.
Each group has four chains on its own four scan ports and is shifted on its own phase of ``tck``,
10 ns after the group before it, so that no more than one group switches on any edge. Capture is
one ``tck`` pulse that reaches every group at once.

The SRAM macros are on no chain. Their clocks are stopped while ``scan_en`` is high, and pattern
generation must treat them as black boxes whose read data is unknown.

Test ports
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``tck``
     - 100 MHz pulses, high for the first 5 ns of each 10 ns
     - one pulse
   * - ``scan_in[4g+3:4g]``
     - chain inputs of group g
     - pattern inputs
   * - ``scan_out[4g+3:4g]``
     - chain outputs of group g
     - pattern outputs
   * - ``rst_n``, ``ring_rst_n``
     - held high
     - pattern inputs, timed like data
   * - ``clk``, ``ring_clk``
     - stopped
     - stopped
   * - every other input
     - held
     - pattern inputs

With ``test_mode`` high the top's root clock muxes select group 0's clock in place of ``clk`` and
``ring_clk``, each partition selects its ``test_clk`` pin, and both reset synchronizers are
bypassed, so ``rst_n`` and ``ring_rst_n`` reach the flops' asynchronous resets directly. A low
reset during shift clears the chains, so both resets must be high from before the first pulse of
every load or unload to after its last pulse. The constraints of both test modes assume ``clk``
and ``ring_clk`` stopped.

Shift phases
============

``test_clocks`` keeps a one-hot phase register of five flops clocked on the falling edge of
``tck``. Group g receives ``tck`` through a clock gate enabled by phase bit g, so its shift clock is
a 5 ns pulse once every 50 ns. One tester cycle of 50 ns therefore holds five ``tck`` pulses and
shifts every chain by one bit.

.. list-table:: One tester cycle in shift, times from the first rising edge of ``tck``
   :header-rows: 1

   * - Phase
     - Group
     - Shift clock
     - ``tck`` pulse
     - Apply ``scan_in``
     - Strobe ``scan_out``
   * - 0
     - 0, top
     - ``shift_clk0``
     - 0 to 5 ns
     - 20 ns
     - 40 ns
   * - 1
     - 1, ``u_chan0``
     - ``shift_clk1``
     - 10 to 15 ns
     - 30 ns
     - 50 ns
   * - 2
     - 2, ``u_chan1``
     - ``shift_clk2``
     - 20 to 25 ns
     - 40 ns
     - 60 ns
   * - 3
     - 3, ``u_chan2``
     - ``shift_clk3``
     - 30 to 35 ns
     - 50 ns
     - 70 ns
   * - 4
     - 4, ``u_chan3``
     - ``shift_clk4``
     - 40 to 45 ns
     - 60 ns
     - 80 ns

The times at or beyond 50 ns fall into the next tester cycle. The constraints budget each
group's scan ports at 20 ns of the 50 ns cycle, counted from the group's clock at its registers:
an input may change from 0 to 20 ns after that clock, and an output is valid from 30 ns after it
until the group's next edge. The clock reaches the registers 6.6 to 8.3 ns after the group's
``tck`` edge at the slow corner and 2.7 to 3.5 ns after it at the fast corner (shift-phases
script, on the layout of rel6-signoff-top), so applying 20 ns and strobing 40 ns after the group's
``tck`` edge meets both windows at both corners with at least 1.6 ns to spare. The scan shift simulation uses the same
times.

Procedure
=========

The steps below load a pattern, capture and unload. A load takes as many tester cycles as the
longest chain, which is 1,168 bits in group 0 (see Chain definition file).

#. Stop ``clk`` and ``ring_clk`` and hold ``tck`` low. Hold ``rst_n`` and ``ring_rst_n`` high and
   ``scan_en`` low, then raise ``test_mode``. While ``test_mode`` was low the divider was held at
   phase 0, so the first shift pulse will go to group 0. No reset pulse is needed before the first
   load, because the load sets every flop on the chains. The bits that leave the chains during
   the first load are not defined.
#. With ``tck`` low, raise ``scan_en``. Give the first ``tck`` pulse no sooner than one tester
   cycle (50 ns) later.
#. Shift whole tester cycles of five ``tck`` pulses, applying and strobing each group's ports at
   the times in the table above. Never stop ``tck`` inside a tester cycle. The divider advances on
   every falling edge while ``scan_en`` is high, and after five pulses it is back at phase 0, so
   a load that ends inside a cycle leaves the groups shifted by different amounts.
#. After the last tester cycle, with ``tck`` low, lower ``scan_en``. Wait one tester cycle, and in
   it apply the pattern's primary inputs and strobe its primary outputs.
#. Give one ``tck`` pulse with ``scan_en`` low. Every group muxes ``tck`` in place of its shift
   clock, so every flop captures on this one rising edge. Its falling edge loads phase 0 into the
   divider again.
#. With ``tck`` low, raise ``scan_en``, wait one tester cycle, and unload the captured response
   while the next pattern is loaded (step 3). The first pulse of the unload goes to group 0.

``scan_en`` may change only while ``tck`` is low, and at least one tester cycle before the next
rising edge of ``tck``. Every test clock is low while ``tck`` is low, so the group clock muxes then
switch between two low inputs and no group receives an edge the tester did not give. The same
signal enables the scan flops and stops the SRAM clocks, and its network settles within 11.7 ns
at the slow corner (shift-phases script, rel2-signoff-top: 11.646 ns), well inside the 50 ns.

In capture the SRAM clocks run, so a macro acts on the capture pulse with whatever request the
loaded wrapper registers hold. The clock gates of the fold engine, the solver and the ring
interface are open throughout shift. In capture each passes the pulse only if its functional
enable, which comes from scan flops, is high, so pattern generation must model them.

Chain definition file
=====================

The file ``doc/jacksmelt.chains`` lists the 20 chains at the top's ports, then every cell of every
chain in shift order. It is plain text, with columns separated by spaces and comment lines
starting with ``#``. The first part has one line per chain.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - chain name, ``c<g>_<i>`` for chain i (0 to 3) of group g
   * - ``group``
     - scan group g, 0 for the top and 1 to 4 for ``u_chan0`` to ``u_chan3``
   * - ``phase``
     - shift phase of the group, equal to g
   * - ``scan_in``
     - top port that feeds the chain, ``scan_in[4g+i]``
   * - ``scan_out``
     - top port that the chain drives, ``scan_out[4g+i]``
   * - ``length``
     - number of scan flops in the chain
   * - ``clock``
     - shift clock of the group, ``shift_clk<g>``
   * - ``rise_ns``
     - rising edge of that clock in the tester cycle, 10 g

The second part has one line per cell: the chain name, the position, and the instance path of
the scan flop. Position 1 is the flop whose scan data input is fed from ``scan_in``, and the flop
with the highest position drives ``scan_out``. The first bit shifted in therefore ends in the
highest position, and the first bit seen at ``scan_out`` is the content of that flop. Cells of
groups 1 to 4 are named by the partition instance, a slash and the flop's name in the partition's
netlist. No chain inverts between its cells, and no chain ends on the first stage of a
synchronizer.

::

   # chain  group  phase  scan_in      scan_out      length  clock       rise_ns
   c0_0     0      0      scan_in[0]   scan_out[0]   1168    shift_clk0  0
   c1_0     1      1      scan_in[4]   scan_out[4]   663     shift_clk1  10
   # chain  position  cell
   c0_0     1         u_adc_capture.lane_pipe[1][50]$_DFF_P_
   c1_0     1         u_chan0/u_fft.g_stage[2].g_registers.u_stage.delay_im[7][13]$_DFF_P_

``make chains`` writes the file with ``scripts/chains.py``. The script traces each chain through
the final netlists of both levels, from its ``scan_in`` port through buffers and delay cells to
the scan data pin of each flop, into and out of the partition, and on to its ``scan_out`` port.
It stops without writing the file if a chain branches or breaks, leaves its group or its port
pair, inverts, differs from the order recorded when the chains were stitched, or ends on a
synchronizer's first stage, or if a group's four chains differ by more than 5%.

The file in the repository was written from the final netlists of rel6-signoff-top and
rel6-signoff-chan (run rel6, release 1.1). Group 0 has four chains of 1,168 flops, and each partition has two of 663 and two
of 662, 15,272 flops in all. The file must be written again whenever either level is laid out
again.

Shift timing
============

In release 1.1 the skew inside group 0 in shift is 0.498 ns at the slow corner and 0.311 ns at
the fast corner, against 0.6 ns, and every pair of groups stays at least 8.471 ns apart
(shift-phases script, run rel6). In capture the top meets setup, recovery, removal and hold at
every corner, and the ``tck`` arrival at each port register lies within 0.325 ns of their mean
at the slow corner, against 0.5 ns (rel6-signoff-top).
