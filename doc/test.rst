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

Ring reset check
================

The register ring's handshake crosses between ``ring_clk`` and ``clk``, and either domain can be
reset alone at any time (Jacksmelt-CHN interface, section Resets of one domain). Sign-off's
crossing check does not judge reset-domain crossings, and its bench sees only the top's ports, so
``make ring-resets`` checks them on the RTL of ``ring_if`` and ``regfile``. It compiles the
testbench ``tests/ring_resets/ring_resets_tb.sv`` with Icarus, together with both units, their
synchronizers and clock gate, the top's two reset synchronizers and the kit flop models of
``tb/kit_cells.sv``, and writes only under ``build/scripts/ring_resets``. The script
``scripts/ring_resets.py`` prints each sweep as it ends and fails on a missing tool or source, on a
bench that does not compile, on a run without a verdict, and on a run longer than 300 s. You can
point it at another copy of the RTL with ``--rtl FOLDER``. A run takes about 6 s.

Every trial resets both domains, restarts ``clk`` (7.518 ns) at a fixed phase of ``ring_clk``
(50 ns) and waits until the ``clk`` domain is seen out of reset. A reference trial without a
reset gives the times of each step of the access, and the sweeps place the reset pulse against
those times. A trial fails on any of the following:

- an answer that is neither the access's own outcome nor status ``01`` with the request's data,
  or any status but ``01`` for an access that the ``clk`` side never acknowledged;
- no answer to a later addressed read, or no frame for the next chip forwarded, within 25 us;
- a change of ``request_write``, ``request_address`` or ``request_data`` between the rise of
  ``request`` and the edge at which ``regfile`` takes the access, a change in the same time step
  as the fall of ``request`` included;
- a change of ``acknowledge_status`` or ``acknowledge_data`` between the rise of ``acknowledge``
  and the ``ring_clk`` edge at which ``ring_if`` leaves ``ACCESS``;
- an access taken by ``regfile`` that differs from the frame's access.

.. list-table:: Sweeps
   :header-rows: 1

   * - Reset
     - Access
     - Placed against
     - Offsets
     - Trials
   * - ``rst_n`` alone, low 300 ns and 20 ns
     - addressed read of ``ID``
     - one ``ring_clk`` period before ``ACCESS`` (``IDLE``) and after it (``ACCESS``)
     - 25 at 2 ns
     - 100
   * - ``rst_n`` alone, low 300 ns and 20 ns
     - addressed read of ``ID`` after a broadcast write
     - one ``ring_clk`` period before ``RELEASE`` ends
     - 25 at 2 ns
     - 50
   * - ``ring_rst_n`` alone, low 100 ns
     - addressed write of ``TIME_NEXT_LOW``
     - three ``clk`` periods before to one after the edge at which ``regfile`` takes it
     - 61 at 0.5 ns
     - 61
   * - ``rst_n`` alone, low 300 ns, one branch of the reset 12 ns or 37 ns later
     - addressed read of ``ID`` and of an unknown address (status ``10``)
     - 20 ns before the acknowledge to 10 ns after ``ring_if`` takes it
     - 58 at 2.5 ns
     - 464

``RELEASE`` is reached by holding ``clk`` low after the acknowledge of a broadcast write, because
at 133 MHz the acknowledge falls before a new frame can end. In the skewed sweeps the clk reset
reaches ``regfile`` and the ``clk_rst_n`` pin of ``ring_if`` at different times, in either order,
as two branches of a reset tree would.

A zero-delay simulation never shows flops that sample one changing input at one edge and
disagree. The testbench therefore models it. Whenever ``clk_in_reset`` inside ``ring_if`` changes
between ``ring_clk`` edges while the ring domain is out of reset, the next edge is treated as
a capture window. At that edge ``request``, ``response_status`` and ``response_data`` are forced
to the values they would take from the earlier reset state, while the access sequence takes the
new one, and the force is released at the falling edge. A design that changes ``clk_in_reset``
only at ``ring_clk`` edges gets no such sample, and the run reports their number.

.. list-table:: Results
   :header-rows: 1

   * - RTL
     - Verdict
     - Modelled samples
   * - Before the handshake's reset repairs (commit e8f4766)
     - ``RING RESETS FAIL: 587 of 680 trials failed``
     - 614
   * - Current
     - ``RING RESETS PASS: 680 trials``
     - 0

Before the repairs every ``rst_n`` sweep fails. The outstanding access is answered with status
``00`` and stale data, and ``request`` stays high, so the next addressed frame waits in
``ACCESS`` for good and every later frame is dropped, those for the chips further down included.
The ``ring_rst_n`` sweep fails at 45 of 61 offsets, where the ring reset clears the request's
address and data under the edge that takes them. With only the outcome registers of ``regfile``
as they were before, the skewed sweeps still fail, with answers of status ``00`` and zero data in
place of ``ID`` or ``01``.
