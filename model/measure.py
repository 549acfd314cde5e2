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


def workload_scene(seed, offsets=None, snr_db=10.0, windows=8, paths=None, rule="vectors", out_shift=0):
    config = cases.full_config(windows, 0x5A3C)
    scene = cases.scenario(config, 5000 + seed, offsets=offsets, paths=paths, snr_db=snr_db)
    apply_rule(config, scene.fields, rule, out_shift)
    return config, scene


def apply_rule(config, fields, rule, out_shift=0):
    """Shifts by one of the scaling rules that the scaling measurement compares."""
    if rule == "vectors":
        cases.choose_shifts(config, [fields], out_shift)
    elif rule == "no gain":
        config.mf_shift, config.gram_shift = cases.range_shifts(config, [fields])
        config.sol_shift, config.out_shift = 0, out_shift
        gram_for_level(config, fields, config.gram_shift)
    elif rule == "T0 two octaves lower":
        config.mf_shift, config.gram_shift = cases.range_shifts(config, [fields])
        config.gram_shift += 2
        config.out_shift = out_shift
        config.sol_shift = cases.solution_shift(config, [fields], cases.SOFT_TARGET * 2 ** out_shift)
    elif rule == "largest unsaturated gain":
        largest_unsaturated_gain(config, fields, out_shift)
    return config


def gram_for_level(config, fields, floor=0, **options):
    """gram_shift, not below floor, that brings the rms part of d nearest to 64 * 2^out_shift."""
    target = cases.SOFT_TARGET * 2 ** config.out_shift
    for _ in range(6):
        level = cases.soft_level(config, [jd.run_slot(config, fields, **options)[1]])
        if level == 0:
            break
        gram_shift = min(31, max(floor, config.gram_shift + int(round(np.log2(target / level)))))
        if gram_shift == config.gram_shift:
            break
        config.gram_shift = gram_shift
    return config.gram_shift


def forward_saturated(config, fields):
    return jd.run_slot(config, fields, gain_before_rounding=True)[1]["saturation"].get("z acc", 0)


def largest_unsaturated_gain(config, fields, out_shift):
    """Shifts for the gain before rounding: the largest sol_shift that leaves the forward accumulator
    unsaturated, then gram_shift for soft symbols near 64 * 2^out_shift."""
    config.mf_shift, floor = cases.range_shifts(config, [fields])
    config.gram_shift, config.out_shift = floor, out_shift
    config.sol_shift = 0
    trace = jd.run_slot(config, fields, gain_before_rounding=True)[1]
    peak = cases.largest_part(trace["y"])
    while config.sol_shift < cases.SOL_LIMIT and peak << (config.sol_shift + 1) < 1 << 15:
        config.sol_shift += 1
    while config.sol_shift > 0 and forward_saturated(config, fields):
        config.sol_shift -= 1
    gram_for_level(config, fields, floor, gain_before_rounding=True)
    while config.sol_shift > 0 and forward_saturated(config, fields):
        config.sol_shift -= 1
        config.gram_shift = min(31, config.gram_shift + 1)
    return config


def solutions(config, scene, true_channel=False, omega=None, **options):
    """Bit-exact soft symbols and the floating-point solutions, all in soft-symbol units."""
    soft, trace = jd.run_slot(config, scene.fields, omega=omega, **options)
    factor = 2.0 ** (config.sol_shift + config.gram_shift - config.mf_shift - config.out_shift)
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


# 2. sub-block edge loss and scaling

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


RULES = (
    ("specified, shifts of the test vectors", "vectors", False, 0),
    ("specified, same rule with out_shift 1", "vectors", False, 1),
    ("specified, same rule with out_shift 2", "vectors", False, 2),
    ("specified, out_shift 2, gram_shift 2 above the rule", "T0 two octaves lower", False, 2),
    ("gain before rounding, shifts of the test vectors", "vectors", True, 0),
    ("gain before rounding, largest unsaturated sol_shift", "largest unsaturated gain", True, 0),
    ("sol_shift 0, gram_shift for soft near 64", "no gain", False, 0),
)


def measure_scaling():
    print(f"2b. Scaling, workload scenario with no offset (K_m = 8, 16 codes, 10 dB), {len(SEEDS)}"
          " carrier-timeslots; bit-exact against float sub-blocks from the same estimate")
    for label, rule, variant, out_shift in RULES:
        totals = {"bit-exact": [], "sub-block": [], "sent": []}
        shifts, peaks, levels, z_peaks = [], [], [], []
        saturated = {"z acc": 0, "z": 0, "d acc": 0}
        values = 0
        for seed in SEEDS:
            config, scene = workload_scene(seed, offsets=[0.0] * jd.WINDOWS, rule=rule, out_shift=out_shift)
            result, trace = solutions(config, scene, gain_before_rounding=variant)
            for name in totals:
                totals[name].append(result[name])
            shifts.append(trace["shifts"])
            peaks.append(int(np.max(np.diag(trace["t0"][0]))))
            levels.append(cases.soft_level(config, [trace]))
            z_peaks.append(cases.largest_part(trace["z"]))
            for stage in saturated:
                saturated[stage] += trace["saturation"].get(stage, 0)
            values += 2 * jd.SYMBOLS * 2 * jd.CODES
        result = {name: np.concatenate(value) for name, value in totals.items()}
        wrong, total = symbol_errors(result["bit-exact"], result["sent"])
        common = max(set(shifts), key=shifts.count)
        share = ", ".join(f"{stage} {100 * count / values:.2f} %" for stage, count in saturated.items())
        print(f"   {label}:")
        print(f"     shifts (mf, gram, sol, out) mostly {common}, T0 peak median {int(np.median(peaks))},"
              f" rms d {np.mean(levels):7.1f}, z peak median {int(np.median(z_peaks))}, saturated {share},"
              f" bit-exact against float sub-blocks {error_db(result['bit-exact'], result['sub-block']):6.1f} dB,"
              f" bit errors {wrong} of {total}")


# 3. frequency offset

def measure_offsets():
    print("3. Offset on every window, K_m = 8, 16 codes, 15 dB; float whole half uses the true"
          " channel and offset")
    for hz in (0.0, 1500.0, -1500.0):
        for label, correction in (("strong positions", "strong"), ("every position", "every")):
            totals = {"bit-exact": [], "whole": [], "sent": []}
            omega_error = []
            for seed in SEEDS:
                config, scene = workload_scene(seed, offsets=[hz] * jd.WINDOWS, snr_db=15.0)
                result, trace = solutions(config, scene, true_channel=True, correction=correction)
                for name in totals:
                    totals[name].append(result[name])
                omega_error.append(trace["omega"][:config.windows] - ch.hz_to_omega(hz))
            result = {name: np.concatenate(value) for name, value in totals.items()}
            omega_error = np.concatenate(omega_error)
            wrong, total = symbol_errors(result["bit-exact"], result["sent"])
            print(f"   {hz:+7.0f} Hz, {label:16s}: bit-exact against float"
                  f" {error_db(result['bit-exact'], result['whole']):6.1f} dB,"
                  f" against sent {error_db(result['bit-exact'], result['sent']):6.1f} dB"
                  f" (float against sent {error_db(result['whole'], result['sent']):6.1f} dB),"
                  f" bit errors {wrong} of {total}; omega error mean {omega_error.mean():6.0f},"
                  f" rms {np.sqrt(np.mean(omega_error ** 2)):5.0f}")


def check_offset_cases(bound_db):
    ok = True
    for name, hz, seed in (("offset_pos", 1500.0, 501), ("offset_neg", -1500.0, 502)):
        config = cases.full_config(8, 0x7B1D)
        scene = cases.scenario(config, seed, offsets=[hz] * jd.WINDOWS, snr_db=15.0)
        cases.choose_shifts(config, [scene.fields])
        result, _ = solutions(config, scene, true_channel=True)
        figure = error_db(result["bit-exact"], result["sent"])
        wrong, total = symbol_errors(result["bit-exact"], result["sent"])
        met = figure <= bound_db
        ok &= met
        print(f"   case {name}: bit-exact against sent {figure:6.1f} dB, bit errors {wrong} of {total},"
              f" bound {bound_db:.0f} dB: {'met' if met else 'NOT MET'}")
    return ok


# 4. leakage correction and offset accuracy

CORRECTIONS = (("strong positions", "strong"), ("every position", "every"), ("none", "none"))


def single_path_offsets(windows, hz, seed, correction):
    config = ch.config_for(windows, [(w, w, w) for w in range(windows)], 0x5A3C)
    scene = ch.Scenario(config, [hz] * jd.WINDOWS, [ch.Path(0, 0.0)], seed=seed, fading=False).build()
    return jd.estimate(config, scene.fields[0], correction)["omega"][:windows].astype(float)


def measure_leakage():
    seeds = range(1, 11)
    print(f"4. Offset estimate, K_m = 16 (W = 8), 16 equal single-path users, no noise, {len(seeds)} seeds")
    for hz in (0.0, 1500.0, -1500.0):
        truth = ch.hz_to_omega(hz)
        line = f"   {hz:+7.0f} Hz (omega {truth:6.0f}):"
        for label, correction in CORRECTIONS:
            omega = np.concatenate([single_path_offsets(16, hz, seed, correction) for seed in seeds])
            line += f" {label}: mean {omega.mean():7.0f}, largest error {np.abs(omega - truth).max():6.0f};"
        print(line)

    truth = ch.hz_to_omega(1500.0)
    print(f"   one single-path user a window at +1500 Hz (omega {truth:.0f}), no noise, mean and largest error:")
    for windows in (1, 2, 4, 8, 16):
        line = f"     K_m = {windows:2d}:"
        for label, correction in CORRECTIONS:
            omega = np.concatenate([single_path_offsets(windows, 1500.0, seed, correction) for seed in seeds])
            line += f" {label} {omega.mean():6.0f}, {np.abs(omega - truth).max():6.0f};"
        print(line)

    print(f"   strong positions, 16 codes, Rayleigh paths (3, or 2 when W < 8), 10 dB, offsets within 1.5 kHz,"
          f" {len(SEEDS)} carrier-timeslots: error of omega")
    for windows in (1, 2, 4, 8, 16):
        errors = []
        for seed in SEEDS:
            config = cases.full_config(windows, 0x5A3C)
            scene = cases.scenario(config, 7000 + seed)
            omega = jd.estimate(config, scene.fields[0])["omega"][:windows]
            errors.append(omega - np.array([scene.omega(w) for w in range(windows)]))
        errors = np.concatenate(errors)
        rms = np.sqrt(np.mean(errors ** 2))
        print(f"     K_m = {windows:2d}: mean {errors.mean():6.0f}, rms {rms:6.0f} ({rms / ch.hz_to_omega(1.0):5.0f} Hz),"
              f" largest {np.abs(errors).max():6.0f} units over {errors.size} windows")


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
    for label, mode in modes:
        line = f"   {label:18s}:"
        for half, symbol in points:
            got, sent = (np.concatenate(part) for part in totals[(mode, (half, symbol))])
            wrong, total = symbol_errors(got, sent)
            line += f" half {half + 1} symbol {symbol:2d} {error_db(got, sent):6.1f} dB ({wrong} of {total} wrong);"
        print(line)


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
        measure_scaling()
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
