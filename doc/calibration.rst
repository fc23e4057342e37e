Jacksmelt-CHN calibration arithmetic
====================================

The calibration of Jacksmelt-CHN measures each input against input 0 while a
switched noise pulse is injected into all four inputs. The fold engine
correlates every channel of inputs 0 to 3 with input 0 and sorts the spectra
into four phase bins of the pulse. The fold-phase generator gives each
spectrum its bin from the station timestamp and trims that phase with a
tracking loop. The solver turns the folds of the bins where the pulse is on,
minus those where it is off, into a delay, an offset and a gain for each
channel of inputs 1 to 3, and writes the corrections into the partitions'
shadow weight banks. This document gives every step with its widths and its
rounding, so that you can reproduce the results to the bit. The module
``top`` of the Python reference model follows it step for step. The registers
and the sequence of a calibration are given in the interface document,
*Jacksmelt-CHN interface*, sections Register map and Calibration sequence.

Throughout, ``>>`` is an arithmetic shift to the right (rounding towards minus
infinity), ``wrap(x, n)`` reduces ``x`` to an ``n``-bit two's complement
number, and angles are binary angles in which one full turn is 2^16 (16-bit
angles) or 2^24 (24-bit phases).

Fold engine
-----------

The fold engine takes the channel outputs of the four partitions one cycle
after the partition pins. It has its own register stage for them, in
parallel with the first stream register stage, so the stream and the fold
engine each drive only their own logic.
For channel ``c`` of a spectrum folded into bin ``b``, with ``X_i = a + jb``
the 8+8-bit output of input ``i`` and ``X_0 = c0 + j d0`` that of input 0, it
forms

.. math::

   P_i = X_i \cdot \overline{X_0}, \qquad
   \mathrm{re}\,P_i = a\,c_0 + b\,d_0, \qquad
   \mathrm{im}\,P_i = b\,c_0 - a\,d_0 .

Each part is a 17-bit signed value. The requantizer saturates to plus and
minus 127, so no product overflows. Input 0 gives its power, with a zero
imaginary part.

Fold RAM ``i`` holds the sums of ``P_i``. The word of channel ``c`` and bin
``b`` is at address ``c*4 + b`` and holds the real part in bits 63:32 and the
imaginary part in bits 31:0, each a signed 32-bit number. The first spectrum
of an integration that lands in bin ``b`` writes ``P_i`` itself (sign-extended)
to the words of that bin, and every later one adds to them. Each addition
saturates to the 32-bit range and then sets the input's ``fold_saturated``
flag. A bin that no spectrum reached keeps old words, which the solver reads
as zero.

With a 16-bit ``INTEGRATION`` the saturation can never be reached. Each part
of ``P_i`` is at most 2 x 127^2 = 32,258 in magnitude, and an integration
folds at most 65,535 spectra, all of them possibly into one bin, so a sum
stays within plus and minus 2,114,028,030, below 2^31. The saturation and its
flag are kept because the specification asks for them (section Top units),
so ``fold_saturated`` reads 0 in every integration.

Because channels arrive on alternate cycles, the fold engine reads the word
of a channel in the cycle that carries it and writes the new sum three cycles
later, on a cycle that carries no channel. The RAM wrapper registers the read
data and the write request, so the two 32-bit additions with saturation and
the clear select have exactly one cycle. Each addition adds the low 17 bits
first and picks the high 15 bits from the total, its increment or its
decrement, so its carry chain is 17 bits long. Each input has one pair of
8x8 multipliers. In the cycle that carries the channel in the fold engine's
register stage they form ``a c0`` and ``b d0``, and in the next cycle
``b c0`` and ``a d0``. Each product is registered, and the sum or the
difference of a pair is registered in the cycle after it, so both parts are
ready with the read data.

For the tracking loop the fold engine also sums the power of input 0,
``re P_0``, over every folded channel and spectrum into one 40-bit counter per
bin (``P0`` to ``P3`` below), and counts the spectra folded into each bin
(``FOLD_COUNT_LOW`` and ``FOLD_COUNT_HIGH``). An integration clears both.

Fold phase
----------

The fold phase of the spectrum with index ``n`` (the spectrum whose first
sample has the timestamp ``n*BRANCHES``, taken modulo 2^32) is

.. math::

   \varphi(n) = \left(\mathrm{FOLD\_PHASE} + (n \cdot \mathrm{FOLD\_STEP} \bmod 2^{32})
   + \mathrm{TRACK\_TRIM}\right) \bmod 2^{32}

and its bin is bits 31:30 of ``φ(n)``. ``FOLD_STEP`` is the pulse frequency in
turns per spectrum, scaled by 2^32. The pulse is taken to be on in bins 0 and
1, the first half of its period, and off in bins 2 and 3.

The phase is computed afresh for every spectrum, so it follows the timestamp
and any register write without a resynchronization. When the first channel of
spectrum ``n`` reaches the fold engine, a shift-and-add multiplier starts on
``(n + 1) * FOLD_STEP``. It starts from ``FOLD_STEP`` and adds
``n * FOLD_STEP`` one bit of ``n`` a cycle for 32 cycles, then adds
``FOLD_PHASE`` and the trim. Its adder is split at bit 16, and the high half
adds the low half's carry one cycle later. ``FOLD_STEP`` is taken in the
first cycle of the spectrum, ``FOLD_PHASE`` 32 cycles later and the trim 33
cycles later, the phase is ready 36 cycles after the start, and the bin is
taken over at the next spectrum boundary. A register write or a trim update
therefore applies to the spectra whose computation takes the value after it.

Tracking loop
~~~~~~~~~~~~~

After every integration the loop forms the error

.. math::

   e = (P_0 + P_3) - (P_1 + P_2)

from the bin powers of input 0. If the fold phase runs ahead of the pulse, bin
0 starts before the pulse rises and bin 2 still sees its end, so ``e`` falls,
and the trim must shrink.

1. ``s = min(TRACK_STEP, 0x0100_0000)`` and
   ``r = min(TRACK_RANGE, 0x1000_0000)``, both unsigned.
2. If ``e > TRACK_THRESHOLD``, ``t = trim + s``. If
   ``e < -TRACK_THRESHOLD``, ``t = trim - s``. Otherwise ``t = trim``.
   ``TRACK_THRESHOLD`` is read as unsigned.
3. If ``CONTROL.track_enable`` is 1, the new trim is ``t`` clamped to
   ``[-r, r]``. Otherwise the trim is left unchanged.
4. ``TRACK_ERROR`` takes ``e`` saturated to 32 signed bits, whether or not the
   loop is enabled.

The step is at most 1/256 turn and the range at most 1/16 turn, so a wrong
lock can never move a bin boundary by more than a quarter of a bin. The loop
steps one 43-bit adder through its eight additions. Each takes three cycles,
one to register the operands, one for the low 22 bits and one for the high
21 bits, so ``TRACK_ERROR`` is written 16 cycles after the freeze and the
trim 26 cycles after it. Both come before the fold phase of the next
spectrum takes the trim.

Solver
------

The solver runs once per calibration on the frozen folds. It has one CORDIC
and one divider, and it uses the fold RAMs to keep its values between its
four steps. ``first`` and ``last`` are the fields of ``CAL_RANGE``. A channel
is in the fit range when ``first <= c <= last``.

CORDIC
~~~~~~

The CORDIC works on 20-bit signed ``x`` and ``y`` and an 18-bit signed angle
``z``, in 15 steps ``k = 0`` to 14 with the arctangent table

.. list-table::
   :header-rows: 1

   * - ``k``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - ``atan(2^-k)``
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1

in 16-bit angle units (rounded to the nearest).

Vectoring finds the angle and magnitude of ``(x, y)``. If ``x < 0`` the vector
is negated and ``z`` starts at 32768, otherwise at 0. Each step turns the
vector clockwise when ``y >= 0`` (``x += y >> k``, ``y -= x >> k``,
``z += atan``) and counterclockwise otherwise (``x -= y >> k``,
``y += x >> k``, ``z -= atan``), with both updates taken from the values
before the step. The angle is ``z`` modulo 2^16 and the magnitude is the
final ``x``, which carries the CORDIC gain ``K = 1.64676``. A zero vector
keeps ``z`` at 0, so its angle is 0.

One operation takes 33 cycles from its start: one cycle takes the operands,
one turns the vector into the right half plane, and each step takes two
cycles, the shifts in the first and the additions in the second.

Rotation turns ``(x, y)`` by a 16-bit angle ``a``. If ``a``, read as signed,
is at least 16384 or below -16384, the vector is negated and ``z`` starts at
``a`` with its top bit inverted (read as signed), otherwise at ``a``. Each
step turns counterclockwise when ``z >= 0`` (``x -= y >> k``,
``y += x >> k``, ``z -= atan``) and clockwise otherwise. The result carries
the gain ``K``.

Divider
~~~~~~~

The divider is a restoring divider that gives ``floor(N / D)`` for
``0 <= N < 2^29`` and ``0 < D < 2^18``, one quotient bit a cycle for 29
cycles.

Step A: on minus off, angle and magnitude
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every channel ``c`` from 0 to ``CHANNELS - 1``:

1. For each input ``i`` and each part, form the 34-bit sum
   ``D_i = A_i(c, 0) + A_i(c, 1) - A_i(c, 2) - A_i(c, 3)``, where
   ``A_i(c, b)`` is the fold word, or zero when no spectrum reached bin ``b``.
2. Find the shift ``s``: OR together, over the eight parts, each part with
   its bits inverted when it is negative. ``s`` is the bit length of that OR
   minus 15, or 0 if that is negative. Every part then fits 16 signed bits
   after ``>> s``, and all four inputs of the channel share the same ``s``.
3. ``R0 = re(D_0) >> s``, the reference power of input 0.
4. For ``i`` from 1 to 3, vector ``(re(D_i) >> s, im(D_i) >> s)``. This gives
   the angle ``θ_i(c)`` and the magnitude ``M_i(c)`` (18 bits, with the gain
   ``K``).
5. For ``i`` from 1 to 3, if ``first < c <= last``, add
   ``wrap(θ_i(c) - θ_i(c - 1), 16)`` to the 22-bit slope sum ``S_i``.
6. Write word ``c*4`` of each fold RAM: ``{R0, 0}`` in RAM 0 (``R0``
   sign-extended in bits 63:32) and ``{M_i, 0, θ_i}`` in RAM ``i`` (``M_i`` in
   bits 49:32, ``θ_i`` in bits 15:0).

Step B: delay
~~~~~~~~~~~~~

With ``n = last - first``, for ``i`` from 1 to 3:

.. math::

   \mathrm{DELAY}_i = \operatorname{sign}(S_i)\,
   \left\lfloor \frac{|S_i| \cdot 2^8}{n} \right\rfloor

a 24-bit slope in 2^-24 turn per channel. If ``last <= first``, every delay
is 0. ``CAL_STATUS.range_error`` is 1 while
``CAL_RANGE.last <= CAL_RANGE.first``. A delay of ``τ`` samples on input
``i`` (input ``i`` late) gives a slope of ``-τ / BRANCHES`` turn per channel,
so

.. math::

   \tau = -\mathrm{DELAY}_i \cdot \mathrm{BRANCHES} / 2^{24}

samples. Delays of up to ``CHANNELS`` samples either way are unambiguous.

Step C: offset
~~~~~~~~~~~~~~

The model phase of input ``i`` at channel ``c`` is the 24-bit
``m_i(c) = c * DELAY_i`` modulo 2^24, and its 16-bit angle is
``ang(m) = ((m + 128) mod 2^24) >> 8``. For every channel in the fit range
and each ``i`` from 1 to 3, the solver rotates ``(M_i(c), 0)`` by
``θ_i(c) - ang(m_i(c))`` (modulo 2^16) and adds the result to a 25-bit sum
``(U_i, W_i)``. It then finds the shift of ``(U_i, W_i)`` as in step A and
vectors the shifted pair. The angle is ``OFFSET_i``. The offset is thus the
angle of the magnitude-weighted mean of the residual phasors.

Step D: weights
~~~~~~~~~~~~~~~

The model phase now includes the offset:
``m_i(c) = (c * DELAY_i + OFFSET_i * 2^8) mod 2^24``. For every channel ``c``
from 0 to ``CHANNELS - 1``:

1. Input 0 gets the unity word ``0x4000_0000``.
2. For ``i`` from 1 to 3, the gain term ``g`` is 9949 when ``c`` is outside
   the fit range, when ``R0 <= 0`` or when ``M_i(c) = 0``. Otherwise it is
   ``min(floor(R0 * 2^14 / M_i(c)), 19897)``.
3. Rotate ``(g, 0)`` by ``-ang(m_i(c))`` modulo 2^16. Each part of the result
   saturated to plus and minus 32767 gives the weight
   ``{re[15:0], im[15:0]}``, written to partition ``i`` at channel ``c`` with
   ``wt_multiply`` set.

9949 is ``round(2^14 / K)``, so ``g = 9949`` gives a unit weight after the
rotation, and 19897 is the largest term whose rotated parts stay within 16
bits. Because ``M_i`` carries the gain ``K`` and ``R0`` does not, the weight
magnitude is ``R0 / |D_i|``, which is ``|g_0| / |g_i|`` for inputs with
complex gains ``g_0`` and ``g_i``: the correction that brings input ``i`` to
the level of input 0. Its angle cancels the model phase of input ``i``.

``GAIN_i`` and ``WEIGHT_i`` report ``g`` and the weight of channel
``CAL_PROBE``. The partition forms the new shadow word as the active word
times the written weight (see the partition document, *Channelizer
partition*, section Weights), so a second calibration
with no change in the inputs writes weights near unity.

After the solve, word ``c*4`` of each fold RAM holds the values of step A and
the other words hold the folds of bins 1 to 3.

Solve time
~~~~~~~~~~

The solver takes a fixed number of cycles, from the first cycle after the
freeze up to and including the cycle in which the writes end and
``SPECTRUM`` is taken for the swap. The calibration enters ``SWAP`` three
cycles after that cycle, while the swap spectrum is rounded up to the
``align`` grid.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Cycles
   * - Start
     - 1
   * - Step A, per channel (four reads of eight additions through one register
       stage, shift, input 0, three vectorings of 33 cycles, store)
     - 138
   * - Step B (three divisions of 31 cycles)
     - 93
   * - Step C, per channel in the range (read, three rotations of 33 cycles)
     - 103
   * - Step C, per channel outside the range
     - 3
   * - Step C, offsets (three of shift and vectoring)
     - 102
   * - Step D, per channel in the range (read, three divisions and rotations)
     - 196
   * - Step D, per channel outside the range (read, three rotations)
     - 103
   * - End (the last write, ``SPECTRUM`` taken)
     - 1

The parts add up to
``SOLVE_CYCLES = 244*CHANNELS + 193*R + 197``, the figure that the interface
document gives in section Calibration sequence, with ``R`` the number of
channels in the range.

Model
-----

The module ``top`` of the reference model gives the same arithmetic as Python
functions. Use it with the partition model: take the channel outputs of the
four inputs for each spectrum, in channel order, and

- ``fold_bin(n, FOLD_STEP, FOLD_PHASE, trim)`` gives the bin of spectrum
  ``n``;
- ``FoldEngine.clear()`` starts an integration and
  ``FoldEngine.fold_spectrum(spectrum, bin)`` folds one spectrum (its
  ``ram``, ``power``, ``counts`` and ``saturated`` follow the RTL);
- ``track_update(power, trim, enable, step, range, threshold)`` gives the new
  trim and ``TRACK_ERROR``;
- ``solve(ram, visited, first, last, probe, channels)`` gives the weights
  written to each partition, the delays, offsets, probe gains and weights,
  the fold RAMs as the solver leaves them, and ``SOLVE_CYCLES``;
- ``swap_spectrum(index, align)`` gives the swap spectrum from the
  ``SPECTRUM`` value when the writes end.
