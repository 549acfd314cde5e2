#!/usr/bin/env python3
"""Cycle rules of the front end: estimation time, build time, reference Gram time and the time from
a midamble's first beat to the first beat of the field after it (design plan, Midamble estimator,
Response builder and Schedule).

The estimation time follows the estimator's pass rule. Every pass issues one block a cycle; a block
that reads a row, and the first block of a pass, issue only on even cycles counted from est_start's
edge; the first block of a pass waits until the event gap and the drain hold of the last event have
passed, and it is itself an event when a pass before it in the same step still has to be drained.
At the end of each step a flush event drains the last pass under the same waits. The passes of each
step, their blocks, reads, event gaps and drain holds follow from K_m, W, the strong chunks of each
group and the split halves. Below 8 lanes of the lane array the estimator has 8 accumulating lanes,
so its groups hold 8 positions or chips, and each antenna takes two tail and head passes.
"""

import numpy as np

ANTENNAS = 8
PERIOD = 128

def sum_lanes(lanes):
    """Accumulating lanes of the estimator at a lane count of the lane array."""
    return 16 if lanes >= 8 else 8


# the strong-position pass: 2 N + 36 cycles from the end of step 1. With 8 lanes it is 2 N + 34,
# since the output unit is then idle when the last hc event ends, two cycles before the last power
# write of 16 lanes
STRONG_PASS_EXTRA = {16: 36, 8: 34}
# est_done follows the cycle after the flush of the last head pass by 38 cycles (the head drain and
# the output unit)
END_AFTER_FLUSH = 38
# est_start's edge to the first cycle of step 1
START = 1

# the builder's 8 x 16 x 31 steps and its pipeline; a build whose code 0 is active waits three
# cycles for the first hc word, one whose code 0 is inactive runs ahead of its fetch
BUILD_CODE0_ACTIVE = 3979
BUILD_CODE0_INACTIVE = 3976
# the reference Gram at each lane count of the lane array, independent of the case's settings
GRAM = {4: 17627, 8: 8835, 12: 6634, 16: 6638}
# midamble field of 288 beats, one beat a cycle, to field_ok; est_start one cycle later; the first
# beat of the next field three cycles after gram_done
MIDAMBLE_BEATS = 288
TO_EST_START = 1
AFTER_GRAM = 3


def _gap_hold(kind, half, chunks):
    """Event gap and drain hold that a pass sets when it is drained (plan, Midamble estimator)."""
    if kind == "tail":
        return 48, 48
    if kind == "head":
        return 36, 30
    if kind == "q":
        return (8 * chunks, 8 * chunks + 1) if half else (16, 17)
    return 24, 17


def _steps(windows, taps, chunks, split, width):
    """Blocks (reads a row, first of a pass, pass kind) of steps 1, 4, 5 and the tail and head
    passes with groups of width lanes. chunks[g] is the number of strong chunks of group g, and
    split[a][h] marks the split halves."""
    positions = windows * taps
    groups = (positions + width - 1) // width
    conv_blocks = 2 * ((positions + 7) // 8)

    def step1():
        for _group in range(groups):
            for _antenna in range(ANTENNAS):
                for block in range(32):
                    yield block % 2 == 0, block == 0, ("corr", 0, 1)

    def step4():
        for _antenna in range(ANTENNAS):
            for _group in range(PERIOD // width):
                for block in range(conv_blocks):
                    yield block % 2 == 0, block == 0, ("conv", 0, 1)

    def step5():
        for group in range(groups):
            k = max(1, chunks[group])
            for antenna in range(ANTENNAS):
                for half in range(2):
                    if split[antenna][half]:
                        # one pass: 16 blocks of high parts, then 16 of low parts
                        for block in range(32):
                            yield (block % 4 == 0) if block < 16 else (block % 2 == 0), block == 0, ("q", half, k)
                    else:
                        for block in range(16):
                            yield block % 2 == 0, block == 0, ("q", half, k)

    def tail_head():
        row = None
        for _antenna in range(ANTENNAS):
            for kind in ("tail", "head") * (16 // width):
                for window in range(windows):
                    for tap in range(0, taps, 4):
                        first_value = window * taps + tap
                        last_value = first_value + min(4, taps - tap) - 1
                        first = window == 0 and tap == 0
                        # a row holds eight values from an even position
                        read = first or row is None or not (row <= first_value and last_value <= row + 7)
                        if read:
                            row = first_value - first_value % 2
                        yield read, first, (kind, 0, 1)

    return positions, [step1, step4, step5, tail_head]


def estimation_cycles(windows, taps, chunks, split, width=16):
    """Cycles from est_start to est_done with width accumulating lanes."""
    positions, steps = _steps(windows, taps, chunks, split, width)
    cycle = START
    last_event = -(1 << 20)
    gap = hold = 0
    pending = None
    for index, step in enumerate(steps):
        for read, first, kind in step():
            while True:
                even = cycle % 2 == 0
                waits = ((read or first) and not even) \
                    or (first and pending is not None and not (even and cycle - last_event >= gap)) \
                    or (first and cycle - last_event < hold)
                if not waits:
                    break
                cycle += 1
            if first and pending is not None:
                last_event = cycle
                gap, hold = _gap_hold(*pending)
            if first:
                pending = kind
            cycle += 1
        step_end = cycle
        # flush event for the last pass of the step
        while cycle % 2 or cycle - last_event < gap or cycle - last_event < hold:
            cycle += 1
        last_event = cycle
        gap, hold = _gap_hold(*pending)
        pending = None
        cycle += 1
        if index == 0:
            cycle = max(cycle, step_end + 2 * positions + STRONG_PASS_EXTRA[width])
    return cycle + END_AFTER_FLUSH


def estimation_settings(config, estimate, width=16):
    """Strong chunks by group of width positions and split halves, from the model's estimate."""
    strong = np.zeros(PERIOD, dtype=bool)
    strong[:len(estimate["strong"])] = estimate["strong"]
    chunks = [int(sum(strong[width * g + 4 * c:width * g + 4 * c + 4].any() for c in range(width // 4)))
              for g in range(PERIOD // width)]
    highs = [(part + (1 << 15)) >> 16 for part in estimate["e"]]
    split = [[False, False] for _ in range(ANTENNAS)]
    for antenna in range(ANTENNAS):
        for half in range(2):
            rows = slice(64 * half, 64 * half + 64)
            split[antenna][half] = any(bool(part[antenna, rows].any()) for part in highs)
    return chunks, split


def slot_cycles(config, estimate):
    """Estimation cycles of one carrier-timeslot with 16 and with 8 accumulating lanes, with the
    build time's dependence on code 0."""
    estimation = {}
    for width in (16, 8):
        chunks, split = estimation_settings(config, estimate, width)
        estimation[width] = estimation_cycles(config.windows, config.taps, chunks, split, width)
    return {"estimation": estimation,
            "build": BUILD_CODE0_ACTIVE if config.active(0) else BUILD_CODE0_INACTIVE,
            "split": sum(map(sum, split))}


def first_data_cycles(slot, lanes):
    """Cycles from a midamble's first beat to the first beat of the field after it."""
    return MIDAMBLE_BEATS + TO_EST_START + slot["estimation"][sum_lanes(lanes)] + slot["build"] \
        + GRAM[lanes] + AFTER_GRAM
