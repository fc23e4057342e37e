Channelizer partition
=====================

The partition ``channelizer`` turns one 8-bit ADC stream into ``CHANNELS``
complex channels. It is hardened once and placed four times. A four-tap
polyphase filter (``pfb``) feeds a streaming FFT of ``2*CHANNELS`` points
(``fft``). Each kept bin is multiplied by a complex weight and requantized to
8+8 bits (``weight``). One spectrum takes ``2*CHANNELS`` cycles, and its
channels leave on alternate cycles.

The partition holds three RAMs, each behind its wrapper.

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Use
   * - ``u_pfb.u_history_memory``
     - ``sram_2p_256x32``
     - Last three samples of each filter branch
   * - ``u_fft.g_stage[1].g_memory.u_stage.u_delay_memory``
     - ``sram_2p_256x32``
     - Feedback delay of the first FFT stage (``CHANNELS`` words)
   * - ``u_weight.u_weight_memory``
     - ``sram_1p_256x32``
     - Weights, two banks

Every wrapper registers the request and the read data. A request presented in
the cycle before edge E is captured at E, the macro acts at E+1, and the read
data is in the wrapper's output register after E+2, so a read takes three
cycles from request to data (``MEMORY_LATENCY``). The two-port wrapper
asserts in simulation that no read and write of one address are presented in
the same cycle.

All parameters come from ``jacksmelt_pkg``. ``CHANNELS`` is 64 or 32, and
every width that depends on it follows ``$clog2(CHANNELS)``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Sample clock, 7.518 ns
   * - ``test_clk``
     - in
     - 1
     - Test clock of the partition's scan group
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, low active, released synchronously by the top
   * - ``test_mode``
     - in
     - 1
     - Selects ``test_clk`` at the root clock mux
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also stops the RAM clocks
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs, connected by the flow
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, 0 in the RTL
   * - ``adc_sample``
     - in
     - 8
     - ADC sample, two's complement
   * - ``coef_word``
     - in
     - 48
     - Four 12-bit filter taps of the sample's branch
   * - ``spectrum_start``
     - in
     - 1
     - Marks the sample and coefficient word of branch 0
   * - ``run``
     - in
     - 1
     - Channelizer running
   * - ``requant_shift``
     - in
     - 4
     - Requantizer shift, 0 to 15
   * - ``wt_valid``
     - in
     - 1
     - Weight write request, one cycle
   * - ``wt_multiply``
     - in
     - 1
     - Multiply the active weight by ``wt_data`` instead of storing it
   * - ``wt_channel``
     - in
     - ``CHANNEL_BITS``
     - Channel of the weight write
   * - ``wt_data``
     - in
     - 32
     - Weight {re[15:0], im[15:0]}
   * - ``bank_swap``
     - in
     - 1
     - Swap the active and shadow banks, one cycle
   * - ``chan_valid``
     - out
     - 1
     - ``chan_data`` carries a channel
   * - ``chan_first``
     - out
     - 1
     - First channel of a spectrum
   * - ``chan_data``
     - out
     - 16
     - Channel {re[7:0], im[7:0]}, 0 when ``chan_valid`` is low
   * - ``overflow``
     - out
     - 1
     - The requantizer clamped this channel

Every input except ``clk``, ``test_clk``, ``rst_n``, ``test_mode`` and
``scan_en`` goes straight into a register, and every output comes from a
register. ``wt_multiply``, ``wt_channel`` and ``wt_data`` are captured only in
a cycle with ``wt_valid`` high.

Clocks and reset
----------------

The partition runs on one clock, the output of ``clock_mux`` that selects
``test_clk`` while ``test_mode`` is high. The RAM clocks pass through
``clock_gate`` cells that stop them while ``scan_en`` is high.

Control registers have an asynchronous reset from ``rst_n``. Data path
registers (filter products, FFT delay lines, multiplier stages) have none.
The outputs reset to 0.

In this document cycle 0 is the cycle that begins at the ``clk`` edge where
``rst_n`` rises. In cycles 0 to 255 the partition writes zeros into every
word of both two-port RAMs and unity (``0x4000_0000``) into every word of the
weight RAM, all three at once (``INIT_CYCLES`` = 256). You must not request a
weight write or raise ``run`` before cycle ``INIT_CYCLES``. A weight write
during the sweep is asserted in simulation.

Spectra and chan_valid
----------------------

The top raises ``spectrum_start`` with branch 0 of every spectrum, every
``2*CHANNELS`` cycles while ``run`` is high. The partition counts branches
from each start and keeps counting when no start comes, so the count wraps
every ``2*CHANNELS`` cycles on its own. A start that comes exactly when the
count wraps is regular. Any other start is irregular.

A spectrum is valid when all of the following hold:

* its start is the fourth or a later regular start since ``run`` rose, so
  all four filter taps hold samples taken since then,
* ``run`` was high at every one of its ``2*CHANNELS`` samples,
* no start was missing in the meantime (the count wrapped without a start
  while ``run`` was high, which begins the count again).

The channels of a valid spectrum leave with ``chan_valid`` high. Those of any
other spectrum leave as zeros with ``chan_valid`` low. An irregular start
begins a new count, and it also drops every spectrum still in the pipeline,
including one whose channels are leaving at that moment. A restart of ``run``
at the same start phase is regular, so spectra finished before ``run`` fell
still leave normally.

``chan_first`` of a valid spectrum comes exactly ``CHAN_LATENCY`` cycles after
its ``spectrum_start`` at the pins (151 cycles at 64 channels, 83 at 32).

Output order
------------

Output cycle t of a spectrum (t = 0 with ``chan_first``) carries FFT bin
bitrev(t) over ``BRANCH_BITS`` bits. The bins 0 to ``CHANNELS - 1`` fall on
the even cycles, which are the ones with ``chan_valid`` high. The other bins
are dropped. The k-th valid cycle of a spectrum (cycle 2k) carries channel
bitrev(k) over ``CHANNEL_BITS`` bits.

Number formats and rounding
---------------------------

Right shifts are arithmetic (floor) everywhere.

Polyphase filter
~~~~~~~~~~~~~~~~

Tap k of ``coef_word`` is bits [12k+11:12k], a signed 12-bit value with
1.0 = 2048. Tap 0 multiplies the newest sample of the branch, and tap k the
sample of the same branch ``2*CHANNELS*k`` cycles older. The sum s of the four
8x12 products is exact (22 bits), and the FFT input is real part
(s + 32) >>> 6 and imaginary part 0. It fits 16 bits without saturation.

FFT
~~~

The FFT is a radix-2^2 single-delay-feedback pipeline of ``BRANCH_BITS``
stages, decimation in frequency, natural order in and bit-reversed order out.
Stage s (counted from 1) has a feedback delay of ``2*CHANNELS`` >> s words.
Odd stages are type I and even stages type II. A twiddle multiplier follows
every even stage except the last stage.

.. list-table:: Stages at 64 channels
   :header-rows: 1

   * - Stage
     - Delay
     - Type
     - Followed by
   * - 1
     - 64 (RAM)
     - I
     -
   * - 2
     - 32
     - II
     - W128 multiplier
   * - 3
     - 16
     - I
     -
   * - 4
     - 8
     - II
     - W32 multiplier
   * - 5
     - 4
     - I
     -
   * - 6
     - 2
     - II
     - W8 multiplier
   * - 7
     - 1
     - I
     -

At 32 channels there are six stages with delays 32 to 1, followed by W64 and
W16 multipliers after stages 2 and 4.

Within a stage of delay D the data are taken in blocks of 2D positions. For
position n of the first half and b the value D positions later, the stage
forms (a + b) >>> 1 at position n and (a - b) >>> 1 at position n + D, where a
is the value at position n. In a type II stage b is first multiplied by -j
when it lies in the second half of a block of 4D positions. The rotation is
exact because it is done inside the 17-bit sum, before the halving. Every
butterfly output fits 16 bits.

The twiddle multiplier after stage 2p works on blocks of M =
``2*CHANNELS`` >> (2p - 2) positions. Within a block, position j = k1*M/2 +
k2*M/4 + n3 gets the factor W_M^(n3*(k1 + 2*k2)). All factors are read from
one table of W_128^e, using e = (128/M) * n3 * (k1 + 2*k2). The table holds
c(m) = floor(16384 * cos(2*pi*m/128) + 0.5) for m = 0 to 32, and with
e = 32q + r (r from 0 to 31) it gives W_128^e as follows.

.. list-table::
   :header-rows: 1

   * - Quadrant q
     - Real part
     - Imaginary part
   * - 0
     - c(r)
     - -c(32 - r)
   * - 1
     - -c(32 - r)
     - -c(r)
   * - 2
     - -c(r)
     - c(32 - r)
   * - 3
     - c(32 - r)
     - c(r)

Each part of the twiddle product x*W is sat16((P + 8192) >>> 14), where P is
the exact sum of the two real products. The W8 multiplier at 64 channels is
built from additions (W8^1 and W8^3 use c(16) = 11585), but its results are
those of this rule.

Output cycle t of a spectrum then carries X[bitrev(t)] / (2*CHANNELS), with
the roundings above.

Weight and requantizer
~~~~~~~~~~~~~~~~~~~~~~

A weight is two signed 16-bit values with 1.0 = 16384. For bin x and weight w
the exact complex product p = x*w is formed, and each part becomes
sat127((p + 2^(13 + shift)) >>> (14 + shift)), where the saturation is
symmetric to plus and minus 127. ``overflow`` is high on a valid cycle in
which either part was clamped.

Weights
-------

Bank b of the weight RAM holds channel c at word 128*b + c. Bank 0 is active
after reset. The RAM reads the active weight of a kept bin on the even
output cycles and serves weight writes on the odd ones.

A weight write always goes to the shadow bank. A plain write stores
``wt_data``. A write with ``wt_multiply`` set stores
sat16((active[c] * ``wt_data`` + 8192) >>> 14) for each part, the twiddle
rounding, where active[c] is read from the bank that is active when the
write is issued. The partition computes it with the weight multiplier in an
odd cycle. A plain write takes the same path, multiplied by unity, so every
write has the same timing and writes are done in the order requested.

Timing of a write requested with ``wt_valid`` in cycle c:

* the request waits for the next read slot, one odd cycle in four, at most
  four cycles,
* the active weight is read in that slot, and the result is written six
  cycles later,
* the write reaches the RAM at most ``WEIGHT_WRITE_LATENCY`` = 10 cycles
  after c.

Requests must be at least ``WEIGHT_WRITE_SPACING`` = 4 cycles apart. A
request that comes while the previous one is still waiting for its slot is
lost, and this is asserted in simulation.

Bank swap and shift
~~~~~~~~~~~~~~~~~~~

The active bank flips when the frame boundary reaches the weight RAM read,
the cycle before the read for output cycle 0 of a spectrum. A ``bank_swap``
pulse at the pins in cycle c therefore applies to the first spectrum whose
``chan_first`` cycle is c + ``SWAP_LEAD`` or later (``SWAP_LEAD`` = 9), and
every spectrum is weighted by one bank. Spectra that are not valid still pass
the boundary, so count them when you time a swap. Several pulses before one
boundary give one flip.

``requant_shift`` is taken at the same point, once per spectrum. The spectrum
whose ``chan_first`` is in cycle f uses the value at the pins in cycle
f - ``SWAP_LEAD``.

A write requested at least ``WEIGHT_WRITE_LATENCY - 1`` = 9 cycles before a
``bank_swap`` pulse is in the bank that the swap makes active. A write
requested from 8 cycles before the pulse until the ``chan_first`` cycle of the
swapped spectrum can land in either bank, so you should not make one.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Constant
     - 64 channels
     - 32 channels
     - Meaning
   * - ``INIT_CYCLES``
     - 256
     - 256
     - Length of the reset sweep
   * - ``PFB_LATENCY``
     - 3
     - 3
     - Input register to FFT input register
   * - ``FFT_LATENCY``
     - 143
     - 75
     - FFT input register to output register of bin position 0
   * - ``WEIGHT_LATENCY``
     - 4
     - 4
     - FFT output register to ``chan_data``
   * - ``CHAN_LATENCY``
     - 151
     - 83
     - ``spectrum_start`` to ``chan_first``, both at the pins
   * - ``WEIGHT_READ_LEAD``
     - 7
     - 7
     - Weight read request of output cycle 0 to ``chan_first``
   * - ``SWAP_LEAD``
     - 9
     - 9
     - ``bank_swap`` or ``requant_shift`` at the pins to ``chan_first``
   * - ``WEIGHT_WRITE_LATENCY``
     - 10
     - 10
     - ``wt_valid`` at the pins to the weight RAM write, at most

``FFT_LATENCY`` is 2*``CHANNELS`` - 1 + ``BRANCH_BITS`` + 3 *
``TWIDDLE_STAGES``. Each stage adds its delay and one output register, and
each twiddle multiplier adds three register stages.

Reference model
---------------

``model/channelizer.py`` is the bit-exact model of the partition. Its
functions ``pfb_output``, ``fft``, ``requantize``, ``weight_update`` and
``twiddle`` give the arithmetic above, and ``spectrum`` computes the channels
of one valid spectrum from its samples, coefficient words, weights and shift.
``channel_order`` gives the order in which the channels leave. The class
``Channelizer`` takes the input pins one cycle at a time, with cycle 0 as
defined above, and returns the output pins of that cycle. It raises
``ModelError`` when the stimulus breaks a rule of this document.

Unit bench
----------

``tests/channelizer_unit/run.sh CHANNELS SEED`` writes vectors with the model,
builds the RTL with Verilator and compares every output pin in every cycle.
The vectors cover noise with two tones, full-scale saturation with full-range
coefficients, plain and multiplied weight writes, bank swaps and shift changes
at both edges of ``SWAP_LEAD``, a restart of ``run`` at the same phase and one
at a new phase, and a spurious start while running. Run it from the
repository root. It builds under ``build/chan`` and ends with ``UNIT PASS`` or
``UNIT FAIL``.
