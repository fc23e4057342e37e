"""Bit-exact model of the Jacksmelt-CHN calibration units.

The model covers the fold engine, the fold-phase generator with its tracking
loop, and the solver. Every function follows the RTL step by step, so its
results match the RTL to the bit. Complex values are (re, im) tuples of
Python integers. Fold words are (re, im) pairs of signed 32-bit integers.

Compose it with the partition model: feed the channel outputs of the four
partitions (8+8 bits, in channel order) to ``FoldEngine.fold_spectrum`` with
the bin from ``fold_bin``, then call ``solve`` on the frozen folds.
"""

CHANNELS = 64

# Arctangent of 2^-k in units of 2^-16 turn, k = 0 to 14
ARCTANGENT = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1]

# Gain term that gives unity after the CORDIC gain, and its ceiling
GAIN_UNITY = 9949
GAIN_LIMIT = 19897

UNITY_WEIGHT = 0x4000_0000

STEP_LIMIT = 0x0100_0000
RANGE_LIMIT = 0x1000_0000


def wrap(value, bits):
    """Return value as a signed integer of the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def channel_bits(channels=CHANNELS):
    return channels.bit_length() - 1


def bit_reverse(value, bits):
    """Reverse the low ``bits`` bits of value."""
    result = 0
    for position in range(bits):
        if (value >> position) & 1:
            result |= 1 << (bits - 1 - position)
    return result


def channel_order(channels=CHANNELS):
    """Channel numbers in stream order (the k-th valid channel is bitrev(k))."""
    bits = channel_bits(channels)
    return [bit_reverse(k, bits) for k in range(channels)]


# Fold engine

def fold_product(sample, reference):
    """X_i times the conjugate of X_0 for 8-bit parts, as (re, im) 17-bit values."""
    a, b = sample
    c, d = reference
    return (a * c + b * d, b * c - a * d)


def saturating_add(total, term):
    """Add a product to a 32-bit accumulator. Returns (sum, saturated)."""
    value = total + term
    if value > 0x7FFF_FFFF:
        return 0x7FFF_FFFF, True
    if value < -0x8000_0000:
        return -0x8000_0000, True
    return value, False


class FoldEngine:
    """Four fold RAMs of 256 words, each word (re, im) at address channel*4 + bin."""

    def __init__(self, channels=CHANNELS):
        self.channels = channels
        self.ram = [[(0, 0)] * 256 for _ in range(4)]
        self.clear()

    def clear(self):
        """Start an integration: no bin visited, counts and powers zero."""
        self.visited = [False] * 4
        self.counts = [0] * 4
        self.power = [0] * 4
        self.saturated = [False] * 4

    def fold_spectrum(self, spectrum, fold_bin):
        """Fold one spectrum into a bin.

        spectrum[i][c] is the (re, im) output of input i at channel c.
        The first spectrum of an integration in a bin overwrites its words.
        """
        clear = not self.visited[fold_bin]
        self.visited[fold_bin] = True
        self.counts[fold_bin] += 1
        for channel in range(self.channels):
            address = channel * 4 + fold_bin
            reference = spectrum[0][channel]
            for index in range(4):
                product = fold_product(spectrum[index][channel], reference)
                if clear:
                    self.ram[index][address] = product
                else:
                    total_re, total_im = self.ram[index][address]
                    new_re, saturated_re = saturating_add(total_re, product[0])
                    new_im, saturated_im = saturating_add(total_im, product[1])
                    self.ram[index][address] = (new_re, new_im)
                    if saturated_re or saturated_im:
                        self.saturated[index] = True
            self.power[fold_bin] += reference[0] ** 2 + reference[1] ** 2


# Fold phase and tracking loop

def fold_phase(index, step, offset, trim):
    """Fold phase of spectrum ``index`` (unsigned 32-bit)."""
    return (offset + ((index * step) & 0xFFFF_FFFF) + trim) & 0xFFFF_FFFF


def fold_bin(index, step, offset, trim):
    """Fold bin (0 to 3) of spectrum ``index``: phase bits 31:30."""
    return fold_phase(index, step, offset, trim) >> 30


def track_update(power, trim, enable, step, limit_range, threshold):
    """One tracking update after an integration.

    power: the four bin powers of input 0. trim: signed 32-bit trim.
    Returns (new trim, reported error), both signed.
    """
    error = (power[0] + power[3]) - (power[1] + power[2])
    step_used = min(step, STEP_LIMIT)
    range_used = min(limit_range, RANGE_LIMIT)
    if error > threshold:
        moved = trim + step_used
    elif error < -threshold:
        moved = trim - step_used
    else:
        moved = trim
    reported = max(-0x8000_0000, min(0x7FFF_FFFF, error))
    if not enable:
        return trim, reported
    if moved > range_used:
        moved = range_used
    elif moved < -range_used:
        moved = -range_used
    return wrap(moved, 32), reported


# Solver arithmetic

def cordic(vectoring, x, y, angle=0):
    """Iterative CORDIC, 15 steps, 20-bit x and y, 18-bit angle accumulator.

    Vectoring returns (magnitude x, y, angle of (x, y)); rotation returns the
    vector turned by ``angle``. Angles are in 2^-16 turn. Both carry the CORDIC
    gain of about 1.6468.
    """
    zero = False
    if vectoring:
        turn = x < 0
        z = 32768 if turn else 0
        zero = (x == 0 and y == 0)
    else:
        signed_angle = wrap(angle, 16)
        turn = signed_angle >= 16384 or signed_angle < -16384
        z = wrap(angle ^ 0x8000, 16) if turn else signed_angle
    if turn:
        x, y = -x, -y
    x, y = wrap(x, 20), wrap(y, 20)
    for k in range(15):
        clockwise = (y >= 0) if vectoring else (z < 0)
        if clockwise:
            x, y = x + (y >> k), y - (x >> k)
        else:
            x, y = x - (y >> k), y + (x >> k)
        x, y = wrap(x, 20), wrap(y, 20)
        if zero:
            z = 0
        elif clockwise:
            z = wrap(z + ARCTANGENT[k], 18)
        else:
            z = wrap(z - ARCTANGENT[k], 18)
    return x, y, z & 0xFFFF


def divide(numerator, denominator):
    """Restoring division, numerator below 2^29, denominator from 1 to 2^18 - 1."""
    assert 0 <= numerator < (1 << 29) and 0 < denominator < (1 << 18)
    return numerator // denominator


def scale_shift(values):
    """Smallest right shift that makes every value fit 16 signed bits."""
    merged = 0
    for value in values:
        merged |= (~value if value < 0 else value)
    return max(0, merged.bit_length() - 15)


def model_angle(model):
    """Round a 24-bit phase (2^-24 turn) to 16 bits (2^-16 turn)."""
    return ((model + 128) & 0xFF_FFFF) >> 8


def weight_part(value):
    return max(-32767, min(32767, value)) & 0xFFFF


def solve(ram, visited, first, last, probe, channels=CHANNELS):
    """Run the solver on frozen folds.

    ram[i][address] holds the fold words of input i, visited the four bin
    flags of the integration. Returns a dictionary:
      weights[i][c]  the 32-bit word written with wt_multiply to partition i
      delay[i]       slope of input i (1 to 3), signed, 2^-24 turn per channel
      offset[i]      offset of input i, 2^-16 turn
      gain[i], weight[i]  gain term and weight at the probe channel
      range_error    True when last <= first
      ram            the fold RAMs as the solver leaves them
      cycles         SOLVE_CYCLES
    """
    bits = channel_bits(channels)
    ram = [list(words) for words in ram]
    range_error = last <= first
    in_range = [first <= c <= last for c in range(channels)]
    theta_previous = [0, 0, 0, 0]
    slope_sum = [0, 0, 0, 0]

    # Phase A: on minus off, scale, angle and magnitude
    for channel in range(channels):
        folded = []
        for index in range(4):
            total_re = total_im = 0
            for fold_bin in range(4):
                word_re, word_im = ram[index][channel * 4 + fold_bin] if visited[fold_bin] else (0, 0)
                sign = 1 if fold_bin < 2 else -1
                total_re += sign * word_re
                total_im += sign * word_im
            folded.append((total_re, total_im))
        shift = scale_shift([part for value in folded for part in value])
        reference = folded[0][0] >> shift
        theta = [0, 0, 0, 0]
        magnitude = [0, 0, 0, 0]
        for index in range(1, 4):
            x, _, angle = cordic(True, folded[index][0] >> shift, folded[index][1] >> shift)
            theta[index] = angle
            magnitude[index] = x & 0x3FFFF
        ram[0][channel * 4] = (reference, 0)
        for index in range(1, 4):
            ram[index][channel * 4] = (magnitude[index], theta[index])
            if first < channel <= last:
                slope_sum[index] += wrap(theta[index] - theta_previous[index], 16)
            theta_previous[index] = theta[index]

    # Phase B: mean phase step
    delay = [0, 0, 0, 0]
    for index in range(1, 4):
        if range_error:
            delay[index] = 0
        else:
            quotient = divide(abs(slope_sum[index]) << 8, (last - first) % (1 << bits))
            delay[index] = wrap(-quotient if slope_sum[index] < 0 else quotient, 24)

    # Phase C: offset from the residual phasors
    model = [0, 0, 0, 0]
    sum_re = [0, 0, 0, 0]
    sum_im = [0, 0, 0, 0]
    for channel in range(channels):
        if in_range[channel]:
            for index in range(1, 4):
                magnitude, theta = ram[index][channel * 4]
                residual = (theta - model_angle(model[index])) & 0xFFFF
                x, y, _ = cordic(False, magnitude, 0, residual)
                sum_re[index] += x
                sum_im[index] += y
        for index in range(1, 4):
            model[index] = (model[index] + delay[index]) & 0xFF_FFFF
    offset = [0, 0, 0, 0]
    for index in range(1, 4):
        shift = scale_shift([sum_re[index], sum_im[index]])
        _, _, offset[index] = cordic(True, wrap(sum_re[index] >> shift, 16), wrap(sum_im[index] >> shift, 16))

    # Phase D: gains and weights
    weights = [[0] * channels for _ in range(4)]
    gain = [0, 0, 0, 0]
    weight = [0, 0, 0, 0]
    model = [0] + [(offset[index] << 8) & 0xFF_FFFF for index in range(1, 4)]
    for channel in range(channels):
        reference = wrap(ram[0][channel * 4][0], 16)
        weights[0][channel] = UNITY_WEIGHT
        for index in range(1, 4):
            magnitude = ram[index][channel * 4][0] & 0x3FFFF
            if in_range[channel]:
                quotient = divide(reference << 14 if reference > 0 else 0, magnitude if magnitude else 1)
                if reference <= 0 or magnitude == 0:
                    term = GAIN_UNITY
                else:
                    term = min(quotient, GAIN_LIMIT)
            else:
                term = GAIN_UNITY
            x, y, _ = cordic(False, term, 0, (-model_angle(model[index])) & 0xFFFF)
            word = (weight_part(x) << 16) | weight_part(y)
            weights[index][channel] = word
            if channel == probe:
                gain[index] = term
                weight[index] = word
        for index in range(1, 4):
            model[index] = (model[index] + delay[index]) & 0xFF_FFFF

    return {
        "weights": weights,
        "delay": delay,
        "offset": offset,
        "gain": gain,
        "weight": weight,
        "range_error": range_error,
        "ram": ram,
        "cycles": solve_cycles(first, last, channels),
    }


def solve_cycles(first, last, channels=CHANNELS):
    """SOLVE_CYCLES: from the first SOLVE cycle through the cycle that takes SPECTRUM for the swap.

    The state enters SWAP three cycles after that cycle.
    """
    fitted = sum(1 for c in range(channels) if first <= c <= last)
    return 244 * channels + 193 * fitted + 197


def swap_spectrum(index, align):
    """Swap spectrum chosen when the writes end at output spectrum ``index``."""
    mask = (1 << align) - 1
    return ((index + 2 + mask) & ~mask) & 0xFFFF_FFFF

