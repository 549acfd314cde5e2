#!/usr/bin/env python3
"""Cycle count of the lane-array schedule for one data half and one carrier-timeslot."""

import argparse
import math

CODES = 16
ANTENNAS = 8
SUB_BLOCKS = (8, 7, 7)

# latencies in core cycles
MAC = 4         # operands at the lane to the sum in the accumulator
OPERAND = 3     # bank read presented to operand in the lane staging register
PIVOT = 10      # final pivot in the accumulator to y_c and sh_c
SCALE = 3       # round, multiply by y_c in two stages, shift and saturate
STORE = 1       # scaled value written to its bank
FIX = 3         # scaler adds the term of the column pair's first column
POST = 4        # substitution: round, multiply by y_r in two stages, shift and saturate
FORWARD = 1     # z or d from the scaler into the broadcast register

# operands a cycle by source: four banks of 64 bits give eight complex values, the vector
# operand comes from one vector bank read port plus the forwarding register
BANDWIDTH = {"factor": 8, "vector": 2}

# budgets outside the lane array
MIDAMBLE_BEATS = 288
ESTIMATION = 8651
REFILL = 3978
OUTPUT_LATENCY = 3
HALF_BUDGET = 28000
SLOT_BUDGET = 72222


def grid_shapes(lanes):
    """R x C grids whose row and column operands together fit eight a cycle."""
    return [(rows, lanes // rows) for rows in range(1, lanes + 1)
            if lanes % rows == 0 and rows + lanes // rows <= 8]


def reference_gram(lanes):
    """Rows are codes k, columns are codes l; T0 needs the tiles touching k <= l."""
    best = None
    for rows, cols in grid_shapes(lanes):
        t0_tiles = 0
        for row_start in range(0, CODES, rows):
            for col_start in range(0, CODES, cols):
                if row_start <= min(CODES, col_start + cols) - 1:
                    t0_tiles += 1
        t1_tiles = math.ceil(CODES / rows) * math.ceil(CODES / cols)
        cycles = t0_tiles * ANTENNAS * 31 + t1_tiles * ANTENNAS * 15 + OPERAND + MAC
        if best is None or cycles < best[0]:
            best = (cycles, rows, cols, t0_tiles, t1_tiles)
    return best


def matched_filter(lanes, symbols):
    """The reference Gram's grid with codes on one side and symbols on the other."""
    _, rows, cols, _, _ = reference_gram(lanes)
    length = ANTENNAS * 31
    passes, grid = min((math.ceil(CODES / r) * math.ceil(symbols / c), (r, c))
                       for r, c in ((rows, cols), (cols, rows)))
    return passes * length + OPERAND + MAC, grid, passes


def band(row, col):
    return 0 <= row // 16 - col // 16 <= 1


class LaneArray:
    """Lanes run whole dot products, one term a cycle, stalling on operands not yet ready."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.ready = {}

    def available(self, operands, time):
        return all(self.ready.get(key, math.inf) <= time for _, key in operands)

    def run(self, tasks, on_done, window=48):
        lanes = [None] * self.lanes
        pending = list(tasks)
        time = 0
        while pending or any(lanes):
            for index in range(self.lanes):
                if lanes[index] is None:
                    for position, task in enumerate(pending[:window]):
                        if self.available(task["terms"][0], time):
                            lanes[index] = (pending.pop(position), 0)
                            break

            used = {kind: set() for kind in BANDWIDTH}
            order = sorted((index for index in range(self.lanes) if lanes[index]),
                           key=lambda index: lanes[index][0]["order"])
            for index in order:
                task, term = lanes[index]
                operands = task["terms"][term]
                if not self.available(operands, time):
                    continue
                fresh = {}
                for kind, key in operands:
                    if key not in used[kind]:
                        fresh.setdefault(kind, set()).add(key)
                if any(len(used[kind]) + len(keys) > BANDWIDTH[kind] for kind, keys in fresh.items()):
                    continue
                for kind, keys in fresh.items():
                    used[kind] |= keys
                if term + 1 == len(task["terms"]):
                    on_done(task, time + MAC)
                    lanes[index] = None
                else:
                    lanes[index] = (task, term + 1)
            time += 1
        return time


def cholesky(lanes, symbols):
    """Column pairs on an R x 2 grid, R rows of the band at a time, terms in lockstep.

    The lane for (r, c + 1) leaves out the term m = c and drains a partial sum. The scaler
    adds L[r][c] * conj(L[c + 1][c]) before it scales, so no tile waits for its own pivot.
    """
    size = 16 * symbols
    rows_per_tile = min(lanes // 2, 8 - 2)
    ready = {}
    time = 0
    rotation = 0
    end = 0
    for col in range(0, size, 2):
        pair = (col, col + 1)
        rows = [row for row in range(col, size) if band(row, col)]
        pivots = {}
        drained = {}
        for first in range(0, len(rows), rows_per_tile):
            tile = rows[first:first + rows_per_tile]
            terms = sorted({m for row in tile for m in range(col) if band(row, m) and band(col, m)})
            entries = [(row, c) for row in tile for c in pair if row >= c]
            issue_rotation = math.ceil(len(entries) / BANDWIDTH["factor"])
            issue = time + issue_rotation
            for m in terms:
                needed = [ready[(row, m)] for row in tile if band(row, m)]
                needed += [ready[(c, m)] for c in pair]
                issue = max(issue, max(needed)) + 1
            rotation += issue_rotation
            time = issue
            for entry in entries:
                drained[entry] = issue - 1 + MAC
        pivots[col] = drained[(col, col)] + PIVOT
        scaled = {}
        for row in rows:
            scaled[(row, col)] = max(drained[(row, col)], pivots[col]) + SCALE
        fixed = {}
        for row in rows[1:]:
            fixed[row] = max(drained[(row, col + 1)], scaled[(row, col)],
                             scaled[(col + 1, col)]) + FIX
        pivots[col + 1] = fixed[col + 1] + PIVOT
        for row in rows[1:]:
            scaled[(row, col + 1)] = max(fixed[row], pivots[col + 1]) + SCALE
        for (row, c), value in scaled.items():
            ready[(row, c)] = value + STORE + OPERAND
            end = max(end, value + STORE)
    return {"cycles": end, "rotation": rotation, "grid": (rows_per_tile, 2)}


def substitution(lanes, symbols):
    """Rows run as independent dot products, z or d broadcast to every lane that needs it."""
    size = 16 * symbols
    finish = {}

    def done(task, time):
        array.ready[(task["result"], task["row"])] = time + POST + FORWARD
        finish[task["result"]] = max(finish.get(task["result"], 0), time + POST + STORE)

    for start, result, rows, later in (("Y", "Z", range(size), lambda r, m: m < r),
                                       ("Z", "D", reversed(range(size)), lambda r, m: m > r)):
        array = LaneArray(lanes)
        tasks = []
        for order, row in enumerate(rows):
            terms = [[("vector", (start, row))]]
            for m in sorted(range(size), key=lambda m: abs(m - row), reverse=True):
                if later(row, m) and band(max(row, m), min(row, m)):
                    terms.append([("factor", ("L", max(row, m), min(row, m))),
                                  ("vector", (result, m))])
            tasks.append({"row": row, "result": result, "terms": terms, "order": order})
            array.ready[(start, row)] = 0
        for row in range(size):
            for m in range(row + 1):
                array.ready[("L", row, m)] = 0
        array.run(tasks, done)
    return {"forward": finish["Z"], "back": finish["D"]}


def half(lanes):
    input_beats = 2 * (16 * (SUB_BLOCKS[0] - 1) + 31)
    phases = {"input": input_beats + OPERAND, "matched filter": 0, "gram rotation": 0,
              "cholesky": 0, "forward": 0, "back": 0, "output": 4 * SUB_BLOCKS[-1] + OUTPUT_LATENCY}
    for symbols in SUB_BLOCKS:
        cycles, mf_grid, _ = matched_filter(lanes, symbols)
        phases["matched filter"] += cycles
        factor = cholesky(lanes, symbols)
        phases["gram rotation"] += factor["rotation"]
        phases["cholesky"] += factor["cycles"] - factor["rotation"]
        solve = substitution(lanes, symbols)
        phases["forward"] += solve["forward"]
        phases["back"] += solve["back"]
    return phases, {"matched filter": mf_grid, "cholesky": factor["grid"]}


def slot(lanes, half_cycles):
    gram = reference_gram(lanes)
    return MIDAMBLE_BEATS + ESTIMATION + REFILL + gram[0] + 2 * half_cycles, gram


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="*", default=[6, 8, 10, 12, 16])
    parser.add_argument("--check", action="store_true",
                        help="fail unless 12 lanes meet the half and carrier-timeslot budgets")
    args = parser.parse_args()

    columns = ("input", "matched filter", "gram rotation", "cholesky", "forward", "back", "output")
    print("lanes  " + "  ".join(f"{name:>14}" for name in columns)
          + "       half  half*L/12   ref gram       slot  grids (mf, ref gram, cholesky)")
    results = {}
    for lanes in args.lanes:
        phases, grids = half(lanes)
        half_cycles = sum(phases.values())
        slot_cycles, gram = slot(lanes, half_cycles)
        results[lanes] = (half_cycles, slot_cycles)
        print(f"{lanes:5d}  " + "  ".join(f"{phases[name]:14d}" for name in columns)
              + f"  {half_cycles:9d}  {half_cycles * lanes / 12:9.0f}  {gram[0]:9d}  {slot_cycles:9d}"
              + f"  {grids['matched filter'][0]}x{grids['matched filter'][1]}, {gram[1]}x{gram[2]},"
              + f" {grids['cholesky'][0]}x{grids['cholesky'][1]}")

    if args.check:
        if 12 not in results:
            half_cycles, slot_cycles = None, None
        else:
            half_cycles, slot_cycles = results[12]
        if half_cycles is None or half_cycles > HALF_BUDGET or slot_cycles > SLOT_BUDGET:
            print(f"FAIL: 12 lanes need half <= {HALF_BUDGET} and slot <= {SLOT_BUDGET}")
            raise SystemExit(1)
        print(f"PASS: 12 lanes, half {half_cycles} <= {HALF_BUDGET}, slot {slot_cycles} <= {SLOT_BUDGET}")


if __name__ == "__main__":
    main()
