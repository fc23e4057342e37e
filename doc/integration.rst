=================
Integration Notes
=================

Jacksmelt-CHN is delivered as a routed top level, ``jacksmelt``, that holds four placed copies of
one hardened partition, ``channelizer``. You place the top as a block inside the chip's pad ring,
with the sample-clock PLL in its south-west keep-out, the ADC converters against its south edge and
the link serializer beyond its north edge. The design itself is described in the specification
(Jacksmelt-CHN Specification), and its ports and registers in the interface document
(Jacksmelt-CHN interface).

Hand-off
========

The Makefile builds every view from a clean checkout. Each timing view is written in a session
with one corner loaded, so that a fast view never carries the slow clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``jacksmelt``)
     - Partition (``channelizer``)
   * - GDS
     - routed top with the four instances merged
     - routed partition
   * - LEF
     - abstract of the top for the chip
     - abstract used by the top
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
     - the same three corners
   * - Netlist
     - final Verilog, partitions as instances
     - final Verilog with scan
   * - SPEF
     - one per corner
     - one per corner
   * - SDC
     - ``func``, ``shift``, ``capture``
     - ``func``, ``shift``, ``capture``
   * - Chain definitions
     - all 20 chains at the top's scan ports
     -

The GDS includes the layout of the SRAM macros. For the netlists and timing views, you take the
macros' LEF and Liberty from the IHP SG13G2 kit.

Partition abstract
==================

The partition abstract is what the top is placed, routed and timed against. Its LEF gives the
outline, the signal pins (``adc_sample`` on the south edge, every other pin on the north edge), an
obstruction over Metal1 to Metal5, and the supply pins on TopMetal1. The top joins those pins from
its TopMetal2 straps and routes no signal over an instance. Its Liberty views hold the
partition's port timing at each corner, including the clock latency from its ``clk`` and
``test_clk`` pins to its registers.

The top is timed against the partition's Liberty views, which leave out the paths inside the
partition, so the hierarchy is also timed flat from both levels' netlists and parasitics (the
specification, section Verification plan). A change to the partition needs its views rebuilt
before the top is timed again.

Both levels close timing with an ECO on their routed database (``make flow-LEVEL-eco``), and the
results under ``build/flow/LEVEL/eco`` are the views of record. The partition's views for
sign-off at the top are written from its ECO database (``abstract_eco``). The top itself was laid
out on the views written before the partition's ECO (``abstract_final``), whose obstructions start
1.775 um inside the west edge instead of 0.815 um, so the top must be laid out again on the new
views before it can be signed off.

``u_chan1`` and ``u_chan3`` are mirrored (MY). Their north-edge pins therefore face the centre
channel from the east, and their south-edge pins lie mirrored along the south edge.

Pin sides
=========

The pin sides are fixed in the specification, section Floorplan. What lies beyond each edge is
listed here, because the port budgets assume it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Beyond the edge
   * - South
     - ``adc_lane0`` to ``adc_lane3``, ``clk``
     - the four converters, abutting (3.0 ns budget), and the PLL output just east of the keep-out
   * - North
     - ``stream_data``, ``stream_valid``, ``stream_first``
     - the serializer, across the die (3.75 ns budget)
   * - West
     - ``rst_n``, ``pps``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - the board ring and the PPS input
   * - East
     - ``tck``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - the tester

The 400 um square keep-out at the south-west corner holds no cell, macro, wire or grid strap of the
top. You may route the PLL and its supplies there.

Power
=====

Each rail enters the top at six TopMetal2 taps, three on the north edge and three on the south,
clear of the keep-out. You must connect every tap to the pad ring at the supply voltage. The
static drop of 2% at 1.25 times the heavier load is counted from the taps inward and is shared
between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x load
     - Limit at the simulated load
   * - Top, taps to partition supply pins
     - 1.625%
     - 1.3%
   * - Partition, supply pins to cells
     - 0.375%
     - 0.3%

The drop in the pad ring, the package and the board is outside this budget and is yours to
budget. The figures measured for each level and workload are recorded in runs/.

Clocks
======

The port budgets count from the mean arrival of the clock at the port registers, not from the
clock pin. To time the converters, the serializer and the ring against the chip's own clock pins,
you add the top's insertion delay from each clock port to those registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency to budget
     - Where the figure comes from
   * - ``clk``
     - ``clk`` pin to the ADC port registers and to the stream port registers
     - the top's routed run, slow and fast corners (see runs/)
   * - ``clk`` inside the partition
     - partition ``clk`` pin to its registers
     - the partition's Liberty views
   * - ``ring_clk``
     - ``ring_clk`` pin to the ring port registers
     - the top's routed run (see runs/)
   * - ``tck``
     - ``tck`` pin to the registers of each scan group, in shift and in capture
     - the shift phase script on the routed top (see runs/)

The PLL must deliver ``clk`` with a period of at least 7.518 ns. ``ring_clk`` and ``tck`` are
asynchronous to ``clk`` and to each other.

Scan chain definitions
======================

The chain definition file lists the 20 chains at the top's ports. It is plain text with one chain
a line, columns separated by spaces, and comment lines starting with ``#``.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - chain name, ``c<group>_<index>`` with index 0 to 3
   * - ``group``
     - scan group, 0 for the top and 1 to 4 for ``u_chan0`` to ``u_chan3``
   * - ``scan_in``
     - top port that feeds the chain, ``scan_in[4g+i]``
   * - ``scan_out``
     - top port that the chain drives, ``scan_out[4g+i]``
   * - ``length``
     - number of scan flops in the chain
   * - ``clock``
     - shift clock of the group, ``shift_clk<g>``
   * - ``rise_ns``
     - rising edge of that clock within the 50 ns tester cycle, 10 x g

A line looks like this (the length here only shows the format)::

   # chain  group  scan_in      scan_out      length  clock       rise_ns
   c1_2     1      scan_in[6]   scan_out[6]   1000    shift_clk1  10

The file is generated by ``scripts/chains.py`` (``make chains``) from the netlists of both
levels, after it has checked the balance and group rules of every chain. The file in this hand-off
(``doc/jacksmelt.chains``) was generated from the routed partition and from the top after its clock
tree, because the top is not routed yet. The chains are stitched at placement and the later stages
do not change them, but the file must be generated again from the final top netlist. The order of the
flops in each chain is taken from the final netlist, by tracing from the scan-in port with
``test_mode`` and ``scan_en`` high. The SRAM macros are on no chain, and their clocks are
gated off while ``scan_en`` is high, so pattern generation should treat them as black boxes.

Test-floor sequence
===================

A tester cycle is 50 ns and holds five ``tck`` pulses (period 10 ns, high for the first 5 ns).
Group g is clocked by the pulse that rises at 10 x g ns. Every chain shifts by one bit in each
tester cycle, so a load takes as many cycles as the longest chain in the definition file.

#. Hold ``tck`` low, drive ``rst_n`` and ``ring_rst_n`` high, and raise ``test_mode``. The reset
   synchronizers are bypassed from then on, and the shift-clock divider is at phase 0.
#. With ``tck`` low, raise ``scan_en`` and wait one tester cycle before the first ``tck`` pulse.
#. Shift. Change ``scan_in[4g+3:4g]`` 20 ns after the rising edge of group g, and strobe
   ``scan_out[4g+3:4g]`` between 30 ns after that edge and the group's next edge. Do not stop
   ``tck`` in the middle of a tester cycle.
#. After the last tester cycle of the load, with ``tck`` low, lower ``scan_en`` and wait one
   tester cycle. Apply the primary inputs of the pattern and strobe the primary outputs.
#. Capture. Give one ``tck`` pulse with ``scan_en`` low. Every group receives it at once. Its
   falling edge leaves the divider at phase 0.
#. With ``tck`` low, raise ``scan_en``, wait one tester cycle, and unload the response while the
   next pattern is loaded (step 3).

``scan_en`` must change only while ``tck`` is low, because the group clock muxes switch on it. The
port timing that the tester must meet in each mode is given in the specification, section Port
timing.
