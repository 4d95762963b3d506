# ============================================================================
# channel.py : BBRX sample stream and channel
# ============================================================================

import numpy as np

CHIP_RATE = 532e6
CARRIER = 4.48e9
PULSE_SPAN = 5


def raised_cosine(x, beta=0.5):
    """Chip pulse: raised cosine, roll-off 0.5, cut at five chips.

    The receiver samples at two samples per nominal chip, so the pulse is
    evaluated at any real chip offset x.
    """
    x = np.asarray(x, dtype=np.float64)
    out = np.sinc(x) * np.cos(np.pi * beta * x)
    denom = 1.0 - (2.0 * beta * x) ** 2
    near = np.abs(denom) < 1e-9
    out = np.where(near, np.pi / 4 * np.sinc(1.0 / (2.0 * beta)), out / np.where(near, 1.0, denom))
    return np.where(np.abs(x) < PULSE_SPAN, out, 0.0)


class Channel:
    """Multipath, carrier offset and chip-rate offset of one frame.

    taps: (delay in chips, complex gain) pairs, delays 0 to 3 chips.
    cfo_hz: carrier offset, phase: initial carrier phase in radians.
    ppm: chip-rate offset of the transmitter, positive when it runs fast.
    """

    def __init__(self, taps=((0.0, 1.0),), cfo_hz=0.0, phase=0.0, ppm=0.0):
        self.taps = [(float(d), complex(g)) for d, g in taps]
        power = sum(abs(g) ** 2 for _, g in self.taps)
        self.taps = [(d, g / np.sqrt(power)) for d, g in self.taps]
        self.cfo_hz = cfo_hz
        self.phase = phase
        self.ppm = ppm


class Stream:
    """Sample stream of a case, eight complex samples per clock cycle."""

    def __init__(self, cycles, seed):
        self.cycles = cycles
        self.rng = np.random.default_rng(seed)
        self.signal = np.zeros(cycles * 8, dtype=np.complex128)
        self.valid = np.zeros(cycles, dtype=np.int8)
        self.cs = np.zeros(cycles, dtype=np.int8)

    def set_window(self, first, last, valid=1, cs=1):
        """Mark cycles first to last - 1."""
        self.valid[first:last] = valid
        self.cs[first:last] = cs

    def add_frame(self, chips, start_sample, channel, amplitude):
        """Add a frame whose first chip peaks at sample position start_sample."""
        chip_period = 1.0 / (1.0 + channel.ppm * 1e-6)
        count = chips.size
        max_delay = max(d for d, _ in channel.taps)
        first = int(np.floor(start_sample - 2 * PULSE_SPAN))
        last = int(np.ceil(start_sample + 2 * (count * chip_period + max_delay + PULSE_SPAN)))
        first = max(first, 0)
        last = min(last, self.signal.size)
        m = np.arange(first, last, dtype=np.float64)
        total = np.zeros(m.size, dtype=np.complex128)
        for delay, gain in channel.taps:
            u = ((m - start_sample) / 2.0 - delay) / chip_period
            base = np.floor(u).astype(np.int64)
            acc = np.zeros(m.size, dtype=np.complex128)
            for offset in range(-PULSE_SPAN + 1, PULSE_SPAN + 1):
                n = base + offset
                inside = (n >= 0) & (n < count)
                weight = raised_cosine(u - n)
                acc += np.where(inside, weight * chips[np.clip(n, 0, count - 1)], 0.0)
            total += gain * acc
        t = m / 2.0 / CHIP_RATE
        total *= np.exp(1j * (2 * np.pi * channel.cfo_hz * t + channel.phase))
        self.signal[first:last] += amplitude * total
        return int(np.ceil(start_sample)) // 8

    def add_noise(self, sigma, first=0, last=None):
        """Complex Gaussian noise, sigma per component, on cycles first to last - 1."""
        last = self.cycles if last is None else last
        count = (last - first) * 8
        noise = self.rng.normal(0.0, sigma, count) + 1j * self.rng.normal(0.0, sigma, count)
        self.signal[first * 8:last * 8] += noise

    def quantize(self):
        """Six-bit samples, saturating; zero in cycles without valid."""
        i = np.clip(np.round(self.signal.real), -32, 31).astype(np.int64)
        q = np.clip(np.round(self.signal.imag), -32, 31).astype(np.int64)
        gate = np.repeat(self.valid.astype(np.int64), 8)
        return (i * gate).reshape(-1, 8), (q * gate).reshape(-1, 8)


def pack_words(i_samples, q_samples):
    """96-bit sample words as 24-digit hex strings."""
    words = []
    for row_i, row_q in zip(i_samples.tolist(), q_samples.tolist()):
        value = 0
        for k in range(8):
            value |= ((row_i[k] & 0x3F) | ((row_q[k] & 0x3F) << 6)) << (12 * k)
        words.append("%024x" % value)
    return words
