"""Scenario generator: QPSK data, codes, multipath channels per window, offsets and noise."""

from dataclasses import dataclass, field

import numpy as np

import jd_model as jd

CHIP_RATE = 1.28e6
TIMES = 2 * jd.HALF_CHIPS + jd.FIELD_CHIPS


def hz_to_omega(hz):
    return hz / CHIP_RATE * 2 ** jd.PHASE_BITS


def periodic_sidelobe(bits):
    signs = 1 - 2 * np.asarray(bits)
    spectrum = np.fft.fft(signs)
    correlation = np.round(np.fft.ifft(spectrum * spectrum.conj()).real).astype(int)
    return int(np.abs(correlation[1:]).max())


def m_sequence():
    state = [1] * 7
    out = []
    for _ in range(127):
        out.append(state[-1])
        state = [state[6] ^ state[0]] + state[:-1]
    return out


def search_midamble(iterations=20000, seed=1):
    """Low periodic sidelobes: an m-sequence of 127 chips with one chip added, then bit flips."""
    base = m_sequence()
    best = None
    for extra in (0, 1):
        for position in range(jd.PERIOD):
            bits = np.array(base[:position] + [extra] + base[position:])
            signs = 1 - 2 * bits
            spectrum = np.fft.fft(signs)
            lags = np.round(np.fft.ifft(spectrum * spectrum.conj()).real).astype(int)[1:]
            key = (int(np.abs(lags).max()), int((lags ** 2).sum()))
            if best is None or key < best[0]:
                best = (key, bits)
    cost, bits = best
    generator = np.random.default_rng(seed)
    for _ in range(iterations):
        first, second = generator.integers(0, jd.PERIOD, 2)
        trial = bits.copy()
        trial[first] ^= 1
        if generator.random() < 0.5:
            trial[second] ^= 1
        signs = 1 - 2 * trial
        spectrum = np.fft.fft(signs)
        lags = np.round(np.fft.ifft(spectrum * spectrum.conj()).real).astype(int)[1:]
        key = (int(np.abs(lags).max()), int((lags ** 2).sum()))
        if key <= cost:
            bits, cost = trial, key
    return tuple(int(sum(int(bits[32 * word + n]) << n for n in range(32))) for word in range(4))


# search_midamble() gives these words, with periodic sidelobes of at most 8
MIDAMBLE = (0x8773917F, 0x245ADEC6, 0x2AEA7D0E, 0x020C28D3)


@dataclass
class Path:
    delay: int
    power_db: float = 0.0


@dataclass
class Scenario:
    """One carrier-timeslot: configuration, channel per window, data and received fields."""
    config: jd.Config
    offsets_hz: list
    paths: list
    seed: int = 1
    snr_db: float = None
    rms: float = 2000.0
    fading: bool = True
    data_to_midamble: float = 1.0
    zero: bool = False
    taps: dict = field(default_factory=dict)
    gains: dict = field(default_factory=dict)
    symbols: np.ndarray = None
    fields: tuple = None
    received: np.ndarray = None

    def build(self):
        generator = np.random.default_rng(self.seed)
        config = self.config
        width = config.taps
        active = [k for k in range(jd.CODES) if config.active(k)]
        windows = sorted({config.codes[k].window for k in active})

        self.symbols = np.zeros((2, jd.SYMBOLS, jd.CODES), dtype=complex)
        for k in active:
            parts = 1 - 2 * generator.integers(0, 2, (2, jd.SYMBOLS, 2))
            self.symbols[:, :, k] = parts[..., 0] + 1j * parts[..., 1]

        for w in windows:
            paths = self.paths[w] if isinstance(self.paths, dict) else self.paths
            channel = np.zeros((jd.ANTENNAS, width), dtype=complex)
            for path in paths:
                assert path.delay < width
                amplitude = 10 ** (path.power_db / 20)
                if self.fading:
                    gain = (generator.normal(size=jd.ANTENNAS) + 1j * generator.normal(size=jd.ANTENNAS))
                    gain /= np.sqrt(2)
                else:
                    gain = np.exp(2j * np.pi * generator.random(jd.ANTENNAS))
                channel[:, path.delay] += amplitude * gain
            self.taps[w] = channel

        mc = jd.midamble_chips(config)
        mc = mc[0] + 1j * mc[1]
        transmit = {}
        for w in windows:
            codes = [k for k in active if config.codes[k].window == w]
            signal = np.zeros(TIMES, dtype=complex)
            data_gain = self.data_to_midamble / np.sqrt(len(codes))
            for k in codes:
                chips = jd.code_chips(config, k)
                chips = chips[0] + 1j * chips[1]
                for half in range(2):
                    spread = np.outer(self.symbols[half, :, k], chips).reshape(-1)
                    start = jd.symbol_time(half, 0)
                    signal[start:start + jd.HALF_CHIPS] += data_gain * spread
            f = np.arange(jd.FIELD_CHIPS)
            signal[jd.HALF_CHIPS:jd.HALF_CHIPS + jd.FIELD_CHIPS] = mc[(f - 16 - w * width) % jd.PERIOD]
            self.gains[w] = data_gain
            transmit[w] = signal

        times = np.arange(TIMES)
        received = np.zeros((jd.ANTENNAS, TIMES), dtype=complex)
        for w in windows:
            omega = self.omega(w)
            ramp = np.exp(2j * np.pi * omega * (times - jd.CENTRE) / 2 ** jd.PHASE_BITS)
            for a in range(jd.ANTENNAS):
                multipath = np.convolve(transmit[w], self.taps[w][a])[:TIMES]
                received[a] += multipath * ramp

        power = np.mean(np.abs(received) ** 2) if windows else 0.0
        scale = self.rms / np.sqrt(power) if power > 0 else 0.0
        received *= scale
        for w in windows:
            self.taps[w] = self.taps[w] * scale
        if self.snr_db is not None and power > 0:
            sigma = self.rms * 10 ** (-self.snr_db / 20) / np.sqrt(2)
            received += sigma * (generator.normal(size=received.shape)
                                 + 1j * generator.normal(size=received.shape))
        if self.zero:
            received[:] = 0
        self.received = received

        re = jd.sat16(np.floor(received.real + 0.5).astype(np.int64))
        im = jd.sat16(np.floor(received.imag + 0.5).astype(np.int64))
        mid = slice(jd.HALF_CHIPS, jd.HALF_CHIPS + jd.FIELD_CHIPS)
        second = slice(jd.HALF_CHIPS + jd.FIELD_CHIPS, TIMES)
        self.fields = ((re[:, mid], im[:, mid]), (re[:, :jd.HALF_CHIPS], im[:, :jd.HALF_CHIPS]),
                       (re[:, second], im[:, second]))
        return self

    def omega(self, window):
        offsets = self.offsets_hz
        return hz_to_omega(offsets[window] if isinstance(offsets, (list, tuple)) else offsets)

    def true_responses(self):
        """Float responses from the true channel, in the units of the model's b."""
        omega = np.zeros(jd.WINDOWS)
        for w in self.taps:
            omega[w] = self.omega(w)
        return jd.float_responses(self.config, self.taps, omega)

    def scale_to_soft(self):
        """Factor from transmitted symbols to ideal soft symbols, per code."""
        config = self.config
        factor = 2.0 ** (config.sol_shift + config.gram_shift - config.mf_shift - config.out_shift)
        return {k: factor * 4 * self.gains[config.codes[k].window] for k in range(jd.CODES)
                if config.active(k)}


def config_for(windows, codes, scramble, midamble=MIDAMBLE):
    """codes: list of (code, window, walsh) for the active codes."""
    config = jd.Config(midamble=midamble, windows=windows, scramble=scramble)
    for code, window, walsh in codes:
        config.codes[code] = jd.CodeMap(True, window, walsh)
    return config


def estimated_responses(config, hc, omega):
    width = config.taps
    taps = {}
    for w in range(config.windows):
        taps[w] = hc[0][:, w * width:(w + 1) * width] + 1j * hc[1][:, w * width:(w + 1) * width]
    return jd.float_responses(config, taps, omega)


def x_complex(x, half):
    chips = x[0] + 1j * x[1]
    return chips if half == 0 else chips[:, :jd.HALF_CHIPS]
