#!/usr/bin/env python3
"""Write stimulus and expected outputs for the channelizer unit bench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.channelizer import Channelizer, sizes  # noqa: E402


def prototype_words(points):
    """Coefficient words of a windowed-sinc prototype, one per branch."""
    taps = 4 * points
    values = []
    for i in range(taps):
        x = (i - taps / 2 + 0.5) / points
        sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / taps)
        values.append(sinc * window)
    scale = 2047 / max(abs(v) for v in values)
    words = []
    for branch in range(points):
        word = 0
        for k in range(4):
            tap = int(round(values[(3 - k) * points + branch] * scale))
            word |= (tap & 0xFFF) << (12 * k)
        words.append(word)
    return words


def random_words(points, rng):
    """Full-range random coefficient words."""
    return [rng.getrandbits(48) for _ in range(points)]


def build(channels, seed):
    """Return the pin list of every cycle and the expected outputs."""
    rng = random.Random(seed)
    size = sizes(channels)
    points = size["points"]
    total = 300 + 44 * points
    pins = [dict(adc_sample=0, coef_word=0, spectrum_start=0, run=0,
                 requant_shift=2, wt_valid=0, wt_multiply=0, wt_channel=0,
                 wt_data=0, bank_swap=0) for _ in range(total)]

    # Run windows: (first cycle, last cycle, start phase)
    base = 320 + (-320) % points
    runs = [
        (300, base + 16 * points - 40, 0),
        (base + 18 * points, base + 30 * points + 5, 0),
        (base + 31 * points, total - 1, 37),
    ]
    smooth = prototype_words(points)
    harsh = random_words(points, rng)
    for first, last, phase in runs:
        for cycle in range(first, last + 1):
            pins[cycle]["run"] = 1
        start = first + ((phase - first) % points) + 8
        start += (phase - start) % points
        for cycle in range(start, last + 1 - points, points):
            pins[cycle]["spectrum_start"] = 1

    # One spurious start while running, to show frames in flight are dropped
    pins[base + 27 * points + 11]["spectrum_start"] = 1

    # Samples, coefficients and shift
    tone_a = 5.0 + 0.25
    tone_b = 17.0
    for cycle in range(total):
        if base + 9 * points <= cycle < base + 12 * points:
            # Full-scale tone with full-range coefficients saturates
            value = 127 if (cycle // 3) % 2 else -128
            words = harsh
        else:
            value = rng.gauss(0, 18)
            value += 40 * math.cos(2 * math.pi * tone_a * cycle / points)
            value += 25 * math.sin(2 * math.pi * tone_b * cycle / points + 1)
            value = max(-128, min(127, int(round(value))))
            words = smooth
        pins[cycle]["adc_sample"] = value & 0xFF
        pins[cycle]["coef_word"] = words[cycle % points]
        if cycle >= base + 6 * points + 50:
            pins[cycle]["requant_shift"] = 0
        if cycle >= base + 13 * points + 3:
            pins[cycle]["requant_shift"] = 5

    # Weight writes, plain and multiplied, and bank swaps
    cycle = base + 3 * points + 1
    while cycle < total - 40:
        pins[cycle]["wt_valid"] = 1
        pins[cycle]["wt_multiply"] = rng.random() < 0.5
        pins[cycle]["wt_channel"] = rng.randrange(channels)
        re = rng.randrange(-30000, 30000)
        im = rng.randrange(-30000, 30000)
        if rng.random() < 0.2:
            re, im = -32768, 32767
        pins[cycle]["wt_data"] = ((re & 0xFFFF) << 16) | (im & 0xFFFF)
        cycle += rng.choice([4, 4, 5, 6, 7, 9, 13, 40])
    for swap in (5, 8, 11, 20, 25, 33, 40):
        pins[base + swap * points + rng.randrange(points)]["bank_swap"] = 1

    # Swaps and shift changes at the edges of the swap lead, with a write
    # requested just early enough to be in the swapped bank
    lead = size["swap_lead"]
    for spectrum, offset in ((21, lead), (23, lead - 1)):
        boundary = base + (spectrum + 3) * points + size["chan_latency"]
        pins[boundary - offset]["bank_swap"] = 1
        pins[boundary - offset]["requant_shift"] = 3 + spectrum % 2
        for cycle in range(boundary - offset + 1, total):
            pins[cycle]["requant_shift"] = 3 + spectrum % 2
        for cycle in range(boundary - offset - 12, boundary - offset + 4):
            pins[cycle]["wt_valid"] = 0
        pins[boundary - offset - lead]["wt_valid"] = 1
        pins[boundary - offset - lead]["wt_multiply"] = 0
        pins[boundary - offset - lead]["wt_channel"] = 0
        pins[boundary - offset - lead]["wt_data"] = 0x2000_1000

    model = Channelizer(channels)
    expected = [model.step(**p) for p in pins]
    return pins, expected


def pack_pins(p):
    word = p["spectrum_start"]
    word |= p["run"] << 1
    word |= p["requant_shift"] << 2
    word |= int(p["wt_valid"]) << 6
    word |= int(p["wt_multiply"]) << 7
    word |= p["bank_swap"] << 8
    word |= p["wt_channel"] << 16
    word |= p["adc_sample"] << 24
    word |= p["wt_data"] << 32
    word |= p["coef_word"] << 64
    return word


def pack_outputs(o):
    return o["chan_valid"] | (o["chan_first"] << 1) | (o["overflow"] << 2) | (o["chan_data"] << 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    pins, expected = build(args.channels, args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for p in pins:
            f.write(f"{pack_pins(p):032x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for o in expected:
            f.write(f"{pack_outputs(o):08x}\n")
    valid = sum(o["chan_valid"] for o in expected)
    first = sum(o["chan_first"] for o in expected)
    overflow = sum(o["overflow"] for o in expected)
    writes = sum(int(p["wt_valid"]) for p in pins)
    print(f"vectors: {len(pins)} cycles, {first} spectra, {valid} channels, "
          f"{overflow} overflows, {writes} weight writes")


if __name__ == "__main__":
    main()
