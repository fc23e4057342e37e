"""Whole-chip model of Jacksmelt-CHN, stepped one spectrum at a time.

Spectrum n holds the samples with timestamps n*BRANCHES onwards. Host actions
over the ring are given with the spectrum at which they take effect.
"""

try:
    from . import channelizer, top
except ImportError:
    import channelizer
    import top

UNITY_WORD = 0x4000_0000

# Cycles from the stream register stage of a spectrum's first channel to the
# first cycle of the solve, for the last spectrum of an integration: its last
# channel 2*(CHANNELS-1) cycles later, then five more, so that the swap
# spectrum is L + 3 + floor((SOLVE_CYCLES + 3) / BRANCHES) as the interface
# document states.
SOLVE_START_OFFSET = 5


def pack_lanes(outputs):
    """Stream words of one spectrum from the four inputs' outputs."""
    words = []
    for k in range(len(outputs[0])):
        word = 0
        for index in range(4):
            _, real, imag, _ = outputs[index][k]
            word |= channelizer.pack_channel(real, imag) << (16 * index)
        words.append(word)
    return words


class Chip:
    """One chip, stepped spectrum by spectrum.

    samples(ts) returns the four ADC samples of timestamp ts. coefficients is
    the 256-word coefficient RAM. Spectra are stepped in increasing order
    with step(); a spectrum is computed only when it is valid.
    """

    def __init__(self, channels, coefficients, samples):
        self.channels = channels
        self.points = 2 * channels
        self.coefficients = list(coefficients)
        self.samples = samples
        self.reset()

    def reset(self):
        """State after a reset of the clk domain (the coefficient RAM stays)."""
        self.banks = [[[UNITY_WORD] * self.channels for _ in range(2)] for _ in range(4)]
        self.active = 0
        self.coef_set = 0
        self.shift = 0
        self.swap_at = None
        self.started = None
        self.running = False
        self.fold = top.FoldEngine(self.channels)
        self.trim = 0
        self.track_error = 0
        self.calibration = None
        self.results = []
        self.overflow = [False] * 4
        self.integration = 1024
        self.hold_below = None

    # Host actions

    def start(self, first, coef_set=0, shift=0):
        """run set so that spectrum ``first`` is the first one started."""
        assert self.hold_below is None or first >= self.hold_below, \
            f"spectrum {first} starts on the grid point that follows a timestamp load"
        self.started = first
        self.running = True
        self.coef_set = coef_set
        self.shift = shift

    def stop(self):
        self.running = False
        self.started = None

    def write_weight(self, mask, channel, word, multiply=False):
        """A weight write over the ring (WT_DATA then WT_COMMAND)."""
        channel &= self.channels - 1
        for index in range(4):
            if mask >> index & 1:
                shadow = self.banks[index][1 - self.active]
                if multiply:
                    active = channelizer.split_word(self.banks[index][self.active][channel])
                    product = channelizer.weight_update(active, channelizer.split_word(word))
                    shadow[channel] = channelizer.join_word(product)
                else:
                    shadow[channel] = word

    def load_timestamp(self, value):
        """A timestamp load at a pps edge while stopped.

        Spectra finished before the stop still leave with their own indices.
        The first grid point after the load starts no spectrum.
        """
        assert not self.running, "a load waits while run is 1"
        self.hold_below = value // self.points + 2

    def write_integration(self, value):
        """INTEGRATION, taken at the start of each integration."""
        self.integration = value & 0xFFFF

    def arm_swap(self, spectrum):
        self.swap_at = spectrum

    def calibrate(self, mode, after, align=0, integration=None, first=1, last=None, probe=0,
                  fold_step=0, fold_offset=0, track=None):
        """CAL_CONTROL written with a nonzero mode while spectrum ``after`` is on the stream.

        integration, when given, is written to INTEGRATION first. track is
        None for a disabled tracking loop, else (step, range, threshold).
        """
        if integration is not None:
            self.write_integration(integration)
        grid = 1 << align
        self.calibration = {
            "mode": mode,
            "align": align,
            "grid": grid,
            "integration": None,
            "first": first,
            "last": self.channels - 1 if last is None else last,
            "probe": probe & (self.channels - 1),
            "fold_step": fold_step,
            "fold_offset": fold_offset,
            "track": track,
            "state": "WAIT",
            "after": after,
            "count": 0,
            "swap": None,
        }

    # Arithmetic

    def sample_window(self, spectrum):
        base = spectrum * self.points - 3 * self.points
        return [self.samples(base + t) for t in range(4 * self.points)]

    def outputs(self, spectrum):
        """Outputs of the four inputs for a valid spectrum, in stream order."""
        window = self.sample_window(spectrum)
        set_base = 128 * self.coef_set
        words = self.coefficients[set_base:set_base + self.points]
        result = []
        for index in range(4):
            weights = [channelizer.split_word(w) for w in self.banks[index][self.active]]
            lane = [sample[index] for sample in window]
            result.append(channelizer.spectrum(lane, words, weights, self.shift))
        return result

    def fold_bin(self, spectrum):
        calibration = self.calibration
        return top.fold_bin(spectrum, calibration["fold_step"], calibration["fold_offset"], self.trim)

    def solve_spectrum(self, last_spectrum, solve_cycles):
        """SPECTRUM when the solver's writes end, for an integration ending with last_spectrum."""
        elapsed = 2 * (self.channels - 1) + SOLVE_START_OFFSET + solve_cycles
        return last_spectrum + elapsed // self.points

    # Stepping

    def step(self, spectrum):
        """Advance to spectrum ``spectrum``; return its stream record or None.

        A record is a dict with the spectrum index, the CHANNELS stream words,
        the overflow flag of each input and the bank used.
        """
        if self.swap_at is not None and spectrum >= self.swap_at and self.running:
            self.active ^= 1
            self.swap_at = None
            if self.calibration is not None and self.calibration["state"] == "SWAP":
                self.finish_calibration(spectrum)

        valid = self.running and self.started is not None and spectrum >= self.started + 3
        if not valid:
            return None

        outputs = self.outputs(spectrum)
        overflow = [any(entry[3] for entry in outputs[index]) for index in range(4)]
        for index in range(4):
            self.overflow[index] |= overflow[index]
        record = {
            "spectrum": spectrum,
            "words": pack_lanes(outputs),
            "overflow": overflow,
            "bank": self.active,
        }
        self.integrate(spectrum, outputs)
        return record

    def integrate(self, spectrum, outputs):
        calibration = self.calibration
        if calibration is None:
            return
        if calibration["state"] == "WAIT":
            if spectrum > calibration["after"] and spectrum % calibration["grid"] == 0:
                calibration["state"] = "INTEGRATE"
                calibration["count"] = 0
                calibration["integration"] = max(1, self.integration)
                self.fold.clear()
            else:
                return
        if calibration["state"] != "INTEGRATE":
            return

        by_channel = []
        for index in range(4):
            lane = [(0, 0)] * self.channels
            for channel, real, imag, _ in outputs[index]:
                lane[channel] = (real, imag)
            by_channel.append(lane)
        self.fold.fold_spectrum(by_channel, self.fold_bin(spectrum))
        calibration["count"] += 1
        if calibration["count"] == calibration["integration"]:
            self.freeze(spectrum)

    def freeze(self, last_spectrum):
        calibration = self.calibration
        track = calibration["track"]
        if track is None:
            _, self.track_error = top.track_update(self.fold.power, self.trim, False, 0, 0, 0)
        else:
            self.trim, self.track_error = top.track_update(self.fold.power, self.trim, True, *track)
        if calibration["mode"] == 1:
            calibration["state"] = "DONE"
            calibration["last_spectrum"] = last_spectrum
            calibration["frozen"] = [list(words) for words in self.fold.ram]
            return

        result = top.solve(self.fold.ram, self.fold.visited, calibration["first"], calibration["last"],
                           calibration["probe"], self.channels)
        self.fold.ram = result["ram"]
        for index in range(4):
            for channel in range(self.channels):
                self.write_weight(1 << index, channel, result["weights"][index][channel], multiply=True)
        ends = self.solve_spectrum(last_spectrum, result["cycles"])
        swap = top.swap_spectrum(ends, calibration["align"])
        result["last_spectrum"] = last_spectrum
        result["writes_end"] = ends
        result["swap"] = swap
        result["trim"] = self.trim
        result["track_error"] = self.track_error
        result["counts"] = list(self.fold.counts)
        self.results.append(result)
        calibration["state"] = "SWAP"
        self.swap_at = swap

    def finish_calibration(self, spectrum):
        calibration = self.calibration
        if calibration["mode"] == 3:
            calibration["state"] = "WAIT"
            calibration["after"] = spectrum - 1
        else:
            calibration["state"] = "IDLE"
