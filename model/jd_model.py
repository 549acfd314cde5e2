"""Bit-exact model of the Polaris-JD joint detector, with a floating-point reference solver."""

import math
from dataclasses import dataclass, field

import numpy as np

CODES = 16
ANTENNAS = 8
WINDOWS = 16
Q = 16
SYMBOLS = 22
HALF_CHIPS = 352
FIELD_CHIPS = 144
PERIOD = 128
TAPS = 31
CENTRE = 432
SUB_BLOCKS = ((0, 8), (8, 7), (15, 7))
PHASE_BITS = 22
PHASE_MASK = (1 << PHASE_BITS) - 1


# tables

def sine_table():
    return [min(32767, int(math.floor(32768 * math.sin(2 * math.pi * i / 2048) + 0.5)))
            for i in range(513)]


def seed_table():
    return [min(32767, int(math.floor(2 ** 22 / math.sqrt(256 * (j + 64) + 128) + 0.5)))
            for j in range(192)]


def atan_table():
    return [int(math.floor(math.atan(2.0 ** -i) * 2 ** 16 / (2 * math.pi) + 0.5)) for i in range(14)]


SINE = np.array(sine_table(), dtype=np.int64)
SEED = seed_table()
ATAN = atan_table()


# operators, applied to I and Q separately

def rnd(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sat16(value):
    return sat(value, 16)


def sat8(value):
    return sat(value, 8)


def clipped_parts(value, shift):
    """Parts whose rounded value lies outside the 8-bit range, so that sat8 changes them."""
    rounded = rnd(value, shift)
    return int(np.count_nonzero(sat8(rounded) != rounded))


def shr(value, shift):
    if shift >= 1:
        return rnd(value, shift)
    return sat16(np.asarray(value, dtype=np.int64) << -shift)


class Saturation:
    """Counts values that a saturating stage changed, by stage name."""

    def __init__(self):
        self.counts = {}

    def __call__(self, stage, value, bits=16):
        value = np.asarray(value, dtype=np.int64)
        limited = sat(value, bits)
        changed = int(np.count_nonzero(limited != value))
        self.counts[stage] = self.counts.get(stage, 0) + changed
        return limited


# complex integers are pairs (re, im) of int64 arrays

def cmul(a, b, conj_a=False):
    if conj_a:
        a = conj(a)
    a_re, a_im = a
    b_re, b_im = b
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def cmatmul(a, b):
    a_re, a_im = a
    b_re, b_im = b
    return a_re @ b_re - a_im @ b_im, a_re @ b_im + a_im @ b_re


def conj(z):
    """(I, sat16(-Q)): a 16-bit negation, so -32768 becomes 32767."""
    return z[0], sat16(-np.asarray(z[1], dtype=np.int64))


def chip_value(code):
    code = np.asarray(code) % 4
    return (np.choose(code, [1, 0, -1, 0]).astype(np.int64),
            np.choose(code, [0, 1, 0, -1]).astype(np.int64))


def rot(z, phase, saturation=None, stage="rot"):
    """Rotate z by phase in 2^-22 turns, with the 11-bit quarter-wave sine table."""
    z_re = np.asarray(z[0], dtype=np.int64)
    z_im = np.asarray(z[1], dtype=np.int64)
    phase = np.asarray(phase, dtype=np.int64) & PHASE_MASK
    index = ((phase + (1 << 10)) >> 11) & 2047
    quadrant = index >> 9
    r = index & 511
    low, high = SINE[r], SINE[512 - r]
    sine = np.choose(quadrant, [low, high, -low, -high])
    cosine = np.choose(quadrant, [high, -low, -high, low])
    out_re = rnd(z_re * cosine - z_im * sine, 15)
    out_im = rnd(z_re * sine + z_im * cosine, 15)
    limit = saturation or (lambda _stage, value: sat16(value))
    return limit(stage, out_re), limit(stage, out_im)


# configuration

@dataclass
class CodeMap:
    active: bool = False
    window: int = 0
    walsh: int = 0


@dataclass
class Config:
    midamble: tuple = (0, 0, 0, 0)
    windows: int = 16
    scramble: int = 0
    codes: list = field(default_factory=lambda: [CodeMap() for _ in range(CODES)])
    mf_shift: int = 0
    gram_shift: int = 0
    out_shift: int = 0
    sol_shift: int = 0

    @property
    def taps(self):
        return min(16, 128 // self.windows)

    def active(self, code):
        entry = self.codes[code]
        return bool(entry.active) and entry.window < self.windows

    def registers(self):
        words = list(self.midamble)
        words.append((self.windows & 0x1F) | ((self.scramble & 0xFFFF) << 16))
        words.append((self.mf_shift & 0x1F) | ((self.gram_shift & 0x1F) << 8)
                     | ((self.out_shift & 0xF) << 16) | ((self.sol_shift & 0xF) << 24))
        for pair in range(8):
            word = 0
            for half in range(2):
                entry = self.codes[2 * pair + half]
                value = (int(bool(entry.active)) << 15) | ((entry.window & 0xF) << 8) | (entry.walsh & 0xF)
                word |= value << (16 * half)
            words.append(word)
        return words


def midamble_chips(config):
    bits = [(config.midamble[n // 32] >> (n % 32)) & 1 for n in range(PERIOD)]
    code = [(n % 4) + 2 * bit for n, bit in enumerate(bits)]
    return chip_value(code)


def code_chips(config, code):
    walsh = config.codes[code].walsh
    values = []
    for q in range(Q):
        sign = ((config.scramble >> q) & 1) ^ (bin(walsh & q).count("1") & 1)
        values.append((q % 4) + 2 * sign)
    return chip_value(values)


# midamble estimation

def cordic_angle(z_re, z_im):
    z_re, z_im = int(z_re), int(z_im)
    if z_re == 0 and z_im == 0:
        return 0
    shift = 0
    while not (-(1 << 15) <= (z_re >> shift) < (1 << 15) and -(1 << 15) <= (z_im >> shift) < (1 << 15)):
        shift += 1
    x, y = z_re >> shift, z_im >> shift
    theta = 0
    if x < 0:
        x, y, theta = -x, -y, 1 << 15
    for i in range(14):
        if y >= 0:
            x, y, theta = x + (y >> i), y - (x >> i), theta + ATAN[i]
        else:
            x, y, theta = x - (y >> i), y + (x >> i), theta - ATAN[i]
        assert -(1 << 17) <= x < (1 << 17) and -(1 << 17) <= y < (1 << 17)
    theta &= 0xFFFF
    return theta - (1 << 16) if theta >= (1 << 15) else theta


def strong_positions(config, hc):
    """Positions whose power over the antennas is at least 1/8 of the largest in their window."""
    width = config.taps
    power = (hc[0] * hc[0] + hc[1] * hc[1]).sum(axis=0)
    peak = np.repeat(power.reshape(config.windows, width).max(axis=1), width)
    return (8 * power >= peak) & (peak > 0)


def estimate(config, midamble_field, correction="strong", saturation=None):
    """Channel estimate hc[a][s], half estimates q_h and offsets omega_w from the midamble field.

    correction "strong" is the specified estimator. "every" reconstructs from every position and
    sums every position, "none" takes q_h from the plain half correlations; both are kept for the
    measurements only.
    """
    limit = saturation or (lambda _stage, value: sat16(value))
    width = config.taps
    positions = config.windows * width
    mc = midamble_chips(config)
    r = (midamble_field[0][:, 16:16 + PERIOD].astype(np.int64),
         midamble_field[1][:, 16:16 + PERIOD].astype(np.int64))
    p = np.arange(PERIOD)[:, None]
    s = np.arange(positions)[None, :]
    shifted = (mc[0][(p - s) % PERIOD], mc[1][(p - s) % PERIOD])

    def half_correlation(samples, half):
        rows = slice(64 * half, 64 * half + 64)
        return cmatmul((samples[0][:, rows], samples[1][:, rows]),
                       conj((shifted[0][rows], shifted[1][rows])))

    g = [half_correlation(r, half) for half in range(2)]
    hc = (limit("hc", rnd(g[0][0] + g[1][0], 7)), limit("hc", rnd(g[0][1] + g[1][1], 7)))
    strong = strong_positions(config, hc)

    e = None
    if correction == "none":
        used = np.ones(positions, dtype=bool)
        q = [(limit("q", rnd(g[h][0], 6)), limit("q", rnd(g[h][1], 6))) for h in range(2)]
    else:
        used = strong if correction == "strong" else np.ones(positions, dtype=bool)
        kept = (np.where(used, hc[0], 0), np.where(used, hc[1], 0))
        rebuilt = cmatmul(kept, (shifted[0].T, shifted[1].T))
        e = (r[0] - rebuilt[0], r[1] - rebuilt[1])
        d = [half_correlation(e, half) for half in range(2)]
        q = [(limit("q", rnd(64 * hc[0] + d[h][0], 6)), limit("q", rnd(64 * hc[1] + d[h][1], 6)))
             for h in range(2)]

    omega = np.zeros(WINDOWS, dtype=np.int64)
    sums = np.zeros((WINDOWS, 2), dtype=np.int64)
    for w in range(config.windows):
        taps = np.arange(w * width, (w + 1) * width)
        taps = taps[used[taps]]
        z = cmul((q[0][0][:, taps], q[0][1][:, taps]), (q[1][0][:, taps], q[1][1][:, taps]), conj_a=True)
        sums[w] = z[0].sum(), z[1].sum()
        omega[w] = cordic_angle(*sums[w])
    return {"hc": hc, "q": q, "omega": omega, "g": g, "strong": strong, "z": sums, "e": e}


def tail_and_head(config, midamble_field, hc, saturation=None):
    limit = saturation or (lambda _stage, value: sat16(value))
    width = config.taps
    positions = config.windows * width
    mc = midamble_chips(config)
    s = np.arange(positions)
    tail = [np.zeros((ANTENNAS, 15), dtype=np.int64) for _ in range(2)]
    head = [np.zeros((ANTENNAS, 15), dtype=np.int64) for _ in range(2)]
    for f in range(15):
        early = (s % width) <= f
        tail_chips = (np.where(early, mc[0][(f - 16 - s) % PERIOD], 0),
                      np.where(early, mc[1][(f - 16 - s) % PERIOD], 0))
        head_chips = (np.where(~early, mc[0][(f - s) % PERIOD], 0),
                      np.where(~early, mc[1][(f - s) % PERIOD], 0))
        own = cmatmul(hc, tail_chips)
        late = cmatmul(hc, head_chips)
        tail[0][:, f] = limit("tail", midamble_field[0][:, f] - own[0])
        tail[1][:, f] = limit("tail", midamble_field[1][:, f] - own[1])
        head[0][:, f] = limit("head", late[0])
        head[1][:, f] = limit("head", late[1])
    return tuple(tail), tuple(head)


# responses

def convolutions(config, hc):
    """conv[a][k][n] for every active code, n = 0 to 30 (zero past W + 14)."""
    width = config.taps
    conv = (np.zeros((ANTENNAS, CODES, TAPS), dtype=np.int64),
            np.zeros((ANTENNAS, CODES, TAPS), dtype=np.int64))
    for k in range(CODES):
        if not config.active(k):
            continue
        chips = code_chips(config, k)
        base = config.codes[k].window * width
        for n in range(width + 15):
            for t in range(max(0, n - 15), min(width - 1, n) + 1):
                term = cmul((chips[0][n - t], chips[1][n - t]), (hc[0][:, base + t], hc[1][:, base + t]))
                conv[0][:, k, n] += term[0]
                conv[1][:, k, n] += term[1]
    return conv


def responses(config, hc, saturation=None):
    limit = saturation or (lambda _stage, value: sat16(value))
    conv = convolutions(config, hc)
    return limit("b", rnd(conv[0], 2)), limit("b", rnd(conv[1], 2))


def symbol_time(half, symbol):
    return 496 * half + 16 * symbol


def code_omega(config, omega):
    return np.array([omega[config.codes[k].window] if config.active(k) else 0 for k in range(CODES)],
                    dtype=np.int64)


def rotated_responses(config, b, omega, half, reference, saturation=None):
    n = np.arange(TAPS)
    phase = code_omega(config, omega)[:, None] * (symbol_time(half, reference) + n[None, :] - CENTRE)
    return rot(b, phase[None, :, :], saturation, "B")


# solver

def matched_filter(config, big_b, x, omega, first, count, saturation=None):
    """y[k][i] for the symbols of one sub-block, x holding the 367 chips of the half."""
    limit = saturation or (lambda _stage, value: sat16(value))
    y0 = (np.zeros((CODES, count), dtype=np.int64), np.zeros((CODES, count), dtype=np.int64))
    for offset in range(count):
        i = first + offset
        window = (x[0][:, 16 * i:16 * i + TAPS], x[1][:, 16 * i:16 * i + TAPS])
        for k in range(CODES):
            term = cmul((big_b[0][:, k, :], big_b[1][:, k, :]), window, conj_a=True)
            y0[0][k, offset] = term[0].sum()
            y0[1][k, offset] = term[1].sum()
    y1 = (limit("y1", rnd(y0[0], config.mf_shift)), limit("y1", rnd(y0[1], config.mf_shift)))
    steps = np.arange(count)[None, :]
    phase = -16 * code_omega(config, omega)[:, None] * steps
    return rot(y1, phase, saturation, "y"), y0


def reference_gram(config, big_b, saturation=None):
    limit = saturation or (lambda _stage, value: sat16(value))
    rows = (big_b[0].transpose(1, 0, 2).reshape(CODES, -1), big_b[1].transpose(1, 0, 2).reshape(CODES, -1))
    raw0 = cmatmul(conj(rows), (rows[0].T, rows[1].T))
    late = (big_b[0][:, :, 16:].transpose(1, 0, 2).reshape(CODES, -1),
            big_b[1][:, :, 16:].transpose(1, 0, 2).reshape(CODES, -1))
    early = (big_b[0][:, :, :15].transpose(1, 0, 2).reshape(CODES, -1),
             big_b[1][:, :, :15].transpose(1, 0, 2).reshape(CODES, -1))
    raw1 = cmatmul(conj(late), (early[0].T, early[1].T))
    upper = np.triu(np.ones((CODES, CODES), dtype=bool))
    t0 = [limit("T", rnd(part, config.gram_shift)) for part in raw0]
    lower = conj((t0[0].T, t0[1].T))
    t0 = (np.where(upper, t0[0], lower[0]), np.where(upper, t0[1], lower[1]))

    # the diagonal is real by definition, even where a saturated conj of B would leave a remainder
    np.fill_diagonal(t0[1], 0)
    t1 = (limit("T", rnd(raw1[0], config.gram_shift)), limit("T", rnd(raw1[1], config.gram_shift)))
    return t0, t1, raw0


def band(row, col):
    return 0 <= row // 16 - col // 16 <= 1


def sub_block_matrix(config, t0, t1, omega, half, first, count, saturation=None):
    """Lower band of A for the sub-block, zero elsewhere."""
    size = 16 * count
    w = code_omega(config, omega)
    a = (np.zeros((size, size), dtype=np.int64), np.zeros((size, size), dtype=np.int64))
    for block_row in range(count):
        for block_col in (block_row - 1, block_row):
            if block_col < 0:
                continue
            if block_row == block_col:
                g = t0
            else:
                g = conj((t1[0].T, t1[1].T))
            time_row = symbol_time(half, first + block_row)
            time_col = symbol_time(half, first + block_col)
            phase = w[None, :] * time_col - w[:, None] * time_row
            entry = rot(g, phase, saturation, "A")
            rows = slice(16 * block_row, 16 * block_row + 16)
            cols = slice(16 * block_col, 16 * block_col + 16)
            a[0][rows, cols] = entry[0]
            a[1][rows, cols] = entry[1]
    lower = np.tril(np.ones((size, size), dtype=bool))
    return a[0] * lower, a[1] * lower


def pivot(value):
    """Even shift and reciprocal square root 2^22 / sqrt(m) of a positive pivot."""
    value = int(value)
    shift = 0
    while value >> shift >= 1 << 16:
        shift += 2
    while (value << -shift if shift < 0 else value >> shift) < 1 << 14:
        shift -= 2
    m = value >> shift if shift >= 0 else value << -shift
    y0 = SEED[(m >> 8) - 64]
    t = (y0 * y0) >> 14
    u = m * t
    w = max(0, 3 * (1 << 30) - u) >> 15
    return min(32767, (y0 * w + (1 << 15)) >> 16), shift


def cholesky(a, saturation=None):
    limit = saturation or (lambda _stage, value: sat16(value))
    size = a[0].shape[0]
    l_re = np.zeros((size, size), dtype=np.int64)
    l_im = np.zeros((size, size), dtype=np.int64)
    scale = np.zeros(size, dtype=np.int64)
    shifts = np.zeros(size, dtype=np.int64)
    singular = np.zeros(size, dtype=bool)
    for c in range(size):
        rows = np.array([r for r in range(c, size) if band(r, c)])
        dot = cmatmul((l_re[rows, :c], l_im[rows, :c]), conj((l_re[c, :c], l_im[c, :c])))
        v_re = (a[0][rows, c] << 14) - dot[0]
        v_im = (a[1][rows, c] << 14) - dot[1]

        # the pivot is the real part; a saturated conj can leave a small imaginary part
        if v_re[0] <= 0:
            singular[c] = True
            continue
        scale[c], shifts[c] = pivot(v_re[0])
        below = rows[1:]
        for part, target in ((v_re[1:], l_re), (v_im[1:], l_im)):
            scaled = shr(limit("v", rnd(part, 14)) * scale[c], 8 + shifts[c] // 2)
            target[below, c] = limit("L", scaled)
    return (l_re, l_im), scale, shifts, singular


def substitute(l, scale, shifts, y, sol_shift=0, saturation=None, gain_before_rounding=False):
    """Forward and back substitution.

    gain_before_rounding is not the specified arithmetic: it rounds the forward accumulator by 7
    only and applies the whole shift 15 + sh_r / 2 after the multiplication, so the 16-bit value
    carries the gain 2^sol_shift. It is kept for the measurements.
    """
    limit = saturation or (lambda _stage, value: sat16(value))
    size = len(scale)
    gain = 7 + sol_shift
    deferred = 0 if gain_before_rounding else sol_shift
    z = (np.zeros(size, dtype=np.int64), np.zeros(size, dtype=np.int64))
    for r in range(size):
        dot = cmatmul((l[0][r, :r], l[1][r, :r]), (z[0][:r], z[1][:r]))
        for part, acc in ((0, (y[0][r] << gain) - dot[0]), (1, (y[1][r] << gain) - dot[1])):
            rounded = limit("z acc", rnd(acc, 7 + deferred))
            z[part][r] = limit("z", shr(rounded * scale[r], 15 + shifts[r] // 2 - deferred))
    d = (np.zeros(size, dtype=np.int64), np.zeros(size, dtype=np.int64))
    for r in reversed(range(size)):
        dot = cmatmul(conj((l[0][r + 1:, r], l[1][r + 1:, r])), (d[0][r + 1:], d[1][r + 1:]))
        for part, acc in ((0, (z[0][r] << 7) - dot[0]), (1, (z[1][r] << 7) - dot[1])):
            d[part][r] = limit("d", shr(limit("d acc", rnd(acc, 7)) * scale[r], 15 + shifts[r] // 2))
    return z, d


# carrier-timeslot

def half_chips(half, fields, tail, head, saturation=None):
    """x[a][c] for c = 0 to 366 of one half, with the head subtracted and the tail appended."""
    limit = saturation or (lambda _stage, value: sat16(value))
    data = fields[1 + half]
    x_re = np.zeros((ANTENNAS, HALF_CHIPS + 15), dtype=np.int64)
    x_im = np.zeros((ANTENNAS, HALF_CHIPS + 15), dtype=np.int64)
    x_re[:, :HALF_CHIPS] = data[0]
    x_im[:, :HALF_CHIPS] = data[1]
    if half == 0:
        x_re[:, HALF_CHIPS:] = tail[0]
        x_im[:, HALF_CHIPS:] = tail[1]
    else:
        x_re[:, :15] = limit("x", x_re[:, :15] - head[0])
        x_im[:, :15] = limit("x", x_im[:, :15] - head[1])
    return x_re, x_im


def negative_full_scale(*values):
    """Imaginary parts of -32768 among conj operands, which the saturating conj changes."""
    return sum(int(np.count_nonzero(np.asarray(value[1]) == -32768)) for value in values)


def run_slot(config, fields, correction="strong", tail_correction="plan", keep=False, omega=None,
             gain_before_rounding=False):
    """Soft symbols soft[half][symbol][code] (pairs of I and Q) for one carrier-timeslot.

    fields holds (re, im) int arrays of shape (8, 144), (8, 352), (8, 352) for the midamble
    field and the two halves. tail_correction "zero" reads zeros past half 1 and subtracts no
    head, "raw" reads the midamble field's first chips as they are. omega replaces the
    estimated offsets. correction and gain_before_rounding select the variants of estimate and
    substitute that the measurements compare.
    """
    saturation = Saturation()
    est = estimate(config, fields[0], correction, saturation)
    hc = est["hc"]
    omega = est["omega"] if omega is None else np.asarray(omega, dtype=np.int64)
    tail, head = tail_and_head(config, fields[0], hc, saturation)
    zeros = np.zeros((ANTENNAS, 15), dtype=np.int64)
    if tail_correction == "zero":
        tail, head = (zeros, zeros), (zeros, zeros)
    elif tail_correction == "raw":
        tail, head = (fields[0][0][:, :15], fields[0][1][:, :15]), (zeros, zeros)
    b = responses(config, hc, saturation)
    reference = rotated_responses(config, b, omega, 0, 0, saturation)
    t0, t1, raw0 = reference_gram(config, reference, saturation)
    soft = np.zeros((2, SYMBOLS, CODES, 2), dtype=np.int64)
    d_all = np.zeros((2, SYMBOLS, CODES, 2), dtype=np.int64)
    active = np.array([config.active(k) for k in range(CODES)])
    strong = est["strong"]
    q0 = (est["q"][0][0][:, strong], est["q"][0][1][:, strong])
    upper = np.triu(np.ones((CODES, CODES), dtype=bool), 1)
    trace = {"shifts": (config.mf_shift, config.gram_shift, config.sol_shift, config.out_shift),
             "hc": hc, "omega": omega, "strong": strong, "tail": tail, "head": head, "b": b,
             "t0": t0, "t1": t1, "raw_t0": raw0, "estimate": est, "y0": [], "y": [], "z": [], "singular": 0,
             "singular_inactive": 0, "singular_blocks": [], "x": [], "blocks": [], "clipped": [0, 0],
             "conj": negative_full_scale(q0, reference, (t0[0][upper], t0[1][upper]), t1)}
    for half in range(2):
        x = half_chips(half, fields, tail, head, saturation)
        trace["x"].append(x)
        for first, count in SUB_BLOCKS:
            big_b = rotated_responses(config, b, omega, half, first, saturation)
            y, y0 = matched_filter(config, big_b, x, omega, first, count, saturation)
            a = sub_block_matrix(config, t0, t1, omega, half, first, count, saturation)
            l, scale, shifts, singular = cholesky(a, saturation)
            flat_y = (y[0].T.reshape(-1), y[1].T.reshape(-1))
            z, d = substitute(l, scale, shifts, flat_y, config.sol_shift, saturation, gain_before_rounding)
            d = np.stack([d[0].reshape(count, CODES), d[1].reshape(count, CODES)], axis=-1)
            d_all[half, first:first + count] = d
            soft[half, first:first + count] = saturation("soft", rnd(d, config.out_shift), 8)
            trace["clipped"][half] += clipped_parts(d, config.out_shift)
            trace["y0"].append(y0)
            trace["y"].append(y)
            column_active = np.tile(active, count)
            trace["singular"] += int(np.count_nonzero(singular & column_active))
            if (singular & column_active).any():
                trace["singular_blocks"].append((half, first))
            trace["singular_inactive"] += int(np.count_nonzero(singular & ~column_active))
            trace["conj"] += negative_full_scale(big_b, l)
            trace["z"].append(z)
            if keep:
                trace["blocks"].append({"half": half, "first": first, "B": big_b, "y": y, "A": a,
                                        "L": l, "scale": scale, "shifts": shifts, "z": z, "d": d})
    trace["d"] = d_all
    trace["saturation"] = saturation.counts
    return soft, trace


# floating-point reference

def float_responses(config, taps, omega, scale=0.25):
    """Continuous-phase responses h[k][a][n] from complex taps per window, antenna and tap."""
    result = {}
    for k in range(CODES):
        if not config.active(k):
            continue
        chips = code_chips(config, k)
        chips = chips[0] + 1j * chips[1]
        window = config.codes[k].window
        channel = taps[window]
        response = np.zeros((ANTENNAS, channel.shape[1] + Q - 1), dtype=complex)
        for a in range(ANTENNAS):
            response[a] = np.convolve(chips, channel[a]) * scale
        result[k] = (response, float(omega[window]))
    return result


def float_solve(config, responses_by_code, x, half, symbols):
    """Zero-forcing solution over the given symbols, x as a complex (8, 367) array."""
    codes = sorted(responses_by_code)
    columns = []
    for i in symbols:
        for k in codes:
            response, omega = responses_by_code[k]
            length = response.shape[1]
            column = np.zeros((ANTENNAS, x.shape[1]), dtype=complex)
            times = symbol_time(half, i) + np.arange(length) - CENTRE
            ramp = np.exp(2j * np.pi * omega * times / 2 ** PHASE_BITS)
            stop = min(x.shape[1], 16 * i + length)
            column[:, 16 * i:stop] = (response * ramp[None, :])[:, :stop - 16 * i]
            columns.append(column.reshape(-1))
    h = np.array(columns).T
    gram = h.conj().T @ h
    mf = h.conj().T @ x.reshape(-1)
    solution = np.linalg.solve(gram, mf)
    d = np.zeros((len(symbols), CODES), dtype=complex)
    for index, value in enumerate(solution):
        d[index // len(codes), codes[index % len(codes)]] = value
    return d


def float_half(config, responses_by_code, x, half, whole=True):
    """d[i][k] of one half, solved over the whole half or per sub-block."""
    if whole:
        return float_solve(config, responses_by_code, x, half, range(SYMBOLS))
    parts = [float_solve(config, responses_by_code, x, half, range(first, first + count))
             for first, count in SUB_BLOCKS]
    return np.concatenate(parts)
