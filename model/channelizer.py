"""Bit-exact reference model of the channelizer partition.

The model has two layers.

The arithmetic layer gives the data path as plain functions: ``pfb_output``,
``fft``, ``requantize``, ``weight_update`` and ``spectrum``, which computes the
channel outputs of one valid spectrum from its samples, coefficients,
weights and shift.

The cycle layer, ``Channelizer``, takes the partition's input pins one clock
cycle at a time and returns its output pins for that cycle. Cycle 0 is the
first cycle after rst_n is released, so the reset sweep occupies cycles 0 to
INIT_CYCLES - 1. The class mirrors the partition's control registers (frame
count, spectrum validity, weight write slots, bank and shift) and computes
the data of valid spectra with the arithmetic layer. Example::

    model = Channelizer(channels=64)
    for pins in stimulus:                  # dicts of input pin values
        out = model.step(**pins)           # chan_valid, chan_first, ...
"""

import math

try:
    from .fixed import (bit_reverse, complex_multiply_round, round_shift,
                        saturate, saturate_symmetric, to_signed)
except ImportError:
    from fixed import (bit_reverse, complex_multiply_round, round_shift,
                       saturate, saturate_symmetric, to_signed)

INIT_CYCLES = 256
MEMORY_LATENCY = 3
PFB_LATENCY = 3
TWIDDLE_LATENCY = 3
WEIGHT_LATENCY = 4
UNITY = (16384, 0)
UNITY_WORD = 0x4000_0000

# Cosine of 2*pi*m/128 for m = 0..32, scaled by 16384 and rounded half up
TWIDDLE_COSINE = [math.floor(16384 * math.cos(2 * math.pi * m / 128) + 0.5)
                  for m in range(33)]


class ModelError(Exception):
    """Raised when the stimulus breaks a rule of the partition."""


def sizes(channels):
    """Return the derived sizes and latencies for a channel count."""
    if channels not in (32, 64):
        raise ModelError("channels must be 32 or 64")
    points = 2 * channels
    branch_bits = points.bit_length() - 1
    twiddle_stages = (branch_bits - 1) // 2
    fft_latency = points - 1 + branch_bits + TWIDDLE_LATENCY * twiddle_stages
    return {
        "channels": channels,
        "points": points,
        "channel_bits": branch_bits - 1,
        "branch_bits": branch_bits,
        "fft_latency": fft_latency,
        "chan_latency": 1 + PFB_LATENCY + fft_latency + WEIGHT_LATENCY,
        "swap_lead": MEMORY_LATENCY + WEIGHT_LATENCY + 2,
    }


def channel_order(channels):
    """Channels in the order the partition sends them: bitrev(k)."""
    bits = channels.bit_length() - 1
    return [bit_reverse(k, bits) for k in range(channels)]


def split_word(word):
    """Split a 32-bit weight word {re[15:0], im[15:0]} into a pair."""
    return to_signed(word >> 16, 16), to_signed(word, 16)


def join_word(pair):
    """Pack a pair of 16-bit values into a 32-bit weight word."""
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def twiddle(index):
    """W = exp(-j*2*pi*index/128) as a pair of 16-bit values, 1.0 = 16384.

    The table holds the first quadrant of the cosine; the other values are
    built from it by symmetry, exactly as the twiddle ROM does.
    """
    quadrant = (index >> 5) & 3
    near = index & 31
    near_cosine = TWIDDLE_COSINE[near]
    far_cosine = TWIDDLE_COSINE[32 - near]
    if quadrant == 0:
        return near_cosine, -far_cosine
    if quadrant == 1:
        return -far_cosine, -near_cosine
    if quadrant == 2:
        return -near_cosine, far_cosine
    return far_cosine, near_cosine


def coefficient_taps(word):
    """The four signed 12-bit taps of a 48-bit coefficient word, tap 0 first."""
    return [to_signed(word >> (12 * k), 12) for k in range(4)]


def pfb_output(taps, word):
    """One filter output: (sum of taps[k] * coefficient k + 32) >> 6.

    taps[0] is the newest sample of the branch, taps[k] the sample
    2*CHANNELS*k cycles older.
    """
    total = sum(t * c for t, c in zip(taps, coefficient_taps(word)))
    return round_shift(total, 6)


def butterfly(a, b, rotate):
    """Scaled butterfly: ((a + b') >> 1, (a - b') >> 1), b' = -j*b if rotate."""
    if rotate:
        b = (b[1], -b[0])
    total = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
    difference = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
    return total, difference


def twiddle_multiply(x, w):
    """Twiddle product with rounding to 2^-14 and 16-bit saturation."""
    real, imag = complex_multiply_round(x, w, 14)
    return saturate(real, 16), saturate(imag, 16)


def fft(frame):
    """Radix-2^2 decimation-in-frequency FFT of one frame, fixed point.

    frame is a list of 2*CHANNELS values in natural order, each an int (real)
    or an (re, im) pair. The result is in output order: element t is bin
    bit_reverse(t). Every butterfly halves its result, so the output is the
    DFT divided by the number of points, with the roundings of the RTL.
    """
    data = [v if isinstance(v, tuple) else (v, 0) for v in frame]
    points = len(data)
    stages = points.bit_length() - 1
    for stage in range(1, stages + 1):
        delay = points >> stage
        for block in range(0, points, 2 * delay):
            rotate = stage % 2 == 0 and bool(block & (2 * delay))
            for n in range(delay):
                total, difference = butterfly(data[block + n],
                                              data[block + delay + n], rotate)
                data[block + n] = total
                data[block + delay + n] = difference
        if stage % 2 == 0 and stage < stages:
            size = points >> (stage - 2)
            size_bits = size.bit_length() - 1
            for position in range(points):
                inner = position % size
                quarter = inner % (size // 4)
                group = (((inner >> (size_bits - 2)) & 1) << 1) | ((inner >> (size_bits - 1)) & 1)
                index = ((quarter * group) << (7 - size_bits)) & 127
                data[position] = twiddle_multiply(data[position], twiddle(index))
    return data


def requantize(bin_value, weight, shift):
    """Weighted 8-bit channel value: (re, im, overflow).

    Each part is sat127((p + 2^(13+shift)) >> (14+shift)) with p the exact
    complex product; overflow is set when either part was clamped.
    """
    real = bin_value[0] * weight[0] - bin_value[1] * weight[1]
    imag = bin_value[0] * weight[1] + bin_value[1] * weight[0]
    real, real_clamped = saturate_symmetric(round_shift(real, 14 + shift), 127)
    imag, imag_clamped = saturate_symmetric(round_shift(imag, 14 + shift), 127)
    return real, imag, real_clamped or imag_clamped


def weight_update(active, data):
    """Weight written by a write with wt_multiply set: sat16(active * data)."""
    return twiddle_multiply(active, data)


def spectrum(samples, coefficient_words, weights, shift):
    """Channel outputs of one valid spectrum.

    samples: the 4 * 2*CHANNELS ADC samples of the spectrum and the three
    before it, oldest first (the last 2*CHANNELS belong to the spectrum).
    coefficient_words: 2*CHANNELS words, one per branch.
    weights: CHANNELS (re, im) pairs of the active bank, by channel.
    Returns CHANNELS tuples (channel, re, im, overflow) in output order.
    """
    points = len(coefficient_words)
    channels = points // 2
    frame = []
    for branch in range(points):
        newest = 3 * points + branch
        taps = [samples[newest - k * points] for k in range(4)]
        frame.append(pfb_output(taps, coefficient_words[branch]))
    bins = fft(frame)
    result = []
    for channel in channel_order(channels):
        position = bit_reverse(channel, points.bit_length() - 1)
        result.append((channel,) + requantize(bins[position], weights[channel], shift))
    return result


def pack_channel(re, im):
    """chan_data as sent: {re[7:0], im[7:0]}."""
    return ((re & 0xFF) << 8) | (im & 0xFF)


class Channelizer:
    """Cycle model of the partition at its pins.

    Call step() once per clock cycle with the input pins of that cycle;
    it returns the output pins of that cycle as a dict. Cycle 0 is the first
    cycle after rst_n is released. A ModelError is raised when the stimulus
    breaks a rule (a weight write during the sweep, or two weight writes
    closer than the partition accepts).
    """

    def __init__(self, channels=64):
        size = sizes(channels)
        self.channels = channels
        self.points = size["points"]
        self.channel_bits = size["channel_bits"]
        self.chan_latency = size["chan_latency"]
        self.swap_lead = size["swap_lead"]
        self.bin_lag = PFB_LATENCY + size["fft_latency"]
        self.read_lag = self.bin_lag - MEMORY_LATENCY
        self.output_lag = self.bin_lag + WEIGHT_LATENCY - 1
        points = self.points
        self.cycle = 0

        # Boundary registers
        self.sample_q = 0
        self.coef_q = 0
        self.start_q = 0
        self.run_q = 0
        self.shift_q = 0
        self.swap_q = 0
        self.write_valid_q = 0
        self.write_multiply_q = 0
        self.write_channel_q = 0
        self.write_data_q = 0

        # Sweep and frame control; the clock runs during reset
        self.sweeping = 1
        self.sweep_address = 0
        self.next_branch = 0
        self.start_count = 0
        self.frame_ok = 0
        self.input_frame_valid = 0
        self.read_position = (-(self.read_lag - 1)) % points
        self.output_position = (-(self.output_lag - 1)) % points

        # Weight unit
        self.active_bank = 0
        self.swap_pending = 0
        self.frame_shift = 0
        self.active_shift = 0
        self.request_held = 0
        self.operation_age = [0] * 6
        self.operation_multiply = 0
        self.operation_channel = 0
        self.operation_data = 0
        self.target_channel = 0
        self.memory = [None] * 256
        self.reads = []
        self.stage_a = None
        self.stage_m1 = None
        self.stage_m2 = None
        self.output_frame_valid = 0
        self.outputs = {"chan_valid": 0, "chan_first": 0, "chan_data": 0, "overflow": 0}

        # Data path
        self.history = [[0, 0, 0] for _ in range(points)]
        self.branch_at = {}
        self.capture = None
        self.frames = {}
        self.spectra = {}

    def memory_read_data(self):
        """Read data register of the weight RAM in this cycle."""
        value = None
        for cycle, word in self.reads:
            if cycle <= self.cycle - MEMORY_LATENCY:
                value = word
        return value

    def bin_at_output(self):
        """FFT output register in this cycle, or None for a broken frame."""
        p0_cycle = self.cycle - self.bin_lag
        position = self.branch_at.get(p0_cycle)
        if position is None:
            return None
        start = p0_cycle - position
        if start not in self.frames:
            return None
        if start not in self.spectra:
            self.spectra[start] = fft(self.frames[start])
        return self.spectra[start][position]

    def step(self, adc_sample=0, coef_word=0, spectrum_start=0, run=0,
             requant_shift=0, wt_valid=0, wt_multiply=0, wt_channel=0,
             wt_data=0, bank_swap=0):
        """Advance one cycle; return the output pins of this cycle."""
        points = self.points
        result = dict(self.outputs)

        if self.write_valid_q and self.request_held:
            raise ModelError(f"cycle {self.cycle}: weight write while the previous one waits")
        if self.write_valid_q and self.sweeping:
            raise ModelError(f"cycle {self.cycle}: weight write during the reset sweep")

        # Branch count
        branch = 0 if self.start_q else self.next_branch
        regular_wrap = self.next_branch == 0
        irregular_start = self.start_q and not regular_wrap
        missing_start = not self.start_q and regular_wrap
        self.branch_at[self.cycle] = branch
        self.branch_at.pop(self.cycle - self.bin_lag - 1, None)

        # Filter and frame capture
        taps = [self.sample_q] + self.history[branch]
        value = pfb_output(taps, self.coef_q)
        if not self.sweeping:
            self.history[branch] = taps[:3]
        if branch == 0:
            self.capture = (self.cycle, [value])
        elif self.capture is not None and len(self.capture[1]) == branch:
            self.capture[1].append(value)
        else:
            self.capture = None
        if self.capture is not None and len(self.capture[1]) == points:
            self.frames[self.capture[0]] = self.capture[1]
            self.capture = None
        for start in [s for s in self.frames if s < self.cycle - 3 * points - self.bin_lag]:
            del self.frames[start]
            self.spectra.pop(start, None)

        # Weight RAM port
        read_slot = (self.read_position & 3) == 1
        request_pending = self.write_valid_q or self.request_held
        write_now = self.operation_age[5]
        issue = request_pending and read_slot and not self.sweeping and not write_now
        read_channel = bit_reverse(self.read_position >> 1, self.channel_bits)
        if self.sweeping:
            self.memory[self.sweep_address] = UNITY
        elif write_now:
            update = None
            if self.stage_m2 is not None:
                update = (saturate(self.stage_m2[0] >> 14, 16), saturate(self.stage_m2[1] >> 14, 16))
            self.memory[((1 - self.active_bank) << 7) | self.target_channel] = update
        elif issue:
            if self.write_multiply_q:
                self.reads.append((self.cycle, self.memory[(self.active_bank << 7) | self.write_channel_q]))
        elif (self.read_position & 1) == 0:
            self.reads.append((self.cycle, self.memory[(self.active_bank << 7) | read_channel]))
        read_data = self.memory_read_data()
        older = [r for r in self.reads if r[0] <= self.cycle - 8]
        self.reads = older[-1:] + [r for r in self.reads if r[0] > self.cycle - 8]

        # Multiplier stages
        if self.operation_age[2]:
            x = (read_data if self.operation_multiply else UNITY)
            next_a = (x, split_word(self.operation_data))
        else:
            next_a = (self.bin_at_output(), read_data)
        if self.operation_age[4]:
            rounding = 8192
        else:
            rounding = 8192 << self.active_shift
        next_m2 = None
        if self.stage_m1 is not None and None not in self.stage_m1:
            x, w = self.stage_m1
            next_m2 = (x[0] * w[0] - x[1] * w[1] + rounding,
                       x[0] * w[1] + x[1] * w[0] + rounding)

        # Channel outputs
        if self.output_position == 0:
            frame_valid_now = self.input_frame_valid
        else:
            frame_valid_now = self.output_frame_valid
        channel_valid_now = bool(frame_valid_now) and (self.output_position & 1) == 0
        outputs = {"chan_valid": 0, "chan_first": 0, "chan_data": 0, "overflow": 0}
        if channel_valid_now:
            if self.stage_m2 is None:
                raise ModelError(f"cycle {self.cycle}: valid channel without data")
            real, real_clamped = saturate_symmetric((self.stage_m2[0] >> 14) >> self.active_shift, 127)
            imag, imag_clamped = saturate_symmetric((self.stage_m2[1] >> 14) >> self.active_shift, 127)
            outputs = {
                "chan_valid": 1,
                "chan_first": int(self.output_position == 0),
                "chan_data": pack_channel(real, imag),
                "overflow": int(real_clamped or imag_clamped),
            }

        # Frame control
        if not self.run_q or missing_start:
            next_count, next_ok = 0, 0
        elif self.start_q:
            next_count = 1 if irregular_start else self.start_count + (self.start_count != 3)
            next_ok = int(not irregular_start and self.start_count == 3)
        else:
            next_count, next_ok = self.start_count, self.frame_ok
        if irregular_start:
            next_input_valid = 0
        elif branch == points - 1:
            next_input_valid = int(bool(self.frame_ok) and bool(self.run_q))
        else:
            next_input_valid = self.input_frame_valid

        # Bank and shift
        if self.output_position == points - 2:
            self.active_shift = self.frame_shift
        if self.read_position == points - 1:
            self.active_bank ^= int(bool(self.swap_pending) or bool(self.swap_q))
            self.swap_pending = 0
            self.frame_shift = self.shift_q
        elif self.swap_q:
            self.swap_pending = 1

        # Weight write pipeline
        if self.operation_age[2]:
            self.target_channel = self.operation_channel
        if issue:
            self.operation_multiply = self.write_multiply_q
            self.operation_channel = self.write_channel_q
            self.operation_data = self.write_data_q
        self.request_held = int(bool(request_pending) and not issue)
        self.operation_age = [int(issue)] + self.operation_age[:5]

        # Output frame flag
        if irregular_start:
            self.output_frame_valid = 0
        elif self.output_position == 0:
            self.output_frame_valid = self.input_frame_valid

        # Commit the remaining registers
        self.stage_m2 = next_m2
        self.stage_m1 = self.stage_a
        self.stage_a = None if None in next_a else next_a
        self.outputs = outputs
        self.start_count, self.frame_ok = next_count, next_ok
        self.input_frame_valid = next_input_valid
        self.read_position = (branch - (self.read_lag - 1)) % points
        self.output_position = (branch - (self.output_lag - 1)) % points
        self.next_branch = (branch + 1) % points
        if self.sweeping:
            self.sweeping = int(self.sweep_address != 255)
            self.sweep_address = (self.sweep_address + 1) & 255

        self.sample_q = to_signed(adc_sample, 8)
        self.coef_q = coef_word
        self.start_q = spectrum_start
        self.run_q = run
        self.shift_q = requant_shift
        self.swap_q = bank_swap
        self.write_valid_q = wt_valid
        if wt_valid:
            self.write_multiply_q = wt_multiply
            self.write_channel_q = wt_channel
            self.write_data_q = wt_data

        self.cycle += 1
        return result
