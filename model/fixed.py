"""Fixed-point helpers shared by the reference models.

Every value is a Python int holding the exact two's-complement value.
Right shifts are arithmetic (floor), as in the RTL.
"""


def to_signed(value, bits):
    """Read the low `bits` bits of `value` as a two's-complement number."""
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    """Return the `bits`-bit two's-complement encoding of `value`."""
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    """Clamp to the range of a signed `bits`-bit number."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_symmetric(value, limit):
    """Clamp to -limit..limit and report whether clamping happened."""
    if value > limit:
        return limit, True
    if value < -limit:
        return -limit, True
    return value, False


def round_shift(value, shift):
    """Return (value + 2**(shift-1)) >> shift, rounding half up."""
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse(value, bits):
    """Reverse the low `bits` bits of `value`."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def complex_multiply_round(x, w, shift=14):
    """Complex product x*w of int pairs, each part rounded by round_shift."""
    real = x[0] * w[0] - x[1] * w[1]
    imag = x[0] * w[1] + x[1] * w[0]
    return round_shift(real, shift), round_shift(imag, shift)
