Jacksmelt-CHN interface
=======================

Jacksmelt-CHN takes four 8-bit ADC lanes at one sample per ``clk`` cycle and
sends four channelized streams of 8+8-bit channels to the link serializer.
Four ``channelizer`` partitions (``u_chan0`` to ``u_chan3``, input 0 to 3)
do the channelizing. The top level ``jacksmelt`` holds the station
timestamp, the filter coefficients, the calibration fold engine and solver,
and the register ring through which the board controls the chip. This
document gives everything that can be seen at the top-level ports and in the
registers. The partition's own ports and their timing are given in the
partition document, *Channelizer partition*. The fold engine and the solver
arithmetic are given in the calibration document, *Jacksmelt-CHN calibration
arithmetic*.

Numbers in this document follow ``jacksmelt_pkg``. ``CHANNELS`` was planned
at 64 and was set to 32 at the first synthesis of the partition, so
``BRANCHES`` (``2*CHANNELS``) is 64 and ``CHANNEL_BITS`` is 5. Every rule
below is written for either legal value, and figures are given for both. A
spectrum takes ``BRANCHES`` clk cycles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Sample clock, 133 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain and of the four partitions, active low
   * - ``adc_lane0`` .. ``adc_lane3``
     - in
     - 8
     - ``clk``
     - ADC samples of inputs 0 to 3, two's complement
   * - ``pps``
     - in
     - 1
     - ``clk``
     - Pulse per second, synchronous to ``clk``, active high
   * - ``stream_data``
     - out
     - 64
     - ``clk``
     - ``{in3, in2, in1, in0}``, each lane ``{re[7:0], im[7:0]}``
   * - ``stream_valid``
     - out
     - 1
     - ``clk``
     - High on every cycle that carries a channel
   * - ``stream_first``
     - out
     - 1
     - ``clk``
     - High with the first channel of a spectrum
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Reset of the ring domain, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - Ring bytes from the previous chip
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - High for the bytes of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - Ring bytes to the next chip
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - High for the bytes of a frame
   * - ``tck``
     - in
     - 1
     -
     - Test clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects the test clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - shift
     - Selects shift, changes only while ``tck`` is low
   * - ``scan_in``
     - in
     - 20
     - group clock
     - Bits ``4g`` to ``4g+3`` belong to scan group ``g``
   * - ``scan_out``
     - out
     - 20
     - group clock
     - Bits ``4g`` to ``4g+3`` belong to scan group ``g``

Every input that is timed to ``clk`` or ``ring_clk`` is captured in a port
register, and every output of those domains comes from a register. Scan
group 0 is the top and groups 1 to 4 are ``u_chan0`` to ``u_chan3``. Bits
``scan_in[3:0]`` are left open and ``scan_out[3:0]`` are tied low in the
RTL, because the top's chains are inserted in synthesis.

Sample path and timestamp
-------------------------

The ADC lanes are captured on every ``clk`` edge. The timestamp is a 48-bit
count of samples. The sample captured at one edge has a timestamp one higher
than the sample captured at the edge before.

You set the timestamp through ``TIME_NEXT_HIGH`` and ``TIME_NEXT_LOW``. A
write to ``TIME_NEXT_LOW`` arms a load, and ``STATUS.time_pending`` is set
one cycle after the write lands. The load takes place at the first rising
edge of ``pps`` at which ``CONTROL.run`` is 0. A rising edge is a high
``pps`` after a low one. If the first high ``pps`` is captured at ``clk`` edge
``W``, the timestamp is loaded at edge ``W+1`` and the ADC sample captured at
edge ``W`` gets the timestamp ``TIME_NEXT``. The edge loads when
``time_pending`` is 1 and ``run`` is 0 as they stand after edge ``W``, and it
takes ``TIME_NEXT`` as it stands after edge ``W``. While ``run`` is 1 a load
stays armed, so the spectrum boundaries never move while spectra are running.
After reset, the sample captured at the first ``clk`` edge after ``rst_n``
rises has timestamp 0.

A spectrum starts at every sample whose timestamp is a multiple of
``BRANCHES``. Its index is the timestamp divided by ``BRANCHES``, and the
registers give the low 32 bits of it. Because every chip of the station loads
the same timestamp at the same ``pps`` edge, all chips channelize the same
sample windows, whatever the ring delay to each chip.

Spectra of the old count can still be on their way to the stream when a load
takes place. ``SPECTRUM``, the fold phase and bin of each spectrum, the freeze
of an integration and the timing of a bank swap therefore keep the old count
until the load's first sample reaches the stream register stage before the
pins, ``OUTPUT_OFFSET`` cycles after the loading edge, and then follow the
new count. A ``pps`` edge that would load at one of the ``OUTPUT_OFFSET``
edges after a loading edge loads nothing, and the load stays armed for the
next rising edge.

When ``run`` is set, the first spectrum starts at the first sample with a
timestamp that is a multiple of ``BRANCHES``, that is captured at least one
``clk`` edge after the edge at which the write of ``run`` lands and, after a
timestamp load, that is at least the second multiple of ``BRANCHES`` above
``TIME_NEXT``. The first multiple above ``TIME_NEXT`` starts no spectrum, so
that the fold phase of the first spectrum of the new count is computed on that
count. The partitions see ``run`` rise at least one cycle before their first
``spectrum_start``. Spectra then run back to back until ``run`` is cleared,
which stops them at once. The partition marks the
first three spectra after a start as not valid (their filter history still
holds older samples), so the first channels on the stream belong to the
fourth spectrum.

The coefficient set (``CONTROL.coef_set``) is sampled at each spectrum start,
so one spectrum never mixes two sets. Words ``0`` to ``BRANCHES-1`` of the
coefficient RAM form set 0, words ``128`` to ``128+BRANCHES-1`` form set 1.

.. list-table:: Fixed latencies in ``clk`` cycles
   :header-rows: 1
   :widths: 60 15

   * - Path
     - Cycles
   * - ADC pin capture edge to the partition's ``adc_sample`` pins
     - 6
   * - Partition ``spectrum_start`` to ``chan_first`` at the partition pins
     - ``CHAN_LATENCY``
   * - Partition ``chan_*`` pins to ``stream_*`` pins
     - 2
   * - ADC capture edge of the spectrum's first sample to ``stream_first``
     - ``CHAN_LATENCY + 8``
   * - Loading edge of a timestamp load to the edge at which ``SPECTRUM``
       takes the new count (``OUTPUT_OFFSET``)
     - ``CHAN_LATENCY + 6``

``CHAN_LATENCY`` is defined in ``jacksmelt_pkg`` and in the partition
document, section Latencies. ``OUTPUT_OFFSET`` is 89 cycles at 32 channels
and 157 at 64. The fourth row reads as follows. If the first sample of
spectrum ``n`` is captured at edge ``e``, then ``stream_first`` for spectrum
``n`` is high in the cycle that follows edge ``e + CHAN_LATENCY + 8``.

Stream
------

``stream_valid`` is high on alternate cycles while spectra are valid, so a
spectrum carries ``CHANNELS`` channels in ``BRANCHES`` cycles. The ``k``-th
valid channel of a spectrum (``k`` from 0) is channel
``bitrev(k)``, the ``CHANNEL_BITS``-bit bit reversal of ``k``. At 32
channels the channel order is 0, 16, 8, 24, 4 and so on. Each lane holds
``{re[7:0], im[7:0]}`` of its input, saturated symmetrically to plus and minus
127, as the partition document defines in section Weight and requantizer.
``stream_data`` is not defined while
``stream_valid`` is low. All four inputs carry the same channel in the same
cycle.

The spectrum on the stream is identified by ``SPECTRUM``, which holds the
index of the spectrum whose first channel left most recently (or would have
left, when no spectrum is valid). It changes in the cycle in which that
spectrum's ``stream_first`` reaches the stream register stage before the pins,
one cycle before ``stream_first`` is at the pins.

After a timestamp load, ``SPECTRUM`` goes on in the old count until the
load's first sample reaches that register stage, ``OUTPUT_OFFSET`` cycles
after the loading edge. From that cycle on it follows the new count as if the
new timestamps had always run, so it first reads ``TIME_NEXT`` divided by
``BRANCHES`` (rounded down, low 32 bits) and steps at every later multiple of
``BRANCHES`` that reaches that stage, up to the first spectrum of the new
count.

Register ring
-------------

The chips of a station are chained by the ring. Each chip forwards frames
from ``ring_in`` to ``ring_out`` and answers the requests addressed to it.
The host sends one request at a time and waits for its response (or its own
time-out) before the next frame.

Frame format
~~~~~~~~~~~~

A frame is eight bytes on consecutive ``ring_clk`` cycles with
``ring_in_frame`` high for all eight.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Byte
     - Name
     - Content
   * - 0
     - ``HOP``
     - Number of chips still to pass before the addressed one
   * - 1
     - ``CMD``
     - Bit 0 write, bit 1 broadcast, bits 6:5 status, bit 7 response
   * - 2, 3
     - ``ADDR``
     - Register word address, most significant byte first
   * - 4 to 7
     - ``DATA``
     - 32-bit data, most significant byte first. A read ignores it.

.. list-table:: Status in responses
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - ``00``
     - Done
   * - ``01``
     - The ``clk`` domain was in reset, so the access was not done (see Resets)
   * - ``10``
     - Unknown address, write to a read-only register, or refused (see
       Register map)

Bits 4:2 of ``CMD`` are ignored by the chip. A frame that the chip forwards
keeps them as they came, and a response that the chip sends itself carries 0
in them, whatever the request held. A chip accepts a
frame only from a rising edge of ``ring_in_frame`` (a low sample followed by
a high one) and reads its bytes in order. A frame is acted on only after its
eighth byte. If ``ring_in_frame`` falls before the eighth byte, the frame is
not acted on. Bytes after the eighth are neither read nor forwarded. At least
one low cycle of ``ring_in_frame`` must separate frames.

Forwarding
~~~~~~~~~~

A frame is forwarded when it is a response, a broadcast, or a request with a
nonzero ``HOP``. A frame with ``CMD`` bit 7 set is a response, whatever its
bit 1. An addressed request (not a broadcast) with a nonzero
``HOP`` is forwarded with ``HOP`` decreased by one. Responses and broadcasts
are forwarded unchanged. A request with ``HOP`` equal to 0 that is not a
broadcast is absorbed: it is not forwarded, and the chip answers it.

The forwarding latency is fixed. A byte sampled from ``ring_in_data`` at a
``ring_clk`` edge ``n`` is driven on ``ring_out_data`` from edge ``n+2``, and
``ring_out_frame`` follows ``ring_in_frame`` with the same delay. A frame cut
short is forwarded as far as it goes. A frame that drops after its first byte
is not forwarded, because the forwarding decision needs ``CMD``.

Responses
~~~~~~~~~

The answer to an absorbed request is a response frame sent on ``ring_out``:
``HOP`` 0, ``CMD`` with bit 7 set, the status in bits 6:5 and the request's
write bit in bit 0, the request's ``ADDR``, and as ``DATA`` the value read
(for a read with status ``00``) or the request's ``DATA`` otherwise. The
response starts only when no forwarded frame is in progress and is followed
by at least one idle cycle. A chip is busy from the end of a frame that it
executes (an absorbed request or a broadcast write) until the access is done
and its response, if any, has been sent. While busy it drops every new frame,
whole, whether it would absorb or forward it. The host keeps the ring quiet
while a request is outstanding, so this happens only after a protocol error.

With ``clk`` running at 133 MHz and the ``clk`` domain out of reset, the first
byte of the response is driven on ``ring_out_data`` from at most edge
``n+8``, where ``n`` is the ``ring_clk`` edge that sampled the request's
eighth byte. A request that finds the ``clk`` domain in reset (section Reset
of ``clk`` alone) is answered with status ``01`` from the ring domain alone,
with its first byte driven from edge ``n+3``. A request that crossed before
the ring side saw the reset is ended with status ``01`` later, as that section
states.

Broadcast
~~~~~~~~~

A broadcast request (``CMD`` bit 1) is forwarded unchanged and executed by
every chip, whatever its ``HOP``. A broadcast write is done as an addressed
write would be, and no chip answers it. With ``clk`` running at 133 MHz, the
``clk`` domain out of reset and no earlier access still completing, the write
lands in the ``clk`` domain before the ``ring_clk`` edge ``n+3``, where ``n``
is the edge that sampled the eighth byte. An addressed write meets the same
bound. With ``clk`` at 133 MHz the chip is busy after a broadcast write
through edge ``n+4``, so the first byte of the next frame must be sampled at
edge ``n+5`` or later. A broadcast read is forwarded and not executed. A
broadcast that reaches a chip whose ``clk`` domain is in reset, or that
refuses the access, is not executed there, and the host is not told. The host
sees the broadcast frame return at the end of the ring.

Register map
------------

Registers are 32 bits wide at 16-bit word addresses. An address not in the
table answers status ``10``, as does a write to a read-only register. A
refused access has no effect and answers status ``10``. Unused field bits
read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 13 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4A43_0120``
     - [31:16] ``0x4A43``, [15:8] version 1, [7:0] ``CHANNELS``
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``run``, [1] ``coef_set``, [7:4] ``requant_shift``,
       [8] ``track_enable``
   * - ``0x0002``
     - ``STATUS``
     - RO, W1C
     - 0
     - [3:0] ``overflow`` per input (sticky, W1C), [7:4] ``fold_saturated``
       per input (sticky, W1C), [8] ``time_pending``, [9] ``swap_pending``,
       [10] ``running``
   * - ``0x0004``
     - ``TIME_NEXT_HIGH``
     - RW
     - 0
     - [15:0] timestamp bits 47:32 to load
   * - ``0x0005``
     - ``TIME_NEXT_LOW``
     - RW
     - 0
     - [31:0] timestamp bits 31:0 to load, a write arms the load
   * - ``0x0006``
     - ``TIME_HIGH``
     - RO
     - 0
     - [15:0] timestamp bits 47:32 captured by the last read of ``TIME_LOW``
   * - ``0x0007``
     - ``TIME_LOW``
     - RO
     - 0
     - [31:0] timestamp bits 31:0 of the sample being captured
   * - ``0x0008``
     - ``SPECTRUM``
     - RO
     - see text
     - [31:0] index of the spectrum on the stream
   * - ``0x0010``
     - ``COEF_ADDRESS``
     - RW
     - 0
     - [7:0] coefficient word address
   * - ``0x0011``
     - ``COEF_DATA_HIGH``
     - RW
     - 0
     - [15:0] coefficient bits 47:32
   * - ``0x0012``
     - ``COEF_DATA_LOW``
     - RW
     - 0
     - [31:0] coefficient bits 31:0, access reads or writes the word
   * - ``0x0020``
     - ``FOLD_STEP``
     - RW
     - 0
     - [31:0] fold phase step per spectrum, a full pulse period is 2^32
   * - ``0x0021``
     - ``FOLD_PHASE``
     - RW
     - 0
     - [31:0] fold phase of spectrum index 0
   * - ``0x0022``
     - ``TRACK_STEP``
     - RW
     - 0
     - [31:0] tracking step, used as at most ``0x0100_0000``
   * - ``0x0023``
     - ``TRACK_RANGE``
     - RW
     - 0
     - [31:0] tracking range, used as at most ``0x1000_0000``
   * - ``0x0024``
     - ``TRACK_THRESHOLD``
     - RW
     - 0
     - [31:0] dead band of the tracking error
   * - ``0x0025``
     - ``TRACK_TRIM``
     - RO
     - 0
     - [31:0] phase trim, signed
   * - ``0x0026``
     - ``TRACK_ERROR``
     - RO
     - 0
     - [31:0] last tracking error, signed, saturated to 32 bits
   * - ``0x0027``
     - ``FOLD_COUNT_LOW``
     - RO
     - 0
     - [15:0] spectra folded into bin 0, [31:16] into bin 1
   * - ``0x0028``
     - ``FOLD_COUNT_HIGH``
     - RO
     - 0
     - [15:0] spectra folded into bin 2, [31:16] into bin 3
   * - ``0x0029``
     - ``FOLD_ADDRESS``
     - RW
     - 0
     - [7:0] fold word ``{channel, bin}``, [9:8] input
   * - ``0x002A``
     - ``FOLD_DATA_RE``
     - RO
     - 0
     - [31:0] real part captured by the last read of ``FOLD_DATA_IM``
   * - ``0x002B``
     - ``FOLD_DATA_IM``
     - RO
     - 0
     - [31:0] imaginary part, a read reads the fold word
   * - ``0x0030``
     - ``CAL_CONTROL``
     - RW
     - 0
     - [1:0] ``mode``, [12:8] ``align``
   * - ``0x0031``
     - ``INTEGRATION``
     - RW
     - 1024
     - [15:0] spectra per integration (0 counts as 1)
   * - ``0x0032``
     - ``CAL_RANGE``
     - RW
     - ``CHANNELS-1`` in [21:16], 1 in [5:0]
     - [5:0] ``first`` channel, [21:16] ``last`` channel of the fit
   * - ``0x0033``
     - ``CAL_PROBE``
     - RW
     - 0
     - [5:0] channel whose gain and weight are reported
   * - ``0x0034``
     - ``CAL_STATUS``
     - RO
     - 0
     - [2:0] ``state``, [15:8] calibrations completed (modulo 256),
       [16] ``range_error``, 1 while ``CAL_RANGE.last <= CAL_RANGE.first``
   * - ``0x0035``
     - ``CAL_SWAP``
     - RO
     - 0
     - [31:0] spectrum index of the last calibration swap
   * - ``0x0040 + 4i``
     - ``DELAY1`` .. ``DELAY3``
     - RO
     - 0
     - [23:0] phase slope of input ``i`` (1 to 3), signed, 2^-24 turn per
       channel, sign-extended to 32 bits
   * - ``0x0041 + 4i``
     - ``OFFSET1`` .. ``OFFSET3``
     - RO
     - 0
     - [15:0] phase offset of input ``i``, 2^-16 turn
   * - ``0x0042 + 4i``
     - ``GAIN1`` .. ``GAIN3``
     - RO
     - 0
     - [15:0] gain term of input ``i`` at the probe channel
   * - ``0x0043 + 4i``
     - ``WEIGHT1`` .. ``WEIGHT3``
     - RO
     - 0
     - [31:0] weight written for input ``i`` at the probe channel
   * - ``0x0050``
     - ``WT_DATA``
     - RW
     - ``0x4000_0000``
     - [31:0] weight ``{re[15:0], im[15:0]}``, 1.0 is ``0x4000``
   * - ``0x0051``
     - ``WT_COMMAND``
     - RW
     - 0
     - [5:0] channel, [11:8] input mask, [12] ``multiply``, a write issues
       the weight writes
   * - ``0x0052``
     - ``SWAP_SPECTRUM``
     - RW
     - 0
     - [31:0] spectrum index, a write arms a bank swap

The channel fields of ``CAL_RANGE``, ``CAL_PROBE`` and ``WT_COMMAND`` are six
bits wide and hold only ``CHANNEL_BITS`` bits. At 32 channels bit 5 of each of
them is ignored on writes and reads as 0, like every unused bit. ``SPECTRUM``
counts from reset like the timestamp, so its value depends on the time since
reset.

Register details
~~~~~~~~~~~~~~~~

``CONTROL``: ``coef_set`` is taken one ``clk`` edge after the first sample of
each spectrum is captured, so a write that lands by that edge applies to that
spectrum. ``requant_shift`` applies to every spectrum whose ``stream_first``
comes at least 16 cycles after the write lands. A clear of ``run`` stops every
spectrum that has a sample captured at or after the edge at which the write
lands.

``STATUS``: writing 1 to a sticky bit clears it. If the hardware sets a bit in
the cycle in which it is cleared, the bit stays set. ``overflow`` bit ``i`` is
set when partition ``i`` saturated its requantizer on a valid channel.
``fold_saturated`` bit ``i`` is set when an accumulator of input ``i``
saturated. ``running`` is 1 from the first spectrum start after ``run`` is set
until ``run`` is cleared.

``TIME_LOW``: a read returns bits 31:0 of the timestamp of the sample being
captured and copies bits 47:32 into ``TIME_HIGH``. Read ``TIME_LOW`` first.

Coefficient words: the coefficient RAM holds 256 words of 48 bits. A write to
``COEF_DATA_LOW`` writes ``{COEF_DATA_HIGH, data}`` to the word at
``COEF_ADDRESS``. A read of ``COEF_DATA_LOW`` reads that word, returns its
bits 31:0 and loads its bits 47:32 into ``COEF_DATA_HIGH``. Both then add one
to ``COEF_ADDRESS`` (modulo 256), so you can load or dump the RAM with
consecutive accesses. Both are refused while ``CONTROL.run`` is 1. The RAM
is not cleared by reset. The word format is given in the partition document,
section Number formats and rounding.

Fold words: a read of ``FOLD_DATA_IM`` reads the fold word at
``FOLD_ADDRESS``, returns its imaginary part, copies its real part into
``FOLD_DATA_RE`` and adds one to ``FOLD_ADDRESS[7:0]`` (modulo 256, the input
field unchanged). It is refused unless ``CAL_STATUS.state`` is ``IDLE`` or
``DONE``. The word of channel ``c`` and bin ``b`` is at ``c*4 + b``.

Fold counts: ``FOLD_COUNT_LOW`` and ``FOLD_COUNT_HIGH`` count the spectra
folded into each bin by the integration in progress, or by the last one when
none is in progress. A calibration start clears them, and in mode ``11`` so
does the end of each calibration. Read them in mode ``01``, or before the swap
ends a calibration in mode ``11``, to see the counts of a finished
integration.

Weight writes: a write to ``WT_COMMAND`` sends ``WT_DATA`` with the given
channel and ``multiply`` bit to every partition whose bit is set in the input
mask, all in the same cycle. With ``multiply`` 0 the shadow bank word becomes
``WT_DATA``; with ``multiply`` 1 it becomes the active word times
``WT_DATA``, as the partition document defines in section Weights. A write
to ``WT_COMMAND`` is
refused while ``CAL_STATUS.state`` is neither ``IDLE`` nor ``DONE``, or while
``STATUS.swap_pending`` is 1.

Bank swap: a write of ``n`` to ``SWAP_SPECTRUM`` arms a swap so that spectrum
``n`` is the first one on the stream that uses the new bank, in all four
inputs. It is refused while ``CAL_STATUS.state`` is neither ``IDLE`` nor
``DONE``, while ``STATUS.swap_pending`` is 1, and when ``n - SPECTRUM``
(modulo 2^32) is not between 2 and 2^31 - 1, because the swap must be
issued one spectrum ahead. ``SPECTRUM`` is taken in the cycle in which the
write is done.

The top sends the swap to the partitions in the first half of the first
spectrum whose next index ``m`` is at or after ``n``, counted as a signed
32-bit distance (``m - n`` modulo 2^32 below 2^31). Spectrum ``m`` is then the
first one with the new bank. In an unbroken count ``m`` is ``n``, and the
swap is sent in the first half of spectrum ``n - 1``. A timestamp load that
moves the count past ``n`` before the send gives the swap to the first
spectrum that can still take it, and a load that moves the count back makes
the swap wait for ``n``. A move of 2^31 spectra or more is taken as a move
the other way. ``STATUS.swap_pending`` is 1 from the write up to the first
spectrum boundary after the send, which is the cycle in which ``SPECTRUM``
changes to ``m``, and reads 0 from the next cycle. A swap armed while ``run``
is 0 is still issued on time, and the partitions then change banks at the
first spectrum after the next start.

``CAL_CONTROL.mode``: ``00`` off, ``01`` one integration that stops in
``DONE`` with the folds kept, ``10`` one full calibration, ``11``
calibrations back to back. A write with a nonzero ``mode`` while the state is
``IDLE`` or ``DONE`` starts a calibration. It is refused while
``STATUS.swap_pending`` is 1. While a calibration runs you can change
``mode``. The engine reads ``mode`` at the freeze, where ``01`` stops in
``DONE`` and any other value solves, and at the end of each calibration,
where ``11`` goes on and any other value returns to ``IDLE``. A write of mode
``00`` changes no state. ``align`` sets the spectrum grid
for the starts and swaps: they fall on spectrum indices that are multiples of
``2^align``. Give all chips of a station the same ``align``, and they swap
together.

.. list-table:: Calibration states (``CAL_STATUS.state``)
   :header-rows: 1
   :widths: 10 15 75

   * - Code
     - State
     - Meaning
   * - 0
     - ``IDLE``
     - Nothing runs, folds and results kept
   * - 1
     - ``WAIT``
     - Waiting for a valid spectrum on the ``align`` grid
   * - 2
     - ``INTEGRATE``
     - The fold engine accumulates
   * - 3
     - ``SOLVE``
     - The solver reads the folds
   * - 4
     - ``WRITE``
     - The solver writes weights
   * - 5
     - ``SWAP``
     - Waiting for the swap spectrum
   * - 6
     - ``DONE``
     - Integration finished in mode ``01``, folds kept

Calibration sequence
--------------------

A calibration runs the fold RAMs through one fixed sequence: integrate,
freeze, read and solve, write corrections, swap, then clear and integrate
again. The fold engine and the solver never use the RAMs at the same time.

1. Integrate. The integration starts with the first valid spectrum whose
   index is a multiple of ``2^align``. It takes ``INTEGRATION`` valid
   spectra, with ``INTEGRATION`` taken when the folds are cleared at the start
   of the calibration (in mode ``11`` also when the swap of the previous
   calibration is sent), so a write during an integration applies to the next
   one. Each spectrum is folded into the bin given by its fold phase. The
   first spectrum that lands in a bin overwrites (clears) that bin's words,
   and later ones add to them. Bins that no spectrum reached count as zero.
2. Freeze. The fold engine works one cycle ahead of the stream pins. It
   writes its last accumulation and stops three ``clk`` cycles after the
   start of the spectrum that follows the last integrated one, counted at
   the fold engine. The tracking loop then updates ``TRACK_ERROR``, and the
   trim if ``CONTROL.track_enable`` is 1. In mode ``01`` the sequence stops
   here in ``DONE``.
3. Solve. The solver reads all four fold RAMs in parallel and computes each
   input's delay, offset and gains.
4. Write. It writes one weight per channel to each partition with
   ``multiply`` set: the correction for inputs 1 to 3 and unity (``0x4000_0000``)
   for input 0, so that every shadow bank equals its active bank times its
   correction. The writes to one partition are at least 4 cycles apart.
   Solve and write together take exactly ``SOLVE_CYCLES`` ``clk`` cycles,
   counted from the first cycle after the freeze (the first cycle in state
   ``SOLVE``) up to and including the cycle in which the writes end:
   ``SOLVE_CYCLES = 244*CHANNELS + 193*R + 197``, where ``R`` is the number of
   channels from ``CAL_RANGE.first`` to ``CAL_RANGE.last``. With the reset
   range (``R = CHANNELS - 1``) this is 13,988 cycles at 32 channels and
   27,972 at 64 channels.
5. Swap. The swap spectrum ``n`` is the smallest multiple of ``2^align`` that
   is at least ``SPECTRUM + 2``, with ``SPECTRUM`` taken in the cycle in which
   the writes end. The state changes to ``SWAP`` three cycles later, and
   ``STATUS.swap_pending`` is set one cycle after that. The swap is sent to
   the partitions by the rule of a ``SWAP_SPECTRUM`` swap (see Register
   details), in the first half of spectrum ``n - 1``, or after a load that
   moved the count past ``n``, in the first half of the spectrum before the
   first one that can still take it. The calibration leaves ``SWAP``, counts
   as completed and sets ``CAL_SWAP`` to ``n`` when it sends the swap, and
   ``swap_pending`` ends at the next spectrum boundary after the send. The
   spectrum after the send (spectrum ``n`` in an unbroken count) is the first
   one on the stream with the new weights, in all four inputs.
6. Clear and integrate again. In mode ``11`` the next integration starts with
   the spectrum after the send, if it is valid and on the grid, or else with
   the next valid spectrum on the grid.

The pause, in which no spectrum is folded, runs from the spectrum after the
last integrated one (``L + 1``) to spectrum ``n - 1``. Because the freeze and
the solve are tied to the spectrum boundaries, ``n`` follows from ``L``
alone: ``n`` is the smallest multiple of ``2^align`` that is at least
``L + 3 + floor((SOLVE_CYCLES + 3) / BRANCHES)``. With ``align`` 0 the pause
is ``2 + floor((SOLVE_CYCLES + 3) / BRANCHES)`` spectra, 220 spectra with the
reset range at either channel count. A larger ``align`` adds up to
``2^align - 1`` spectra. In mode ``11`` a calibration therefore repeats every
``INTEGRATION`` plus pause spectra, as long as every spectrum is valid.

The fold phase of spectrum ``n`` is
``(FOLD_PHASE + n * FOLD_STEP + TRACK_TRIM) mod 2^32`` and its bin is
phase bits 31:30. The pulse is taken to be on in bins 0 and 1 and off in bins
2 and 3. The solver uses the folds of bins 0 and 1 minus those of bins 2 and
3. The tracking loop compares the power of input 0 in the bins either side
of each pulse edge. The calibration document gives every step of the fold,
the tracking loop and the solver, with the rounding of each.

The solver updates ``DELAYi`` at the end of its slope step, ``OFFSETi`` at
the end of its offset step, and ``GAINi`` and ``WEIGHTi`` when it writes the
probe channel. All are final when the state leaves ``WRITE``.
After the solve the fold RAMs no longer hold the folds (the solver keeps its
intermediate values in them), so read the folds in mode ``01``. Stopping
``run`` during an integration leaves the spectra folded so far, and the
integration goes on with the valid spectra after the next start.

Do not write ``CAL_RANGE``, ``CAL_PROBE`` or ``CAL_CONTROL.align`` while the
state is ``SOLVE`` or ``WRITE``. A write then leaves the results of that
calibration undefined.

Resets of one domain
--------------------

``rst_n`` resets the ``clk`` domain and the four partitions. ``ring_rst_n``
resets the ring domain. Each is asserted asynchronously and released
synchronously to its own clock by the top's reset synchronizers, two clock
edges after the port rises. Either can be asserted alone. In test mode both
synchronizers are bypassed.

Reset of ``clk`` alone
~~~~~~~~~~~~~~~~~~~~~~

Every ``clk``-domain register returns to its reset value, so ``run`` is 0 and
the stream stops. ``stream_valid`` and ``stream_first`` go low as soon as
``rst_n`` is asserted, before the next ``clk`` edge. The calibration returns to ``IDLE``,
the trim to 0, and the timestamp counts from 0 again. The partitions sweep
zeros through their two-port RAMs and unity into both weight banks, taking
``INIT_CYCLES`` (256) cycles from the release. The coefficient RAM and the
fold RAMs keep their contents.

The ring goes on forwarding frames. The reset state of the ``clk`` domain
reaches the ring side through a two-stage synchronizer on ``ring_clk``. The
``clk`` domain's reset clears its first stage asynchronously, however short
the pulse. The second stage is reset only by the ring domain's reset, changes
only at ``ring_clk`` edges and alone feeds the ring side. The ring domain
therefore sees the ``clk`` domain as in reset from the first ``ring_clk``
edge after ``rst_n`` is asserted (or the second, when the assertion comes
close to the first) until ``INIT_CYCLES + 1`` ``clk`` cycles after the
release, plus two or three ``ring_clk`` cycles for the synchronizer. During
that time:

- an addressed request is answered with status ``01`` and not done, and no
  request crosses to the ``clk`` domain;
- a broadcast is forwarded and not executed;
- an access that had already crossed and was waiting for its acknowledge is
  ended with status ``01`` at the ``ring_clk`` edge after the one at which
  the ring side first sees the reset, and its request is dropped. Such an
  access may have been done just before the reset. Every register it could
  have written is back at its reset value, except a coefficient word, which
  may hold either the old or the new value.

A new request reads the reset state in the cycle that follows edge ``n+1``,
where ``n`` is the ``ring_clk`` edge that sampled its eighth byte, and it
reads the value that the second stage took at edge ``n+1``. The request is
answered with status ``01`` (first byte from edge ``n+3``) when ``rst_n`` was
asserted before edge ``n+1``. When ``rst_n`` is asserted after edge ``n+1``,
the request crosses at edge ``n+2``, and a reset before its acknowledge ends
it as an access that had already crossed. An assertion close to edge ``n+1``
can be taken either way.

The status and data of the acknowledge have no reset. An access whose
acknowledge the ring side has seen before it sees the reset is therefore
answered with the status and data of the ``clk`` side.

The ``clk`` side acts only on a request edge that it sees after its own reset,
so a request left high through the reset is never executed. The first access
after the ``clk`` domain is seen out of reset is executed normally.

Reset of ``ring_clk`` alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the ring domain is in reset, no frame is accepted or forwarded.
``ring_out_frame`` and ``ring_out_data`` go low at the first ``ring_clk``
edge after ``ring_rst_n`` falls, and stay low until the release.
They are reset synchronously, so they never change between clock edges. The
domain leaves reset at the second ``ring_clk`` edge after ``ring_rst_n``
rises. A frame whose first byte is sampled at or before that edge is dropped
whole, and a frame whose first byte is sampled at any later edge, the next one
included, is accepted.

The ``clk`` domain is not affected: spectra, calibration and registers go on.
An access that had crossed to the ``clk`` domain may or may not be done, and
its response is lost. The access's address, data and write bit have no reset,
so a ring reset never changes them while the ``clk`` side takes them. The ring
side waits for the ``clk`` side to drop its acknowledge before it raises the
next request, so the next access is never completed with the old access's
status.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Weight write against weight read in a partition
     - Writes go to the shadow bank and reads use the active bank, so a weight
       write never changes a spectrum before the next swap. The top issues no
       weight write while a swap is pending (``WT_COMMAND`` is refused), so
       every write lands before or after the whole swap.
   * - Ring weight writes against solver writes
     - The ring's writes are refused from the start of a calibration until it
       is ``IDLE`` or ``DONE`` again, so the partitions' weight ports have
       one master at a time.
   * - Ring against coefficient reads
     - The coefficient RAM is read for the spectra only while ``run`` is 1,
       and the ring's coefficient accesses are refused then, so they never
       meet.
   * - Ring fold reads against fold engine and solver
     - Refused unless the state is ``IDLE`` or ``DONE``, when neither uses
       the RAMs.
   * - Solver against fold engine
     - The sequence above gives the RAMs to one of them at a time, and the
       order is fixed.
   * - Fold engine read against write of one address
     - The fold RAMs have one port. The fold engine reads on the cycles that
       carry a channel and writes each sum three cycles after its read, on a
       cycle that carries no channel. A word is read once per spectrum, so its
       write lands ``BRANCHES - 3`` cycles before its next read.
   * - Two-port read and write of one address
     - The top has no two-port RAM. In the partitions the two are never on
       one address in one cycle, as the partition document states for its
       RAM wrappers.
   * - Register write against a hardware update
     - The hardware update wins for sticky status bits. Result and trim
       registers are read only.
   * - ``TIME_NEXT_LOW`` write against a ``pps`` edge
     - With the first high ``pps`` captured at edge ``W`` and the load at edge
       ``W+1``, a write that lands at edge ``W-1`` or earlier is loaded by that
       edge. A write that lands at edge ``W`` is loaded by it when a load was
       already armed, and then nothing stays armed. With no load armed before
       it, the write waits for the next rising edge. A write that lands at
       edge ``W+1`` or later arms a load for the next rising edge, and a load
       armed before it is loaded at edge ``W+1`` with the previous
       ``TIME_NEXT``.
   * - ``TIME_NEXT_HIGH`` write against the ``pps`` edge that loads
     - The edge loads the old or the new high word, and the write arms
       nothing. The order is free.
   * - ``CONTROL.run`` write against a ``pps`` edge with a load armed
     - The edge loads if it sees ``run`` 0, and otherwise the load stays
       armed. The order is free.
   * - ``CAL_CONTROL`` start against the first channel of a spectrum on the
       ``align`` grid
     - The integration starts with that spectrum or with the next one on the
       grid, and folds each spectrum whole.
   * - Two swaps
     - Only one swap can be pending, the second is refused.

Test mode
---------

With ``test_mode`` high the top's ``clk`` and ``ring_clk`` flops are clocked
by group 0's test clock, each partition takes its group's clock on its
``test_clk`` pin, and the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` act directly. In shift (``scan_en`` high) ``tck`` is divided by
five into shift clocks 10 ns apart. Group 0 is clocked first and group 4 last
in each 50 ns cycle. Each shift clock is a pulse inside the high phase of
``tck``. While ``scan_en`` is low, every falling edge of ``tck`` resets the
divider to group 0, so every shift, also one after a capture, starts with
group 0. In capture (``scan_en`` low) every group gets ``tck``. The SRAM
clocks are stopped while ``scan_en`` is high.
