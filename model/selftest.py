#!/usr/bin/env python3
"""Hand-computed checks of the model's operators and a consistency check of tests/cases/."""

import argparse
import os
import sys

import numpy as np

import jd_model as jd

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = ("workload", "codes1", "codes16_km16", "km2", "offset_pos", "offset_neg", "fullscale",
         "zero", "tail", "malformed", "rewrite")
WIDTHS = {"regs.memh": 12, "stream.memh": 34, "expect.memh": 18, "counts.memh": 8, "sat.memh": 3}
BEATS_PER_HALF = 4 * jd.SYMBOLS
HALF_PARTS = 2 * jd.CODES * jd.SYMBOLS

failures = []
counted = [0]


def check(name, got, expected):
    counted[0] += 1
    got = np.asarray(got).tolist()
    expected = np.asarray(expected).tolist()
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


def check_near(name, got, expected, tolerance):
    counted[0] += 1
    if abs(got - expected) > tolerance:
        failures.append(f"{name}: got {got}, expected {expected} within {tolerance}")


def operators():
    check("rnd(5, 1)", jd.rnd(5, 1), 3)
    check("rnd(-5, 1)", jd.rnd(-5, 1), -2)
    check("rnd(-3, 2)", jd.rnd(-3, 2), -1)
    check("rnd(7, 0)", jd.rnd(7, 0), 7)
    check("sat16", jd.sat16([40000, -40000, 123]), [32767, -32768, 123])
    check("sat8", jd.sat8([-129, 128, -5]), [-128, 127, -5])
    check("shr(5, 1)", jd.shr(5, 1), 3)
    check("shr(3, -2)", jd.shr(3, -2), 12)
    check("shr(20000, -1)", jd.shr(20000, -1), 32767)

    # 254 and -257 round to 127 and -128, which sat8 keeps
    check("clipped_parts(out_shift 1)", jd.clipped_parts([255, 254, -256, -257, -258], 1), 2)
    check("clipped_parts(out_shift 0)", jd.clipped_parts([127, 128, -128, -129], 0), 2)


def tables():
    check("S[0], S[1], S[256], S[511], S[512]",
          [jd.SINE[0], jd.SINE[1], jd.SINE[256], jd.SINE[511], jd.SINE[512]], [0, 101, 23170, 32767, 32767])
    check("SEED[0], SEED[191]", [jd.SEED[0], jd.SEED[191]], [32641, 16400])
    check("A[0], A[1], A[13]", [jd.ATAN[0], jd.ATAN[1], jd.ATAN[13]], [8192, 4836, 1])
    check("table sizes", [len(jd.SINE), len(jd.SEED), len(jd.ATAN)], [513, 192, 14])


def rotation():
    check("rot((1000, 0), 0)", jd.rot((1000, 0), 0), (1000, 0))
    check("rot((1000, 0), quarter turn)", jd.rot((1000, 0), 1 << 20), (0, 1000))
    check("rot((100, 0), half turn)", jd.rot((100, 0), 1 << 21), (-100, 0))
    check("rot((-32768, 0), -quarter turn)", jd.rot((-32768, 0), -(1 << 20)), (0, 32767))
    check("rot((32767, 0), 1023) rounds to index 0", jd.rot((32767, 0), 1023), (32766, 0))
    check("rot((32767, 0), 1024) rounds to index 1", jd.rot((32767, 0), 1024), (32766, 101))


def cordic():
    for z, expected in (((1000, 0), 0), ((0, 1000), 16384), ((0, -1000), -16384), ((1000, 1000), 8192)):
        check_near(f"cordic{z}", jd.cordic_angle(*z), expected, 12)
    check_near("cordic(-1000, 0)", abs(jd.cordic_angle(-1000, 0)), 32768, 12)
    check("cordic(0, 0)", jd.cordic_angle(0, 0), 0)


def pivots():
    check("pivot(2^14)", jd.pivot(16384), (32767, 0))
    check("pivot(2^16)", jd.pivot(65536), (32767, 2))
    check("pivot(1)", jd.pivot(1), (32767, -14))
    check("pivot(1638400)", jd.pivot(1638400), (26214, 6))
    check_near("pivot(4000000)", jd.pivot(4000000)[0], 16777, 2)


def diagonal_system():
    """A = 100 I and y = 6400 give z = 640 and d = 64."""
    size = 16
    a = (100 * np.eye(size, dtype=np.int64), np.zeros((size, size), dtype=np.int64))
    l, scale, shifts, singular = jd.cholesky(a)
    check("diagonal pivots", (scale[0], shifts[0], int(singular.sum())), (26214, 6, 0))
    y = (np.full(size, 6400, dtype=np.int64), np.full(size, -6400, dtype=np.int64))
    z, d = jd.substitute(l, scale, shifts, y)
    check("diagonal z", (z[0][3], z[1][3]), (640, -640))
    check("diagonal d", (d[0][3], d[1][3]), (64, -64))
    return l, scale, shifts


def solution_gain():
    """sol_shift = 4 on A = 100 I: y = 400 gives the same z and d as y = 6400 without gain."""
    l, scale, shifts = diagonal_system()
    size = len(scale)
    y = (np.full(size, 400, dtype=np.int64), np.full(size, -400, dtype=np.int64))
    z, d = jd.substitute(l, scale, shifts, y, sol_shift=4)
    check("gain z", (z[0][3], z[1][3]), (640, -640))
    check("gain d", (d[0][3], d[1][3]), (64, -64))

    # the accumulator is rounded by 7 + sol_shift, so 2^4 * 4000 does not saturate it
    y = (np.full(size, 4000, dtype=np.int64), np.full(size, -4000, dtype=np.int64))
    z, d = jd.substitute(l, scale, shifts, y, sol_shift=4)
    check("gain after rounding z", (z[0][3], z[1][3]), (6400, -6400))
    check("gain after rounding d", (d[0][3], d[1][3]), (640, -640))

    config = jd.Config(mf_shift=10, gram_shift=12, out_shift=3, sol_shift=6)
    check("SCALE word", hex(config.registers()[5]), hex(0x0603_0C0A))


def forward_saturation():
    """Two rows, y_c = 16384 and sh_c = 6, sol_shift = 3, L[1][0] = -1024.

    Row 1 accumulates 2^10 * (y[1] + z[0]), which rounds to 40,000 and saturates.
    """
    lower = (np.array([[0, 0], [-1024, 0]], dtype=np.int64), np.zeros((2, 2), dtype=np.int64))
    scale = np.array([16384, 16384], dtype=np.int64)
    shifts = np.array([6, 6], dtype=np.int64)
    y = (np.array([20000, 30000]), np.array([-20000, -30000]))
    saturation = jd.Saturation()
    z, _ = jd.substitute(lower, scale, shifts, y, sol_shift=3, saturation=saturation)
    check("z with a saturated forward accumulator", (z[0].tolist(), z[1].tolist()),
          ([10000, 16384], [-10000, -16384]))
    check("saturated forward accumulators", saturation.counts.get("z acc"), 2)


def saturating_conj():
    check("conj(5 - 32768j)", jd.conj((5, -32768)), (5, 32767))
    check("conj(5 + 32767j)", jd.conj((5, 32767)), (5, -32767))
    check("conj(0 - 32768j) * 3", jd.cmul((0, -32768), (3, 0), conj_a=True), (0, 98301))

    # T0[0][1] saturates to -32768j, so T0[1][0] is 32767j
    big_b = (np.zeros((jd.ANTENNAS, jd.CODES, jd.TAPS), dtype=np.int64),
             np.zeros((jd.ANTENNAS, jd.CODES, jd.TAPS), dtype=np.int64))
    big_b[0][0, 0, 0] = 200
    big_b[1][0, 1, 0] = -200
    t0, t1, _ = jd.reference_gram(jd.Config(), big_b)
    check("T0[0][1]", (t0[0][0, 1], t0[1][0, 1]), (0, -32768))
    check("T0[1][0]", (t0[0][1, 0], t0[1][1, 0]), (0, 32767))

    # back substitution takes conj(L[1][0]) with L[1][0] = -32768j
    lower = (np.zeros((2, 2), dtype=np.int64), np.array([[0, 0], [-32768, 0]], dtype=np.int64))
    scale = np.array([16384, 16384], dtype=np.int64)
    shifts = np.array([-2, -2], dtype=np.int64)
    z, d = jd.substitute(lower, scale, shifts, (np.array([0, 100]), np.array([0, 0])))
    check("z with unit pivots", (z[0].tolist(), z[1].tolist()), ([0, 100], [0, 0]))
    check("d[0] = -conj(L[1][0]) d[1] / 128", (d[0][0], d[1][0]), (0, -25599))


def strong_positions():
    """Power summed over antennas against 1/8 of the window's largest, exact at the boundary."""
    config = jd.Config(windows=2)
    hc = (np.zeros((jd.ANTENNAS, 32), dtype=np.int64), np.zeros((jd.ANTENNAS, 32), dtype=np.int64))
    hc[0][0, 0] = 800
    hc[1][0, 3] = 283
    hc[0][0, 5] = 282
    hc[0][1, 7] = 200
    hc[1][2, 7] = 200
    hc[0][3, 9] = -1
    strong = jd.strong_positions(config, hc)
    check("strong positions of window 0", np.flatnonzero(strong[:16]), [0, 3, 7])
    check("strong positions of an empty window", np.flatnonzero(strong[16:]), [])


def impulse_estimate():
    """One window, one path of 1000 at tap 0: hc[0] = 1000 and the offset is zero."""
    config = jd.Config(midamble=(0x8773917F, 0x245ADEC6, 0x2AEA7D0E, 0x020C28D3), windows=1)
    mc = jd.midamble_chips(config)
    f = np.arange(jd.FIELD_CHIPS)
    field = (np.tile(1000 * mc[0][(f - 16) % jd.PERIOD], (jd.ANTENNAS, 1)),
             np.tile(1000 * mc[1][(f - 16) % jd.PERIOD], (jd.ANTENNAS, 1)))
    est = jd.estimate(config, field)
    check("hc[0][0]", (est["hc"][0][0, 0], est["hc"][1][0, 0]), (1000, 0))
    check("strong positions of one path", np.flatnonzero(est["strong"]), [0])
    check_near("omega", int(est["omega"][0]), 0, 2)

    # tail and head against the formulas written out as plain loops
    tail, head = jd.tail_and_head(config, field, est["hc"])
    hc = est["hc"]
    for f in (0, 7, 14):
        own = [0, 0]
        late = [0, 0]
        for s in range(16):
            product = jd.cmul((hc[0][0, s], hc[1][0, s]), (mc[0][(f - 16 - s) % 128], mc[1][(f - 16 - s) % 128]))
            other = jd.cmul((hc[0][0, s], hc[1][0, s]), (mc[0][(f - s) % 128], mc[1][(f - s) % 128]))
            for part in range(2):
                if s <= f:
                    own[part] += int(product[part])
                else:
                    late[part] += int(other[part])
        check(f"tail[0][{f}]", (tail[0][0, f], tail[1][0, f]),
              (field[0][0, f] - own[0], field[1][0, f] - own[1]))
        check(f"head[0][{f}]", (head[0][0, f], head[1][0, f]), tuple(late))


def formulas():
    """Entries of a random carrier-timeslot against the plan's formulas written as plain loops."""
    generator = np.random.default_rng(7)
    config = jd.Config(midamble=tuple(int(v) for v in generator.integers(0, 1 << 32, 4)), windows=4,
                       scramble=0x3A5C, mf_shift=9, gram_shift=12, out_shift=0)
    for k in range(0, 16, 2):
        config.codes[k] = jd.CodeMap(True, k % 4, (7 * k + 3) % 16)
    fields = tuple((generator.integers(-3000, 3000, (8, chips)), generator.integers(-3000, 3000, (8, chips)))
                   for chips in (144, 352, 352))

    # two paths a window over the noise, so that some positions are weak
    mc = jd.midamble_chips(config)
    f = np.arange(jd.FIELD_CHIPS)
    for w in range(config.windows):
        for delay, gain in ((w, (9000, -4000)), (w + 6, (-3500, 2000))):
            chips = (mc[0][(f - 16 - 16 * w - delay) % 128], mc[1][(f - 16 - 16 * w - delay) % 128])
            path = jd.cmul(np.array(gain)[:, None, None] * np.ones((1, 8, 1), dtype=np.int64), chips)
            fields[0][0][:] += path[0]
            fields[0][1][:] += path[1]
    config.sol_shift = 5
    soft, trace = jd.run_slot(config, fields, keep=True)
    omega, b, t0, t1 = trace["omega"], trace["b"], trace["t0"], trace["t1"]
    estimation_loops(config, fields[0], trace)
    half, first = 1, 8
    block = [entry for entry in trace["blocks"] if entry["half"] == half and entry["first"] == first][0]
    big_b, x = block["B"], trace["x"][half]

    def code_phase(k):
        return int(omega[config.codes[k].window]) if config.active(k) else 0

    k, l, i = 4, 10, 9
    phase = (code_phase(k) * (jd.symbol_time(half, first) + 5 - 432)) % (1 << 22)
    check("B[3][4][5]", (big_b[0][3, k, 5], big_b[1][3, k, 5]), jd.rot((b[0][3, k, 5], b[1][3, k, 5]), phase))

    y0 = [0, 0]
    for a in range(8):
        for n in range(31):
            product = jd.cmul((big_b[0][a, k, n], big_b[1][a, k, n]), (x[0][a, 16 * i + n], x[1][a, 16 * i + n]),
                              conj_a=True)
            y0 = [y0[0] + int(product[0]), y0[1] + int(product[1])]
    y1 = (jd.sat16(jd.rnd(y0[0], config.mf_shift)), jd.sat16(jd.rnd(y0[1], config.mf_shift)))
    y = jd.rot(y1, (-16 * code_phase(k) * (i - first)) % (1 << 22))
    check("y[4][9]", (block["y"][0][k, i - first], block["y"][1][k, i - first]), y)

    reference = jd.rotated_responses(config, b, omega, 0, 0)
    sums = {"T0": [0, 0], "T1": [0, 0]}
    for a in range(8):
        for n in range(31):
            product = jd.cmul((reference[0][a, k, n], reference[1][a, k, n]),
                              (reference[0][a, l, n], reference[1][a, l, n]), conj_a=True)
            sums["T0"] = [sums["T0"][0] + int(product[0]), sums["T0"][1] + int(product[1])]
        for n in range(15):
            product = jd.cmul((reference[0][a, l, n + 16], reference[1][a, l, n + 16]),
                              (reference[0][a, k, n], reference[1][a, k, n]), conj_a=True)
            sums["T1"] = [sums["T1"][0] + int(product[0]), sums["T1"][1] + int(product[1])]
    check("T0[4][10]", (t0[0][k, l], t0[1][k, l]), [jd.sat16(jd.rnd(v, config.gram_shift)) for v in sums["T0"]])
    check("T0[10][4]", (t0[0][l, k], -t0[1][l, k]), [jd.sat16(jd.rnd(v, config.gram_shift)) for v in sums["T0"]])
    check("T1[10][4]", (t1[0][l, k], t1[1][l, k]), [jd.sat16(jd.rnd(v, config.gram_shift)) for v in sums["T1"]])

    # row symbol I = J + 1 takes conj(T1[l][k]) for row code k and column code l
    row, col = 16 * 1 + k, 16 * 0 + l
    phase = (code_phase(l) * jd.symbol_time(half, first) - code_phase(k) * jd.symbol_time(half, first + 1))
    expected = jd.rot((t1[0][l, k], -t1[1][l, k]), phase % (1 << 22))
    check("A[20][10]", (block["A"][0][row, col], block["A"][1][row, col]), expected)

    lower, scale, shifts = block["L"], block["scale"], block["shifts"]
    row, col = 16 * 2 + 3, 16 * 1 + 6
    v = [int(block["A"][0][row, col]) << 14, int(block["A"][1][row, col]) << 14]
    for m in range(col):
        if jd.band(row, m) and jd.band(col, m):
            product = jd.cmul((lower[0][row, m], lower[1][row, m]), (lower[0][col, m], -lower[1][col, m]))
            v = [v[0] - int(product[0]), v[1] - int(product[1])]
    expected = [jd.sat16(jd.shr(jd.sat16(jd.rnd(part, 14)) * int(scale[col]), 8 + int(shifts[col]) // 2))
                for part in v]
    check("L[35][22]", (lower[0][row, col], lower[1][row, col]), expected)

    row = 16 * 3 + k
    gain = 7 + config.sol_shift
    acc = [int(block["y"][0][k, 3]) << gain, int(block["y"][1][k, 3]) << gain]
    for m in range(row):
        if jd.band(row, m):
            product = jd.cmul((lower[0][row, m], lower[1][row, m]), (block["z"][0][m], block["z"][1][m]))
            acc = [acc[0] - int(product[0]), acc[1] - int(product[1])]
    expected = [jd.sat16(jd.shr(jd.sat16(jd.rnd(part, gain)) * int(scale[row]),
                                15 + int(shifts[row]) // 2 - config.sol_shift)) for part in acc]
    check("z[52]", (block["z"][0][row], block["z"][1][row]), expected)

    acc = [int(block["z"][0][row]) << 7, int(block["z"][1][row]) << 7]
    for m in range(row + 1, 16 * 7):
        if jd.band(m, row):
            product = jd.cmul((lower[0][m, row], lower[1][m, row]), (block["d"][m // 16, m % 16, 0],
                                                                    block["d"][m // 16, m % 16, 1]), conj_a=True)
            acc = [acc[0] - int(product[0]), acc[1] - int(product[1])]
    expected = [jd.sat16(jd.shr(jd.sat16(jd.rnd(part, 7)) * int(scale[row]), 15 + int(shifts[row]) // 2))
                for part in acc]
    check("d[52]", block["d"][3, k], expected)
    check("soft of symbol 11, code 4", soft[half, first + 3, k],
          [jd.sat8(jd.rnd(value, config.out_shift)) for value in expected])

    # SAT_COUNT of each half
    clipped = [0, 0]
    for h in range(2):
        for value in trace["d"][h].ravel():
            rounded = int(jd.rnd(int(value), config.out_shift))
            clipped[h] += int(rounded < -128 or rounded > 127)
    check("clipped parts of each half", trace["clipped"], clipped)


def estimation_loops(config, field, trace):
    """Steps 3 to 6 of the midamble estimation for window 1, as plain loops over integers."""
    mc = jd.midamble_chips(config)
    hc = trace["hc"]
    width = config.taps
    positions = config.windows * width
    power = [sum(int(hc[0][a, s]) ** 2 + int(hc[1][a, s]) ** 2 for a in range(8)) for s in range(positions)]
    strong = []
    for s in range(positions):
        peak = max(power[(s // width) * width:(s // width + 1) * width])
        strong.append(peak > 0 and 8 * power[s] >= peak)
    check("strong positions", trace["strong"].tolist(), strong)

    w = 1
    z = [0, 0]
    for a in range(8):
        e = []
        for p in range(128):
            value = [int(field[0][a, 16 + p]), int(field[1][a, 16 + p])]
            for s in range(positions):
                if strong[s]:
                    product = jd.cmul((hc[0][a, s], hc[1][a, s]), (mc[0][(p - s) % 128], mc[1][(p - s) % 128]))
                    value = [value[0] - int(product[0]), value[1] - int(product[1])]
            e.append(value)
        for s in range(w * width, (w + 1) * width):
            if not strong[s]:
                continue
            q = []
            for h in range(2):
                d = [0, 0]
                for p in range(64 * h, 64 * h + 64):
                    product = jd.cmul((mc[0][(p - s) % 128], mc[1][(p - s) % 128]), e[p], conj_a=True)
                    d = [d[0] + int(product[0]), d[1] + int(product[1])]
                q.append([int(jd.sat16(jd.rnd(64 * int(hc[part][a, s]) + d[part], 6))) for part in range(2)])
            product = jd.cmul(q[0], q[1], conj_a=True)
            z = [z[0] + int(product[0]), z[1] + int(product[1])]
    check("omega of window 1", trace["omega"][w], jd.cordic_angle(*z))


def vectors():
    for case in CASES:
        counted[0] += 1
        folder = os.path.join(ROOT, "tests", "cases", case)
        lines = {}
        for name, width in WIDTHS.items():
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                failures.append(f"{case}/{name}: missing")
                continue
            with open(path) as handle:
                rows = handle.read().splitlines()
            comments = 0
            while comments < len(rows) and rows[comments].startswith("//"):
                comments += 1
            if comments == 0 or "generated by model/gen_cases.py" not in rows[0]:
                failures.append(f"{case}/{name}: no generator comment on the first line")
            body = rows[comments:]
            bad = [row for row in body if len(row) != width or any(c not in "0123456789abcdef" for c in row)]
            if bad:
                failures.append(f"{case}/{name}: {len(bad)} malformed lines, first {bad[0]!r}")
            lines[name] = body
        if "counts.memh" in lines and len(lines) == len(WIDTHS):
            counts = [int(value, 16) for value in lines["counts.memh"]]
            actual = [len(lines[name]) for name in ("regs.memh", "stream.memh", "expect.memh")]
            if counts != actual:
                failures.append(f"{case}: counts {counts} but files have {actual} lines")
            halves = len(lines["expect.memh"]) // BEATS_PER_HALF
            if len(lines["sat.memh"]) != halves:
                failures.append(f"{case}: sat.memh has {len(lines['sat.memh'])} lines for {halves} halves")
            high = [row for row in lines["sat.memh"] if int(row, 16) > HALF_PARTS]
            if high:
                failures.append(f"{case}/sat.memh: count {high[0]} above {HALF_PARTS}")


def inject(fault):
    """Replace one operator by a wrong one, so that the checks can be seen to fail."""
    if fault == "rnd":
        jd.rnd = lambda value, shift: np.asarray(value, dtype=np.int64) >> shift
    elif fault == "sine":
        jd.SINE[1] = 100
    elif fault == "seed":
        jd.SEED[0] = 32640
    elif fault == "conj":
        jd.conj = lambda z: (z[0], -np.asarray(z[1], dtype=np.int64))
    elif fault == "strong":
        def strict(config, hc):
            power = (hc[0] * hc[0] + hc[1] * hc[1]).sum(axis=0)
            peak = np.repeat(power.reshape(config.windows, config.taps).max(axis=1), config.taps)
            return (8 * power > peak) & (peak > 0)
        jd.strong_positions = strict
    elif fault == "forward":
        substitute = jd.substitute
        jd.substitute = lambda l, scale, shifts, y, sol_shift=0, saturation=None, *rest: substitute(
            l, scale, shifts, y, sol_shift, saturation, True)
    elif fault == "sol":
        substitute = jd.substitute
        jd.substitute = lambda l, scale, shifts, y, sol_shift=0, *rest, **options: substitute(
            l, scale, shifts, y, 0, *rest, **options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inject", choices=("rnd", "sine", "seed", "conj", "strong", "sol", "forward"),
                        help="break one operator first; the run must then fail")
    args = parser.parse_args()
    if args.inject:
        inject(args.inject)
    checks = (operators, tables, rotation, cordic, pivots, diagonal_system, solution_gain, forward_saturation,
              saturating_conj, strong_positions, impulse_estimate, formulas, vectors)
    for step in checks:
        try:
            step()
        except Exception as error:
            failures.append(f"{step.__name__}: {type(error).__name__}: {error}")
    for failure in failures:
        print("FAIL", failure)
    print(f"{max(counted[0] - len(failures), 0)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
