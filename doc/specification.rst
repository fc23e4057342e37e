===========================
Jacksmelt-CHN Specification
===========================

The design
==========

Jacksmelt-CHN is the coarse channelizer and calibration-extraction core of a radio-telescope
station digitizer. A station of 256 dual-polarized antennas for the 10 to 66 MHz band has 512
signal inputs, and 128 of these chips serve them, four inputs each. Each chip takes four 8-bit
ADC streams at 133 MHz, splits every input into 32 complex channels of 2.078 MHz (133 MHz / 64)
and sends the four channel streams to the link serializer on one 64-bit valid-only port.

The same chip calibrates its inputs against a switched noise pulse. It correlates every input
with input 0, folds the result into four phase bins of the pulse, and from the on-minus-off folds
solves for the delay, phase offset and channel gains of inputs 1 to 3. The corrections are written into a
shadow bank of channel weights, and the banks are swapped at a timestamped spectrum, so that the
stream leaving the chip is already calibrated.

The host reaches every chip over a register ring chained through the board. The station
timestamp is a sample count, aligned by the PPS strobe and loaded over the ring, and every
chip starts its spectra on the same timestamp (see Spectrum timing).

The design is built in IHP SG13G2 with the kit's standard cells and SRAM macros, and implemented
with OpenROAD-flow-scripts and the project's own floorplan, power-grid, clock and repair hooks.

Levels and instances
====================

The channelizer of one input is hardened once as a partition and placed four times. The top level
holds the four instances, the coefficient store, the calibration units and the ports.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - First synthesis
   * - Top
     - ``jacksmelt``
     - 1
     - 12,000 own cells
     - 27,936 own cells (see Cell count of the top)
   * - Partition
     - ``channelizer``
     - ``u_chan0`` to ``u_chan3`` (input 0 to 3)
     - 19,000 each
     - 24,688 at 32 channels, 28,839 at 64 (first partition synthesis, see runs/)

Cells are counted without buffers, tie cells and macros. The channel count ``CHANNELS`` is a
constant of the package ``jacksmelt_pkg``, because a hardened block is instantiated without a
parameter override. The radix-2 FFT needs a power of two, so its legal values are 32 and 64. It
was planned at 64 and set at the first synthesis of the partition to the legal value whose cell
count lies nearest 19,000, which is 32. Both levels came out above their estimates, and the
floorplan below is derived from the synthesized partition rather than from the estimate. A
spectrum always takes ``2*CHANNELS`` cycles, and every width that depends on the channel count
follows ``$clog2(CHANNELS)``.

Cell count of the top
---------------------

The top's cells are counted in its synthesized netlist, which the flow made from the frozen RTL.
The flow's first synthesis of the top gave the same netlist, bit for bit, as the one under the
layout of record. Every instance of a kit standard cell counts, flops and clock gates included,
except the 8,247 buffers that synthesis adds for fanout and the two tie cells. The flow removes
those buffers at floorplan and rebuilds what placement needs. The partitions and the SRAM macros
are not counted. This is the count that the sign-off size check makes. Sign-off also records the
same netlist as 36,185 synthesized cells (``synth_cells``), buffers and ties included, but does
not judge that figure.

Synthesis flattens the top, so only flops, clock gates and clock muxes keep their unit in their
names. The script ``scripts/cell_count.py`` gives every other cell to the unit whose registers,
macro inputs or output ports its output reaches. A cell that reaches several units goes to the
unit whose registers feed it, and the 31 cells that neither rule places are counted as shared.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 9 55

   * - Unit
     - Cells
     - Flops
     - Buffers
     - What sets its size
   * - ``u_solver``
     - 10,029
     - 1,450
     - 3,480
     - The shared CORDIC and divider, eight 34-bit fold sums, and the delay, phase, gain and
       weight results of inputs 1 to 3
   * - ``u_fold_engine``
     - 9,118
     - 1,144
     - 2,404
     - For each input, two 8-bit multipliers against input 0, two saturating 32-bit
       accumulators and the bin powers, and the registers of the four fold RAM wrappers
   * - ``u_regfile``
     - 4,232
     - 738
     - 1,199
     - The control and status registers with their 32-bit read multiplexer, and the coefficient
       and weight access paths
   * - ``u_fold_phase``
     - 2,593
     - 436
     - 718
     - The phase accumulator with its sequential 32-bit multiplier, and the clamped tracking
       loop
   * - ``u_timebase``
     - 705
     - 182
     - 216
     - The 48-bit timestamp, its load at ``pps``, and the spectrum counters
   * - ``u_ring_if``
     - 596
     - 143
     - 209
     - Frame reception, forwarding and responses, and the handshake into ``clk``
   * - ``u_coef_store``
     - 237
     - 214
     - 3
     - The coefficient RAM wrapper and the broadcast registers
   * - ``u_adc_capture``
     - 225
     - 225
     - 0
     - The port and delivery registers of the four lanes
   * - ``u_stream_out``
     - 138
     - 136
     - 0
     - The stream registers at the north pins
   * - ``u_test_clocks``
     - 27
     - 5
     - 1
     - The phase register, five shift gates and seven clock muxes
   * - ``u_core_reset``, ``u_ring_reset``
     - 5
     - 4
     - 0
     - Two synchronizers and their test-mode bypass
   * - shared
     - 31
     - 0
     - 17
     - Logic that serves the register file, the solver and the fold engine together, the
       inverted ``scan_en`` for the RAM clock gates, the ``test_mode`` buffer, and the buffers
       of the tied-off ``scan_out[3:0]``
   * - Total
     - 27,936
     - 4,677
     - 8,247
     -

The plan gave the top 12,000 cells as a whole, with no figure for each unit, so no unit has a
plan of its own to be measured against. The count exceeds the whole by 15,936 cells. The solver
and the fold engine hold 19,147 of them, and the last column gives what sets the size of each
unit.

The size check allows 1.5 times the planned cells of the locked limits, which give the top
24,000, so the limit is 36,000 cells and the margin 8,064 (run signoff-top-5). Measured against
the specification's 12,000, the same bar would be 18,000 cells and would be missed, and this
difference stands in the pending list of the sign-off.

Data flow
=========

Each ADC lane is registered at the south edge by ``adc_capture`` and delivered with equal latency
to the south edge of its partition. The partition filters, transforms and weights the samples and
returns 8+8-bit channels on alternate cycles. The top packs the four channel outputs into
``stream_data`` and, at the same time, feeds them to the fold engine.

The coefficient store broadcasts one 48-bit word per cycle to all four partitions in lockstep,
with a spectrum-start marker on branch 0. The solver writes weight corrections into the
partitions and requests the bank swap. Control and status reach every unit from the register
file, which the ring interface serves.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pfb``
     - Four-tap polyphase filter over ``2*CHANNELS`` branches. Branch b reads its last three
       samples from the history RAM, multiplies the four samples by the four 12-bit taps of the
       broadcast coefficient word and writes the updated history back.
   * - ``fft``
     - Streaming radix-2\ :sup:`2` single-delay-feedback FFT of ``2*CHANNELS`` points, natural
       order in and bit-reversed order out. The first stage keeps its delay of ``CHANNELS``
       16+16-bit words in the second two-port RAM. The shorter delays are registers.
   * - ``weight``
     - Complex multiply by the active-bank weight of each channel, then rounding and symmetric
       saturation to 8+8 bits with a programmable shift. Weight writes go to the shadow bank,
       either as a plain value or multiplied by the active weight (``wt_multiply``).

In bit-reversed order the bins 0 to ``CHANNELS-1`` fall on the even output cycles, so the kept
channels leave on alternate cycles and the Nyquist and mirrored bins are dropped. A frame marker
travels with the data and becomes ``chan_first``. A bank swap takes effect when this marker next
reaches the weight RAM read, so every spectrum is weighted by one bank, and all four partitions
change bank on the same spectrum.

After reset the partition sweeps zeros through both two-port RAMs and unity weights into both
banks, in exactly 256 cycles (``INIT_CYCLES``). ``chan_valid`` stays low until the filter history
and the FFT hold only samples taken since the start, both after reset and after each rising edge
of ``run``.

The number formats, the rounding of every stage and the latencies are given in the partition
document (Channelizer partition), sections Number formats and rounding and Latencies. The rules for
spectrum starts, weight writes and bank swaps at the partition pins are given there in sections
Spectra and chan_valid and Weights.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``adc_capture``
     - Port registers for the four ADC lanes at the south edge, then equal-latency delivery to
       the partitions.
   * - ``coef_store``
     - The coefficient RAM, read one branch a cycle and broadcast with equal register stages to
       the four partitions, with ``spectrum_start``. Ring access only while ``run`` is low.
   * - ``timebase``
     - The 48-bit station timestamp, counted in samples, loaded over the ring and aligned at a
       rising edge of ``pps``.
   * - ``fold_phase``
     - Phase accumulator stepped each spectrum from the timestamp. A tracking loop compares the
       pulse power in the bins either side of the expected edges and trims the phase by a
       clamped step, within a clamped range.
   * - ``fold_engine``
     - For each input, the channel times the conjugate of input 0's channel, accumulated at
       address {channel, bin} of its own 256x64 RAM. The accumulators saturate and set a sticky
       flag.
   * - ``solver``
     - Sequential. Turns on-minus-off folds into a delay, a phase offset and channel gains for
       inputs 1 to 3 relative to input 0, writes the corrections with ``wt_multiply`` and
       requests a bank swap at a timestamped spectrum.
   * - ``ring_if``
     - Register ring in the ``ring_clk`` domain, with byte-wide frames, a hop count, fixed
       forwarding latency and a broadcast form. Register accesses cross to ``clk`` by a request
       and acknowledge handshake.
   * - ``regfile``
     - Control and status registers in the ``clk`` domain.
   * - ``stream_out``
     - Packs the four channel outputs into the 64-bit stream and registers it at the north pins.
   * - ``test_clocks``
     - Five shift clocks from ``tck`` and the clock of each scan group (see Test clocks).
   * - ``reset_sync``
     - One synchronizer for each reset port, bypassed in test mode (see Resets).

The fold engine and the solver share the fold RAMs in a fixed sequence: integrate, freeze, read
and solve (all four RAMs read in parallel), write the corrections, swap, then clear and integrate
again. The fold, the tracking loop and the solver are given to the bit in the calibration
document (Jacksmelt-CHN calibration arithmetic), and the cycles that a solve takes in its section
Solve time. What is seen at the ports and registers, the ring frames, the latency from
``spectrum_start`` to ``chan_first`` and the length of the pause between integrations are given
in the interface document (Jacksmelt-CHN interface), the pause in its section Calibration
sequence.

Spectrum timing
---------------

Every chip of the station must channelize the same sample windows, because the station combines
channels across chips and the solver refers only to the chip's own input 0. Starting on the
arrival of ``run`` is not enough, since a broadcast reaches each chip one ring hop later
(50 ns, 6.65 samples) and crosses into ``clk`` with an uncertainty of a cycle or more.

The first ``spectrum_start`` after ``run`` rises is therefore issued on the next sample whose
timestamp modulo ``2*CHANNELS`` is zero (the interface document, section Sample path and timestamp,
gives the exact cycle). Every later spectrum follows at intervals of ``2*CHANNELS`` cycles, so
spectrum boundaries are a function of the timestamp alone. The rule uses the timestamp rather than
PPS, so that it holds at both legal channel counts (133,000,000 is a multiple of 64 but not of 128)
and for a restart at any time. A timestamped bank swap refers to these boundaries and therefore
happens on the same spectrum across the station.

Memories
========

Every macro sits behind a wrapper that registers all of its inputs and its read data, ties the
BIST inputs off and the ``*_DLY`` inputs high, and gates the macro clock off while ``scan_en`` is
high. The sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Wrapper
     - Size (um)
     - Per level
     - Words used (32 channels)
   * - PFB sample history
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sram_2p_256x32``
     - 702.83 x 136.97
     - 1 per partition
     - 64, one per branch
   * - FFT first-stage delay
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``sram_2p_256x32``
     - 702.83 x 136.97
     - 1 per partition
     - 32
   * - Channel weights, two banks
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``sram_1p_256x32``
     - 416.64 x 118.78
     - 1 per partition
     - 2 x 32, bank b from word b*128
   * - Filter coefficients
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``sram_1p_256x48``
     - 596.48 x 118.78
     - 1 at the top
     - 2 sets of 64, one word per branch
   * - Fold accumulators
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``sram_1p_256x64``
     - 784.48 x 118.78
     - 4 at the top
     - 128, {channel, bin}

There are 17 macros in all (12 in the partitions, 5 at the top). A request presented in the cycle
before edge E is captured by the wrapper at E, the macro acts at E+1 and the read data is in the
wrapper's output register after E+2, so a read takes three cycles from request to data. The two-port
macros have no collision logic. The design never reads and writes one address of a two-port macro at
the same edge, and the wrapper asserts this in simulation.

The weight RAM is read on the even cycles, which carry the kept channels, and serves weight writes
on the odd cycles. The fold RAMs alternate a read and a write on every cycle during integration.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Waveform
     - Domain
   * - ``clk``
     - port, south edge
     - 7.518 ns (133 MHz)
     - 50% duty
     - datapath, calibration, register file
   * - ``ring_clk``
     - port, west edge
     - 50 ns (20 MHz)
     - 50% duty
     - ring interface
   * - ``tck``
     - port, east edge
     - 10 ns (100 MHz)
     - high 0 to 5 ns
     - test modes
   * - ``shift_clk0`` to ``shift_clk4``
     - ``test_clocks``
     - 50 ns
     - 5 ns pulse rising at 0, 10, 20, 30 and 40 ns
     - scan groups 0 to 4 in shift
   * - ``test_clk`` (partition)
     - top, group clock
     - 50 ns in shift, 10 ns in capture
     - as its group's clock
     - partition in test modes

``clk``, ``ring_clk`` and ``tck`` are asynchronous to each other. Every clock carries 250 ps of
setup uncertainty and 50 ps of hold uncertainty, with 5% OCV derates (early and late, on cells and
nets). Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - ``tck``, and each group on its own shift clock
   * - ``capture``
     - 1
     - 0
     - ``tck`` to every group, one common pulse

In test mode the top's ``clk`` and ``ring_clk`` domains are both clocked by group 0, and each
partition selects ``test_clk`` at the root of its tree with a clock mux driven directly by
``test_mode``. ``scan_en`` also selects the test clocks, so it is held by case analysis in each
mode.

The only crossings are the ring handshake between ``ring_clk`` and ``clk``, the two reset
synchronizers, and the synchronizer that carries the ``clk`` domain's reset state into
``ring_clk``.

Test clocks
-----------

The tester cannot feed every flop switching on one edge, so in shift each scan group runs on its own
phase of ``tck``, 10 ns apart. ``test_clocks`` keeps a one-hot phase register of five flops clocked
on the falling edge of ``tck``. Shift clock g is ``tck`` AND phase bit g, a 5 ns pulse in the high
half of ``tck`` once every 50 ns. The clock of group g is shift clock g while ``scan_en`` is high
and ``tck`` while it is low.

.. list-table:: Shift phases in one 50 ns tester cycle
   :header-rows: 1

   * - Phase
     - Rising edge
     - Group
     - Clocks
   * - 0
     - 0 ns
     - 0
     - top (``clk`` and ``ring_clk`` domains)
   * - 1
     - 10 ns
     - 1
     - ``u_chan0``
   * - 2
     - 20 ns
     - 2
     - ``u_chan1``
   * - 3
     - 30 ns
     - 3
     - ``u_chan2``
   * - 4
     - 40 ns
     - 4
     - ``u_chan3``

The phase register is held at phase 0 while ``test_mode`` is low, and every falling edge of ``tck``
loads phase 0 while ``scan_en`` is low. A capture pulse therefore leaves the register at phase 0,
and every shift starts with group 0 on the first ``tck`` pulse. The divider flops are not on any
chain.

Shift and capture are switched by one rule. Every test clock is low whenever ``tck`` is low, and
``scan_en`` changes only while ``tck`` is low, at least one tester cycle (50 ns) before the next
rising edge of ``tck``. The group clock muxes then switch between two low inputs, so no group
receives an edge that the tester did not give it.

In shift, each group's clock must arrive at least 8 ns from any other group's at both corners,
and the skew within a group must stay under 0.6 ns. The nominal 10 ns spacing leaves 2 ns for the
difference in insertion delay between group trees.

Clock trees
-----------

The top's trees are built in four steps. The first three are separate calls of the tree
builder, because it cannot build the ring clock in the same call as the sample clock, and the
fourth shapes the sample clock tree for power, latency and group 0's window.

.. list-table::
   :header-rows: 1

   * - Step
     - Tree
     - How it is balanced
   * - 1
     - ``ring_clk`` from the ring clock mux, with the ring interface's gated branch
     - by the tree builder, gated and free branches together
   * - 2
     - ``tck`` as far as the shift gates, the clock muxes and the divider flops
     - one short net, with no balancing against the trees behind the muxes
   * - 3
     - ``clk`` from the port, with the core clock mux, the gated branches of the fold engine, the
       solver and the RAM wrappers, and the partitions' ``clk`` pins
     - by the tree builder, on drive-16 trunk buffers at most 600 um apart and drive-4 leaves of
       at most 8 sinks within 80 um
   * - 4
     - the sample clock tree after step 3, and the heads of the ring tree and of each partition's
       ``test_clk``
     - the core clock mux moved to the trunk's split, the builder's balance chains removed, the
       partition pins matched, leaf trims of drive-1 delay gates and drive-2 buffers, and delay
       cells at the ring and ``test_clk`` heads for capture

The tree is built with the tree wire's resistance and capacitance of Metal4 and Metal5
(0.66 ohm/um, 0.157 fF/um), because the top routes every clock net on those two layers. The
kit's fanout limit of 8 bounds each leaf, so the leaves carry 8 sinks, not more.

Step 4 works as follows, and you can follow each part in the tree step's log:

- The core clock mux (``u_test_clocks.u_core_mux``, drive 2) goes to the centre channel's
  mid-height between the four partitions' ``clk`` pins, where the partition trunk splits. The
  trunk from the ``clk`` pin to that point is then shared by the top's registers and the
  partitions.
- The tree builder's latency balance chains, which line every register up with a register tree
  that crosses the whole die, are removed: every clock buffer whose input and output nets each
  have a single load within 60 um.
- A partition ``clk`` pin more than 0.1 ns earlier than the latest takes a drive-4 buffer.
- Registers hung directly on a branch buffer take a drive-2 leaf of their own.
- The latest leaves are upsized once, then each leaf that drives registers alone and arrives more
  than 0.35 ns before the latest takes a drive-1 delay gate or a drive-2 buffer ahead of it, one a
  pass. The stage stops if the leaves still spread over 0.5 ns at the slow corner.
- In capture every group runs on ``tck``. The ring registers share group 0's tree head with the
  core registers, and each partition takes its clock from its group's mux, so delay cells at the
  head of each of those branches bring it to the core tree's mean latency at the slow corner.

The leaf trim at global routing and the useful skew of the timing ECO may move a leaf again. Each
move is kept only while group 0's window in shift (the late arrivals of every top register at
the slow corner) stays within 0.5 ns or narrows, and each stage stops when it leaves the window
over 0.5 ns and wider than it came in. The ECO's first pass trims the window's latest and
earliest leaves to 0.48 ns after its body trim, and keeps its later moves within 0.48 ns. Its
reroute can move leaves again, so the second pass reads the window on the first pass's own
sign-off parasitics and trims it back to 0.46 ns with the same edge steps, and a delay gate at
the ring clock mux's test input where the ring registers lead and timing allows it. The second
pass stops its stage if the window ends over 0.5 ns.

Target latency
~~~~~~~~~~~~~~

The partitions' registers arrive at their ``clk`` pin's arrival plus the partition's insertion
delay, 1.83 to 2.36 ns at the slow corner (the partition's timing view). The top's registers
exchange data with them every cycle, so the top's registers share one target latency, equal to
the partitions' register latency. The trunk from the ``clk`` pin (at x = 440 um on the south
edge) to the split runs about 3.4 mm, and from the split to each pin pair about 575 um, with a
drive-16 repeater at most every 600 um, which puts the pins near 1.7 ns and the target near
4.0 ns at the slow corner. In run rel15 (release 1.3.1) ``clk`` reaches the first cell inside
each partition at 1.389 to 1.415 ns and the latest top register at 3.962 ns at the slow corner,
timed flat on sign-off's parasitics (``make clock-arrivals``).

Clock power
~~~~~~~~~~~

The clock network's power at the typical corner is about the switched capacitance times V\ :sup:`2`
f (0.192 mW per pF at 1.2 V and 133 MHz) plus the cells' internal power.

.. list-table:: Clock power budget of the top, functional load, typical corner
   :header-rows: 1

   * - Part
     - Capacitance
     - mW
   * - Register clock pins (4,672 at 2.94 fF)
     - 13.7 pF
     - 2.6
   * - Leaf wire (about 660 leaves within 80 um)
     - about 11 pF
     - 2.1
   * - Trunk wire, leaf and trim inputs, repeater inputs
     - about 25 pF
     - 4.8
   * - Internal power of the leaves, trims and trunk buffers
     -
     - about 6
   * - Allowance for extraction, workload and later trims
     -
     - about 13
   * - Budget
     -
     - 29

Release 1.1's tree spent 58.42 mW, of which 36.2 mW in drive-16 leaf and tree buffers and
21.4 mW in 2,910 trim cells (run base-1-power). The budget holds only with drive-4 leaves and small
trim cells. The new tree spends 19.05 mW in 2,429 cells in run rel15, release 1.3.1, by
``scripts/clock_power.py``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the chip
   * - ``adc_lane0`` to ``adc_lane3``
     - ``clk``
     - 3.0 ns (the converters abut the south edge)
   * - ``pps``
     - ``clk``
     - 3.4 ns
   * - ``stream_data``, ``stream_valid``, ``stream_first``
     - ``clk``
     - 3.75 ns (the serializer is across the die)
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 22 ns of 50 ns
   * - ``scan_in[4g+3:4g]``, ``scan_out[4g+3:4g]``
     - own group's shift clock
     - 20 ns of 50 ns
   * - every other port in shift
     - ``shift_clk0``
     - 40% of the period (20 ns)
   * - every other port in capture
     - ``tck``
     - 40% of the period (4.0 ns)

Budgets count from the mean clock arrival at the port registers. The registers behind the scan
ports of groups 1 to 4 sit inside a partition, which sign-off at the top reads as its timing view,
so those ports count from the group's clock at the partition's ``test_clk`` pin instead, and from
the mean arrival at the partition's registers when the hierarchy is timed flat. In shift the other
ports are timed against ``shift_clk0``, because only group 0 registers sit behind them. In ``func`` the ports
``rst_n`` and ``ring_rst_n`` are asynchronous and carry a bounded delay to their synchronizers. In
capture the synchronizers are bypassed, and the two ports are timed like data.

Scan groups and chains
======================

.. list-table::
   :header-rows: 1

   * - Group
     - Logic
     - Scan ports
     - Shift clock
   * - 0
     - top, both clock domains
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``shift_clk0``
   * - 1
     - ``u_chan0``
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``shift_clk1``
   * - 2
     - ``u_chan1``
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - ``shift_clk2``
   * - 3
     - ``u_chan2``
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - ``shift_clk3``
   * - 4
     - ``u_chan3``
     - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``shift_clk4``

Every group has four chains, and no chain crosses groups. Within a group the shortest chain holds
at least 95% of the flops of the longest. No chain ends on the first stage of a synchronizer.
The test-clock divider flops stay off the chains. The SRAM clocks are gated off while ``scan_en``
is high, so the macros take no part in shift.

Scan is inserted by the flow, so the RTL declares the scan ports with the outputs tied low. In a
partition, ``scan_en`` is buffered to the scan flops, ``test_mode`` drives the root clock mux and
``rst_n`` goes to the flops unregistered, because a register on any of them would shift, capture
or reset on the wrong edge. The chains found in the final netlists are listed in the chain
definition file of the hand-off (see Jacksmelt-CHN Scan Test, section Chain definition file).

Resets
======

Each reset port has its own synchronizer, asserted asynchronously and released on two edges of
its clock. Both synchronizers are bypassed in test mode, where the tester drives the reset ports
directly. The partitions receive ``rst_n`` from the top's synchronizer, with recovery and removal
timed across the boundary.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What happens
   * - ``rst_n`` (``clk`` domain)
     - The channelizers, the calibration units and the register file are reset.
       ``stream_valid`` is low. After release the partitions sweep their RAMs for 256 cycles,
       and ``chan_valid`` rises only once the pipeline holds new samples. The ring keeps
       forwarding frames and answers every access to this chip with status "clk domain in
       reset", raising no request.
   * - ``ring_rst_n`` (``ring_clk`` domain)
     - No frame is accepted or forwarded, and the ring output registers are reset synchronously,
       so ``ring_out_frame`` is low. Channelizing and calibration continue. After release a frame
       is accepted only from a rising edge of ``ring_in_frame``, so a frame cut by the release is
       dropped whole.

A third synchronizer carries the ``clk`` domain's reset state into ``ring_clk``. The ``clk``
domain's reset clears its first stage asynchronously, however short the pulse. Its second stage
is reset only by the ring domain's reset, changes only on ``ring_clk`` edges and alone feeds the
ring side's access sequence and response registers. The ``clk`` domain counts as in reset until
the partitions' weight sweep has ended. While the synchronizer reads "in reset", an outstanding
register access is ended with the error status and its request is dropped, and every new access
is answered with the error status without raising a request. The ``clk`` side acts only on a
request edge seen after its own reset. The access's address and data and the acknowledge's
status and data have no reset, so a reset of one side alone never changes them while the other
side takes them.

No port accepts a transfer while the logic behind it is in reset, so a weight write can never be
overwritten by the sweep. The status codes, the exact length of the window and the handshake are
given in the interface document, section Resets of one domain.

Floorplan
=========

Die outline
-----------

The die is 3,520.32 um by 2,642.22 um (7,334 sites by 699 rows, a ratio of 1.332), with core
margins of 20.16 um and 18.90 um. Its height is set by the fold logic, which needs a band of about
240 um between the partition cluster and the fold RAMs along the north edge, and its width by the
4:3 outline. The four fold RAMs stand as two abutting pairs either side of a gap at the die centre,
and the stream pins leave through that gap.

A first die of 3,340.80 um by 2,498.58 um was as wide as the fold RAM row needs (4 x 784.48 um of
RAMs, a 100 um gap and 2 x 51.44 um of strap margins). It left a band of only 98.28 um under the
fold RAMs and a west column of 614.40 um, and global routing of the top overflowed there in three
runs (top-route-1 to top-route-3). The die was then derived again from the band.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - Cluster south edge, 22.68 um (6 rows) above the core edge at 18.90
     - 41.58
   * - Cluster height, 2 x 1,069.74 + 79.38
     - 2,218.86
   * - Band under the fold RAMs
     - 241.92
   * - Fold RAM row and north margin (118.78 + 21.08)
     - 139.86
   * - Die height, rounded to whole rows
     - 2,642.22
   * - Die width, 4/3 of the height rounded to whole sites
     - 3,520.32
   * - Cluster width, 2 x 1,283.04 + 79.68
     - 2,645.76
   * - Cluster west edge, 3,500.16 - 40 - 2,645.76 snapped down to a site
     - 814.08
   * - West column, from the core edge at 20.16 to the cluster
     - 793.92

A 400 um square keep-out at the south-west corner is left for the sample-clock PLL. It holds no
cell, macro, wire or grid strap, and no supply tap lies in it.

The four partitions form a 2x2 cluster in the south-east. ``u_chan0`` (south-west) and ``u_chan2``
(north-west) are placed in R0, ``u_chan1`` (south-east) and ``u_chan3`` (north-east) in MY, so every
partition's north-edge pins gather at the centre channel. The channels are 79.68 um wide (166
tracks) and 79.38 um high (21 rows), so that mirrored copies keep their pins on the tracks. The
partition is that of run chan-place-3 (1,283.04 um by 1,069.74 um, see Partition outline).

The west column holds ``ring_if``, ``regfile``, ``timebase``, ``fold_phase``, ``solver`` and the
coefficient RAM (596.48 um wide, in R0, 150 um above the keep-out), with 197.44 um to spare beside
the RAM. The 40 um east margin holds the scan port registers, and the band under the fold RAMs holds
the fold logic, with the fold RAMs in R0 and their pins facing down toward it.

.. list-table:: Top pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - South
     - ``adc_lane0`` to ``adc_lane3`` at the foot of the centre channel, ``clk`` just east of the
       keep-out
   * - North
     - ``stream_data``, ``stream_valid``, ``stream_first`` in the gap at the die centre
   * - West
     - ``rst_n``, ``pps``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, above the
       keep-out
   * - East
     - ``tck``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, at the mouth of the channel
       between the partition rows

Partition outline
-----------------

The partition is sized for 53% utilization at global placement, with cells and macros counted
over the core, and an aspect ratio of 1.2:1. The plan estimated 19,000 cells at about
22 um\ :sup:`2` each, with scan flops (``sg13g2_sdfrbpq_1``, 63.5 um\ :sup:`2`) a fifth of the
cells and the rest about 11 um\ :sup:`2`. With the three RAMs (2 x 702.83 x 136.97 +
416.64 x 118.78 = 242,022 um\ :sup:`2`) that gave a core of (418,000 + 242,022) / 0.53 =
1,245,324 um\ :sup:`2`, or 1,222 um by 1,019 um.

The flow derives the outline from the synthesized netlist instead. It takes the cell area without
synthesis buffers, adds the growth of each flop into its scan twin, adds 12% of that for the repair
that timing-driven global placement keeps (measured in run chan-place-1), adds the RAMs, and
solves for 53% and 1.2:1 with margins of 10.08 um and 11.34 um (whole tracks and rows). At 32
channels, run chan-place-3 gave these figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - Cells without synthesis buffers
     - 370,689
   * - Growth into scan flops
     - 38,465
   * - Repair kept by global placement, 12%
     - 49,099
   * - Three RAMs
     - 242,022
   * - Sum
     - 700,275
   * - Core at 53%, 700,275 / 0.53
     - 1,321,274

Rounded to whole sites and rows, the core is 1,262.88 um by 1,047.06 um and the partition
1,283.04 um by 1,069.74 um. Global placement measured 52.1% of the core in the same run.

All signal pins of a macro lie on one long edge, the south edge in R0. The three RAMs stay in R0
or MX with that edge facing north or south toward the logic, in data-flow order from south to
north: the history RAM at the south-west corner in MX, the FFT delay RAM in MX about a third of the
way up, and the weight RAM against the north edge in R0. A halo of 12 um keeps cells off the macro
edges. Stacked, they take 2 x 136.97 + 118.78 = 393 um of the 1,047 um core height, and the widest
is 703 um of 1,263 um. Turned by 90 degrees the column would be 2 x 702.83 + 416.64 = 1,822 um
tall, and the macros' Metal4 supply pins would run parallel to the Metal5 straps.

``adc_sample`` enters on the south edge, and every other pin is on the north edge. Both rows of
pins are gathered at the east corner on Metal4, so that in both orientations they face the centre
channel. The partition routes signals on Metal1 to Metal5.

Centre channel
--------------

The upper half of the centre channel, between ``u_chan2`` and ``u_chan3``, carries the north-edge
signals of the two southern partitions toward the north band. Each partition has 126 north-edge
pins at 32 channels. Of these, 29 are its own (channel outputs 19, scan 8, ``test_clk`` and
``wt_valid``) and 97 are shared by all four partitions (coefficient word and marker 49, weight
data, channel and multiply flag 38, ``run``, ``requant_shift`` 4, ``bank_swap``, ``clk``, ``rst_n``,
``test_mode`` and ``scan_en``). The shared buses are routed once for both, so the channel carries
2 x 29 + 97 = 155 signals. Even with every bus duplicated it would carry 2 x 126 = 252.

Metal2 and Metal4 run vertically at a pitch of 0.48 um, so the 79.68 um channel holds
2 x 166 = 332 vertical tracks. The 155 signals use 47% of them, and 252 would use 76%.
TopMetal1 over each partition is grid, so no top signal can pass over an instance.

Antenna diodes
--------------

Neither a RAM's abstract nor a partition's carries the antenna values of the wires behind its
pins, so the flow's antenna repair cannot judge a net that crosses a macro edge. A net whose
driver joins only through a high metal leaves its lower metals on the macro's gates with no
diffusion while they are etched. The flow puts a diode (``sg13g2_antennanp``) beside each gate
input on such a net.

.. list-table::
   :header-rows: 1

   * - Step
     - Pins
     - Placement
   * - Floorplan, both levels, after the rows are cut
     - every input of every RAM, except clock pins (each has its tree's leaf buffer beside it)
       and pins driven by a tie cell
     - fixed, in the nearest free site of the nearest row on the pin's side, within 30 um of
       the pin along the row; the placer and router work round them
   * - Route stage, both levels, before global routing
     - every partition input, and every gate input that a RAM or partition output drives
     - at the pin, then legalized
   * - Route stage repairs and each ECO pass, both levels
     - as before global routing, for pins that a repair put on such a net; a diode whose pin
       a new buffer moved to another net joins that net
     - at the pin, then legalized

Floorplan targets
-----------------

The floorplan check holds the placed design and the flow's settings to these targets.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Partition core
     - aspect 1.2 within 0.05, utilization 53% within 3 points at global placement (cells and
       macros over the core)
   * - Partition RAMs
     - R0 or MX with pins north or south, in data-flow order, history RAM within 80 um of the
       south-west core corner
   * - Top die
     - 3,520 um by 2,640 um, each within 20 um
   * - Keep-out
     - 400 um square at the south-west corner with no cell, macro, wire or pin
   * - Channels between partitions
     - at most 80 um, partitions in R0 (west) and MY (east)
   * - Fold RAMs
     - R0 with pins south, one row in the north half, pairs abutting within 0.5 um, gap over the
       die centre
   * - Coefficient RAM
     - R0, above the keep-out
   * - RAM input diodes
     - a fixed diode on each driven RAM input's net within 40 um of the pin, both levels (40 um
       of Metal2 at its least width has 8 um\ :sup:`2`, a ratio of 40 on the pin's
       0.2 um\ :sup:`2` of gate)
   * - Pins
     - on their planned edges, ``clk`` within 300 um east of the keep-out, ADC lanes within
       300 um of the centre channel
   * - Layers
     - signals and pins up to Metal5, grid on Metal5 and TopMetal1 in the partition (none on
       TopMetal2) and on TopMetal1 and TopMetal2 at the top

Power grid and IR drop
======================

The partitions carry their grid on Metal5 and TopMetal1, with their supply pins on the TopMetal1
straps. The top carries its grid on TopMetal1 and TopMetal2 and joins each partition from
TopMetal2. At both levels Metal5 straps cross the SRAMs' Metal4 supply pins, and the cell rails
on Metal1 are fed from TopMetal1 through via stacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - TopMetal2, east to west
     - none
     - 30 um straps at a 100 um pitch per rail, and a band of two 20 um straps for each rail
       along the north and south edges
   * - TopMetal1, north to south
     - 15 um straps at a 60 um pitch per rail (25% of the width each)
     - 30 um straps at a 100 um pitch per rail outside the partitions, plus one VDD strap at the
       west edge, one beside the cluster's west edge and one in the east margin
   * - Via stacks to Metal1
     - as for a 3 um strap: 7 cuts on Via1 to Via4, 3 on TopVia1
     - as for a 10 um strap: 24 cuts on Via1 to Via4, 11 on TopVia1

The TopMetal1 straps are drawn at their old widths (3 um and 10 um) and widened after the grid
is built. Each via stack down to Metal1 therefore keeps its old cuts and pitch, and blocks no
more Metal2 to Metal5 tracks than before. A widened strap stops 2 um (partition) or 3 um (top)
short of every other strap and of the partitions, so no metal grows past the kit's 30 um slit
width.

Each rail enters at six taps 70 um wide, the width of a supply pad's connection, three on the
north edge and three on the south: one in the west column, one over the centre channel and
one in the east margin. VSS's band lies outside at the south edge and VDD's outside at the
north edge. Each rail's taps on its outer edge sit on its band. Its other three sit on an 8 um
strap at the core edge, and their current crosses under the other rail's band on the rail's
30 um TopMetal1 strap.

Every tap reaches the die edge on TopMetal2 with no shape of the other rail in between, so that a
pad ring connects to it on TopMetal2 alone. The edge strap is therefore broken at each of the
other rail's taps, with 5 um of spacing on either side (the kit's recommended spacing for wide
TopMetal2), and a segment of it with neither a tap nor a via down to TopMetal1 is left out. A tap
that joins its band strap would form a plate wider than the slit width, so each tap is drawn as
three fingers 20 um wide and 5 um apart, each with a pin shape of its own.

The static drop must stay within 2% per rail at 1.25 times the heavier of two loads: the
functional workload (tone-laden noise, fold and solver running) and random-data shift. The drops
of the two levels add, so the limit is shared out between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x load
     - Limit at the simulated load
     - At 1.2 V
   * - Partition
     - 0.375%
     - 0.375 / 1.25 = 0.3%
     - 3.6 mV
   * - Top
     - 1.625%
     - 1.625 / 1.25 = 1.3%
     - 15.6 mV
   * - Sum
     - 2.0%
     - 1.6%
     - 19.2 mV

A static drop scales linearly with current, so a share at 1.25 times the load is met by 1/1.25 of
it at the simulated load.

The first routed top read 2.86% on VDD against its 1.3% (run signoff-top-5), with 3 um partition
straps and 10 um top straps. Its vertical current ran on the partitions' TopMetal1 straps, 5% of
the width per rail, over three quarters of the die. The grid above is derived from the top's
1.3% (15.6 mV) with the kit's sheet resistances (TopMetal1 0.021 ohm, TopMetal2 0.0145 ohm a
square) and the measured currents at the functional load: 62.6 mA for each partition
(signoff-chan-3) and 65.2 mA for the top's own cells (signoff-top-5), 315.6 mA per rail in all.

.. list-table::
   :header-rows: 1

   * - Share of the drop
     - Model
     - mV
     - Of 1.3%
   * - Band from each tap
     - 52.6 mA per tap, half each way along 40 um of TopMetal2 for 515 um, taken off evenly
     - 2.5
     - 0.21%
   * - Tap crossing
     - 52.6 mA along 55 um of a 30 um TopMetal1 strap under the other rail's band
     - 2.0
     - 0.17%
   * - North to south
     - partition load of 45.6 mA/mm2 on TopMetal1 at 25% per rail (0.084 ohm a square), fed
       from both edges 2,604 um apart
     - 3.3
     - 0.27%
   * - Cell rails and via stacks
     - rails fed every 100 um (top) or 60 um (partition), an allowance for dense clock buffers
     - 1.0
     - 0.08%
   * - Sum
     -
     - 8.8
     - 0.73%

The 6.8 mV left covers loads that are not even: the fold logic under the fold RAMs, the west
column and the channel mouths draw more per area than the average. TopMetal1 covers 48% of the
partition and 50% of the die at the top, and TopMetal2 57% of the top (floorplan check), against the
kit's global limits of 25% and 70%.

The grid is checked with the flow's own static drop analysis after detail placement, before any
routing (``make grid-drop``). It spreads each level's measured power over its cells by area,
keeps each SRAM at its Liberty power, gives each partition its own measured power, and feeds
each rail at the level's supply pins.

Each level's IR check runs once with the functional load, the power window of ``+test=workload``,
and once with the shift load of ``+test=shift``, at the typical corner. In the top's shift-load
run each partition draws the power of its own shift-load run, not of its functional run: make
writes that figure into a sign-off configuration of its own (``scripts/shift_load_config.py``).
The IR sum script adds the worst figure of each level and holds the sum to 1.6%.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - SRAM read to register
     - about 1.2 ns of slack
     - 7.518 - 5.4 (access at the slow corner) - 0.27 (5% OCV) - 0.25 (uncertainty) - 0.35
       (register setup) = 1.25 ns
   * - Partition boundary
     - 4.0 ns outside, under 2.5 ns inside
     - 7.518 - 4.0 - 2.5 - 0.25 = 0.77 ns left for OCV and skew on unshared clock branches
   * - Fold accumulate
     - one cycle, read-data register to write-data register
     - 7.518 - 0.25 - 0.45 (clock to output) - 0.35 (setup) - 0.38 (5% OCV) = 6.1 ns for the
       clear mux, the two 32-bit adds and the saturation
   * - Throughput
     - one spectrum every ``2*CHANNELS`` cycles
     - 64 cycles for 32 channels, 2.0 cycles per channel, 2.078 million spectra per second and
       4.26 Gbit/s on the stream (64 bits on every other cycle)
   * - Shift phases
     - at least 8 ns between groups, under 0.6 ns within one
     - 10 ns nominal spacing less 2 ns for tree differences

Every read port of a macro feeds a register placed at the macro pins with no logic between, and
every macro input comes from a register. The macros' inputs need up to 1.05 ns of hold, which is
met with delay cells at the macro pins. No SRAM clock lead is planned, because a lead would be
skew within the group in shift.

The fold RAMs alternate a read and a write every cycle, so the accumulate has exactly one cycle
between its read-data and write-data registers. The product and its sign extension are formed in
earlier stages, and the adds with the clear are the only logic in that cycle.

Every partition port is registered at the boundary, except the clocks, ``rst_n``, ``test_mode`` and
``scan_en``. The partition's port delays are 4.0 ns, and its own paths from a pin to its first
register, or from its last register to a pin, stay under 2.5 ns. The top's side holds the 4.0 ns:
the ECO's second pass reads every partition pin's worst path at the slow corner and sizes up the
top's cells on its outside part until it reads under 3.8 ns. Flat timing over the whole
hierarchy confirms that the two budgets add up at both corners.

Verification plan
=================

The specification and a bit-exact reference model come before the RTL. The self-checking top-level
testbench is written from this specification and the interface document, and compares the stream,
the folds, the register reads and the ring responses with the model. Every run below checks its
own expectations and reports its progress as it goes. The testbench runs on the RTL and on the
netlists of both levels.

Bench runs
----------

Each run is selected by a plusarg. In every run the stream is compared with the model bit for bit.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
     - Findings
   * - ``+test=workload``
     - Sustained tone-laden noise with a switched pulse, gain and delay errors and the tracking
       loop on, through two full calibrations. Checks the result registers, measures the cycles
       per channel at the stream port (at most 2.0), and gives the activity for power over an
       integration and the solve after it.
     - R2
   * - ``+test=calibration``
     - A known gain and delay error on inputs 1 to 3, then two successive calibrations. The swap
       spectrum, the delays, offsets, gains, weights, tracking registers and fold counts match the
       model, the stream stays exact through both swaps, and the second correction is near unity.
     - R1, R2, R3
   * - ``+test=shift``
     - ``test_mode`` and ``scan_en`` with ``tck`` pulses at the tester timing, random ``scan_in`` for
       each group, three shift bursts with two capture pulses between them. Every change at a
       group's ports falls on that group's own pulse, also after each capture.
     - R5, S2
   * - ``+test=reset_clk``
     - ``rst_n`` alone during ring traffic, with 20 ns pulses from 30 ns before to 250 ns after the
       last byte of a write. Every access is either done and acknowledged or refused with status
       ``01`` and not done, the ring never hangs, and accesses start in the first ring cycle after
       the release. Weight writes from that cycle on are kept, and swaps are made while stopped and
       while running.
     - R7, S3, S4
   * - ``+test=reset_ring``
     - ``ring_rst_n`` released in the middle of a request and of a pass-through frame, released
       under ``ring_in_frame`` held high for 20 bytes of zeros (every window of which reads as a
       request to this stop), and asserted during forwarding. The cut frame is dropped whole, the
       held frame is never taken, the outputs are low from the next edge, a request in the first
       cycle after the release is executed, and the stream runs on.
     - R6
   * - ``+test=restart``
     - The first valid spectrum after reset, after a stop, after a broadcast restart and after a
       timestamp reload, against the model. Every ``stream_first`` lies on the timestamp grid.
     - R8, S1
   * - ``+test=saturate``
     - Full-scale tones that saturate the requantizer. No -128 leaves on the stream, the overflow
       flags are set per input, and the folds read over the ring match the model.
     - R9
   * - ``+test=unreached_bins``
     - A fold over every bin, then a calibration whose four spectra reach bins 0 and 1 only, so
       bins 2 and 3 hold the old fold's words. Run stops during the solve and the swap is taken
       while stopped. The delays, offsets, gains, weights, ``CAL_SWAP``, fold counts and
       ``TRACK_ERROR`` match the model, which reads an unreached bin as zero, and so does the stream
       once run is set again on the new weights.
     -
   * - ``+test=fold_load``
     - An integration of 200 spectra across three stops, each made by a broadcast write and
       followed 1 to 8 cycles after ring edge ``n+3`` by a ``pps`` edge that loads a timestamp off
       the spectrum grid, while the last spectrum before the stop is still in the partitions. Run
       is set again on the new timestamp each time. No assertion fires, that spectrum leaves whole
       on its own index, and the fold counts, ``TRACK_ERROR`` and eight fold words match the model
       folding each spectrum on the stream into the bin of its own index.
     -
   * - ``+test=registers``
     - Reset values, every register written and read back, read-only and unknown addresses,
       coefficient words across the wrap, ``TIME_NEXT`` at a ``pps`` edge, swap arming limits, ring
       forwarding and its latency, and coefficient access refused while running.
     -
   * - ``+test=races``
     - Requests that meet a ``pps`` edge or a timestamp load. A ``TIME_NEXT_LOW`` write is swept
       over 16 consecutive ``clk`` edges against a ``pps`` edge, and every edge either loads the
       previous value and leaves the new one armed for the next edge, or loads the new one and
       clears ``time_pending``. ``INTEGRATION`` lowered from 40 to 5 in the middle of an
       integration ends it at 40, and the next integration takes 5. A load 1,000 spectra past a
       pending swap, armed by ``SWAP_SPECTRUM`` while stopped or by a calibration stopped in
       ``SWAP``, completes the swap within a few spectra, and a load 240 spectra back keeps the
       swap pending until its spectrum. The ADC lanes are held at zero, so only the order and grid
       of the stream are checked.
     -
   * - ``CHANNELS`` = 64
     - The same runs and the partition synthesis with a copy of the package at 64 channels, the
       legal value not in use.
     - R10

The interface document gives, for each place where requests meet on one address or resource, the
outcome or the statement that the order is free. The bench covers each such case.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Findings
   * - Partition unit bench
     - The partition RTL against its bit-exact model, every output pin in every cycle, at 64 and
       32 channels (the partition document, section Unit bench).
     - R3, R8, R9, R10
   * - Scan shift simulation
     - On the final netlist of each level and of the whole chip, every chain is loaded with a
       pattern at the tester timing, given one capture pulse and unloaded while the next pattern
       is loaded. Each group must receive exactly one edge for each of its phases and one on
       capture, and every chain must unload what it captured, also on the load after a capture.
     - R4, R5, S2
   * - Four-state reset simulation
     - Icarus, from an unknown state. No control output (``stream_valid``, ``stream_first``,
       ``ring_out_frame``, ``chan_valid``, ``chan_first``, ``overflow``) is unknown while a reset is
       asserted or after it ends.
     -
   * - Flat timing
     - Both levels' final netlists and parasitics read flat, in every mode at the slow and fast
       corners. No violation, including the paths across the partition boundary.
     - R12
   * - Shift phases
     - Each group's clock arrival at least 8 ns from every other group's, and skew within each
       group under 0.6 ns, at both corners. Also measures the ``scan_en`` network delay.
     - R14
   * - IR sum
     - The worst IR figure of each level over both workloads, added for each rail, at most 1.6%.
     - R13
   * - Floorplan check
     - In CI, on the placed design and the flow's settings: utilization, the keep-out, pin sides,
       macro orientations (R0 or MX in the partition), the fold RAM gap at the die centre, channel
       widths, routing layers, and four balanced chains in each group.
     - R11, R15

Sign-off
--------

Each level is signed off with the installed ``signoff`` command in its configuration: the bench on
RTL and netlists with coverage and mutants, equivalence, clock-domain crossings, setup and hold in
the three modes at the slow and fast corners, port budgets, electrical rules, placement, routing,
the power grid, static IR drop at both workloads, DRC and LVS. The targets stand in the level's
limits file and are not relaxed. What is not met yet is listed with its figure in the pending
lists, and the results of each run are recorded in runs/.
