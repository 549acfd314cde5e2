#!/usr/bin/env python3
"""Figures for the design plan's Model results: schedule, sub-block loss, offsets, leakage, tail."""

import argparse
import os

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

import channel as ch
import gen_cases as cases
import jd_model as jd
import schedule

SEEDS = range(20)


def error_db(estimate, reference):
    estimate, reference = np.asarray(estimate), np.asarray(reference)
    return 10 * np.log10(np.mean(np.abs(estimate - reference) ** 2) / np.mean(np.abs(reference) ** 2))


def symbol_errors(estimate, transmitted):
    estimate = np.asarray(estimate)
    wrong = (np.sign(estimate.real) != np.sign(transmitted.real)).sum()
    wrong += (np.sign(estimate.imag) != np.sign(transmitted.imag)).sum()
    return int(wrong), 2 * transmitted.size


def soft_complex(soft):
    return soft[..., 0] + 1j * soft[..., 1]


def workload_scene(seed, offsets=None, snr_db=10.0, windows=8, paths=None):
    config = cases.full_config(windows, 0x5A3C)
    scene = cases.scenario(config, 5000 + seed, offsets=offsets, paths=paths, snr_db=snr_db)
    cases.choose_shifts(config, [scene.fields])
    return config, scene


def solutions(config, scene, true_channel=False, omega=None):
    """Bit-exact soft symbols and the floating-point solutions, all in soft-symbol units."""
    soft, trace = jd.run_slot(config, scene.fields, omega=omega)
    factor = 2.0 ** (config.gram_shift - config.mf_shift - config.out_shift)
    active = [k for k in range(jd.CODES) if config.active(k)]
    if true_channel:
        responses = scene.true_responses()
    else:
        responses = ch.estimated_responses(config, trace["hc"], trace["omega"])
    result = {"bit-exact": [], "whole": [], "sub-block": [], "sent": []}
    for half in range(2):
        if true_channel:
            start = jd.symbol_time(half, 0)
            x = scene.received[:, start:start + jd.HALF_CHIPS + 15]
            x = x if half == 0 else x[:, :jd.HALF_CHIPS]
        else:
            x = ch.x_complex(trace["x"][half], half)
        result["bit-exact"].append(soft_complex(soft[half])[:, active])
        result["whole"].append(factor * jd.float_half(config, responses, x, half, True)[:, active])
        result["sub-block"].append(factor * jd.float_half(config, responses, x, half, False)[:, active])
        scale = np.array([scene.scale_to_soft()[k] for k in active])
        result["sent"].append(scene.symbols[half][:, active] * scale[None, :])
    return {name: np.array(value) for name, value in result.items()}, trace


# 1. schedule

def measure_schedule():
    print("1. Schedule, cycles for one data half (16 codes, 8 antennas, W = 16)")
    print(f"{'lanes':>5} {'input':>6} {'mf':>6} {'rotate':>6} {'chol':>6} {'fwd':>6} {'back':>6} {'out':>4}"
          f" {'half':>6} {'x L/12':>7} {'gram':>6} {'slot':>6}  grids mf / gram / cholesky")
    for lanes in (6, 8, 10, 12, 16):
        phases, grids = schedule.half(lanes)
        half = sum(phases.values())
        slot, gram = schedule.slot(lanes, half)
        print(f"{lanes:5d} {phases['input']:6d} {phases['matched filter']:6d} {phases['gram rotation']:6d}"
              f" {phases['cholesky']:6d} {phases['forward']:6d} {phases['back']:6d} {phases['output']:4d}"
              f" {half:6d} {half * lanes / 12:7.0f} {gram[0]:6d} {slot:6d}"
              f"  {grids['matched filter'][0]}x{grids['matched filter'][1]}"
              f" / {gram[1]}x{gram[2]} / {grids['cholesky'][0]}x{grids['cholesky'][1]}")
    phases, _ = schedule.half(12)
    half = sum(phases.values())
    slot, _ = schedule.slot(12, half)
    ok = half <= schedule.HALF_BUDGET and slot <= schedule.SLOT_BUDGET
    print(f"   12 lanes: half {half} (limit {schedule.HALF_BUDGET}), carrier-timeslot {slot}"
          f" (limit {schedule.SLOT_BUDGET}): {'met' if ok else 'NOT MET'}")
    return ok


# 2. sub-block edge loss

def measure_edge_loss():
    for label, offsets in (("offsets within 1.5 kHz", None), ("no offset", [0.0] * jd.WINDOWS)):
        print(f"2. Sub-block edge loss, workload scenario (K_m = 8, 16 codes, 10 dB, {label}),"
              f" {len(SEEDS)} carrier-timeslots")
        totals = {"bit-exact": [], "whole": [], "sub-block": [], "sent": []}
        for seed in SEEDS:
            config, scene = workload_scene(seed, offsets=offsets)
            result, _ = solutions(config, scene)
            for name in totals:
                totals[name].append(result[name])
        result = {name: np.concatenate(value) for name, value in totals.items()}
        rows = (("float sub-blocks", "sub-block", "whole"), ("bit-exact", "bit-exact", "whole"),
                ("bit-exact", "bit-exact", "sub-block"))
        for name, estimate, reference in rows:
            print(f"   {name:16s} against float {reference:10s}:"
                  f" {error_db(result[estimate], result[reference]):6.1f} dB")
        edges = np.zeros(jd.SYMBOLS, dtype=bool)
        edges[[0, 7, 8, 14, 15, 21]] = True
        print(f"   float sub-blocks against whole half, edge symbols only:"
              f" {error_db(result['sub-block'][:, edges], result['whole'][:, edges]):6.1f} dB")
        for name in ("whole", "sub-block", "bit-exact"):
            wrong, total = symbol_errors(result[name], result["sent"])
            print(f"   {name:10s} against sent: {error_db(result[name], result['sent']):6.1f} dB,"
                  f" bit errors {wrong} of {total}")

    print("   no offset, gram_shift 2 below the rule (T0 four times larger, soft symbols near 16):")
    totals = {"bit-exact": [], "sub-block": []}
    for seed in SEEDS:
        config, scene = workload_scene(seed, offsets=[0.0] * jd.WINDOWS)
        config.gram_shift -= 2
        result, _ = solutions(config, scene)
        for name in totals:
            totals[name].append(result[name])
    result = {name: np.concatenate(value) for name, value in totals.items()}
    print(f"   bit-exact        against float sub-block : {error_db(result['bit-exact'], result['sub-block']):6.1f} dB")


# 3. frequency offset

def measure_offsets():
    print("3. Offset on every window, K_m = 8, 16 codes, 15 dB; float whole half uses the true"
          " channel and offset")
    figures = {}
    for hz in (0.0, 1500.0, -1500.0):
        for estimator in ("plan", "strong taps only"):
            totals = {"bit-exact": [], "whole": [], "sent": []}
            omega_error = []
            for seed in SEEDS:
                config, scene = workload_scene(seed, offsets=[hz] * jd.WINDOWS, snr_db=15.0)
                omega = None
                if estimator != "plan":
                    hc = jd.estimate(config, scene.fields[0])["hc"]
                    omega = np.zeros(jd.WINDOWS, dtype=np.int64)
                    omega[:config.windows] = np.round(thresholded_offsets(config, scene.fields[0], hc))
                result, trace = solutions(config, scene, true_channel=True, omega=omega)
                for name in totals:
                    totals[name].append(result[name])
                omega_error.append(trace["omega"][:config.windows] - ch.hz_to_omega(hz))
            result = {name: np.concatenate(value) for name, value in totals.items()}
            omega_error = np.concatenate(omega_error)
            against_float = error_db(result["bit-exact"], result["whole"])
            against_sent = error_db(result["bit-exact"], result["sent"])
            float_sent = error_db(result["whole"], result["sent"])
            wrong, total = symbol_errors(result["bit-exact"], result["sent"])
            figures[(hz, estimator)] = (against_float, against_sent)
            print(f"   {hz:+7.0f} Hz, {estimator:16s}: bit-exact against float {against_float:6.1f} dB,"
                  f" against sent {against_sent:6.1f} dB (float against sent {float_sent:6.1f} dB),"
                  f" bit errors {wrong} of {total}; omega error mean {omega_error.mean():6.0f},"
                  f" rms {np.sqrt(np.mean(omega_error ** 2)):5.0f}")
    return figures


def check_offset_cases(bound_db):
    ok = True
    for name, hz, seed in (("offset_pos", 1500.0, 501), ("offset_neg", -1500.0, 502)):
        config = cases.full_config(8, 0x7B1D)
        scene = cases.scenario(config, seed, offsets=[hz] * jd.WINDOWS, snr_db=15.0)
        cases.choose_shifts(config, [scene.fields])
        result, _ = solutions(config, scene, true_channel=True)
        figure = error_db(result["bit-exact"], result["sent"])
        met = figure <= bound_db
        ok &= met
        print(f"   case {name}: bit-exact against sent {figure:6.1f} dB, bound {bound_db:.0f} dB:"
              f" {'met' if met else 'NOT MET'}")
    return ok


# 4. leakage correction

def thresholded_offsets(config, field, hc, fraction=1 / 8):
    """Float sketch: steps 3 to 6 over the positions holding at least 1/8 of the peak power only."""
    width = config.taps
    positions = config.windows * width
    mc = jd.midamble_chips(config)
    mc = mc[0] + 1j * mc[1]
    r = field[0][:, 16:144] + 1j * field[1][:, 16:144]
    estimate = hc[0] + 1j * hc[1]
    shifted = mc[(np.arange(jd.PERIOD)[:, None] - np.arange(positions)[None, :]) % jd.PERIOD]
    power = np.sum(np.abs(estimate) ** 2, axis=0)
    keep = power >= fraction * power.max()
    residual = r - (estimate * keep) @ shifted.T
    halves = [64 * estimate * keep + residual[:, 64 * h:64 * h + 64] @ np.conj(shifted[64 * h:64 * h + 64])
              for h in range(2)]
    omega = []
    for w in range(config.windows):
        taps = np.arange(w * width, (w + 1) * width)
        taps = taps[keep[taps]]
        z = np.sum(np.conj(halves[0][:, taps]) * halves[1][:, taps])
        omega.append(np.angle(z) / (2 * np.pi) * 2 ** 16)
    return np.array(omega)


def measure_leakage():
    print("4. Offset estimate, K_m = 16 (W = 8), 16 equal single-path users, no noise")
    config = ch.config_for(16, [(k, k, k) for k in range(jd.CODES)], 0x5A3C)
    for hz in (0.0, 1500.0, -1500.0):
        truth = ch.hz_to_omega(hz)
        line = f"   {hz:+7.0f} Hz (omega {truth:6.0f}):"
        for seed in (1,):
            scene = ch.Scenario(config, [hz] * jd.WINDOWS, [ch.Path(0, 0.0)], seed=seed, fading=False).build()
            for label, leakage in (("steps 3 to 5", True), ("without", False)):
                omega = jd.estimate(config, scene.fields[0], leakage)["omega"].astype(float)
                line += f" {label}: mean {omega.mean():7.0f}, max error {np.abs(omega - truth).max():6.0f};"
            hc = jd.estimate(config, scene.fields[0])["hc"]
            omega = thresholded_offsets(config, scene.fields[0], hc)
            line += f" strong taps only: mean {omega.mean():7.0f}, max error {np.abs(omega - truth).max():6.0f}"
        print(line)
    print("   offset estimate with K_m from 1 to 16 at +1500 Hz, single path, no noise (mean over windows):")
    for windows in (1, 2, 4, 8, 16):
        cfg = ch.config_for(windows, [(w, w, w) for w in range(windows)], 0x5A3C)
        scene = ch.Scenario(cfg, [1500.0] * jd.WINDOWS, [ch.Path(0, 0.0)], seed=1, fading=False).build()
        plan = jd.estimate(cfg, scene.fields[0])["omega"][:windows].mean()
        plain = jd.estimate(cfg, scene.fields[0], False)["omega"][:windows].mean()
        sketch = thresholded_offsets(cfg, scene.fields[0], jd.estimate(cfg, scene.fields[0])["hc"]).mean()
        print(f"     K_m = {windows:2d}: steps 3 to 5 {plan:6.0f}, without {plain:6.0f},"
              f" strong taps only {sketch:6.0f} (true {ch.hz_to_omega(1500.0):.0f})")


# 5. midamble tail

def measure_tail():
    print("5. Midamble tail: K_m = 8, 16 codes, two equal paths at delays 0 and 15, no noise, no offset,"
          f" {len(SEEDS)} carrier-timeslots")
    paths = [ch.Path(0, 0.0), ch.Path(15, 0.0)]
    modes = (("with tail and head", "plan"), ("tail read as zero", "zero"), ("tail read raw", "raw"))
    points = ((0, 21), (0, 10), (1, 0))
    totals = {(mode, point): ([], []) for _, mode in modes for point in points}
    for seed in SEEDS:
        config = cases.full_config(8, 0x4D2B)
        scene = ch.Scenario(config, [0.0] * jd.WINDOWS, paths, seed=100 + seed, fading=False).build()
        cases.choose_shifts(config, [scene.fields])
        active = [k for k in range(jd.CODES) if config.active(k)]
        scale = np.array([scene.scale_to_soft()[k] for k in active])
        for _, mode in modes:
            soft, _ = jd.run_slot(config, scene.fields, tail_correction=mode)
            for half, symbol in points:
                totals[(mode, (half, symbol))][0].append(soft_complex(soft[half])[symbol, active])
                totals[(mode, (half, symbol))][1].append(scene.symbols[half][symbol, active] * scale)
        if seed == SEEDS[0]:
            example = (soft_complex(jd.run_slot(config, scene.fields)[0][0])[21, active[:4]],
                       scene.symbols[0][21, active[:4]] * scale[:4])
    for label, mode in modes:
        line = f"   {label:18s}:"
        for half, symbol in points:
            got, sent = (np.concatenate(part) for part in totals[(mode, (half, symbol))])
            wrong, total = symbol_errors(got, sent)
            line += f" half {half + 1} symbol {symbol:2d} {error_db(got, sent):6.1f} dB ({wrong} of {total} wrong);"
        print(line)
    print("   half 1 symbol 21, codes 0 to 3 of the first carrier-timeslot, sent and soft (with correction):")
    for index in range(4):
        got, sent = example[0][index], example[1][index]
        print(f"     code {index}: sent {sent.real:+6.1f}{sent.imag:+6.1f}j, soft {got.real:+4.0f}{got.imag:+4.0f}j")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", type=int, nargs="*", default=[1, 2, 3, 4, 5])
    parser.add_argument("--bound", type=float, default=None,
                        help="error bound in dB that the offset cases must meet")
    args = parser.parse_args()
    ok = True
    if 1 in args.only:
        ok &= measure_schedule()
    if 2 in args.only:
        measure_edge_loss()
    if 3 in args.only:
        measure_offsets()
        if args.bound is not None:
            ok &= check_offset_cases(args.bound)
    if 4 in args.only:
        measure_leakage()
    if 5 in args.only:
        measure_tail()
    raise SystemExit(0 if ok else 1)


if __name__ == "__main__":
    main()
