#!/usr/bin/env python3
# Weight-set and equalizer schedule check

import argparse
import math
import os
import sys

# Step kinds of the tile program
LOAD, NORM, DOT, UPDATE, RELOAD, FWD_SCALE, FWD_MAC, BACK_SCALE, BACK_MAC, END = range(10)
KIND_NAMES = ["load", "norm", "dot", "update", "reload", "fwd scale", "fwd mac",
              "back scale", "back mac", "end"]
SOLVE_KINDS = (FWD_SCALE, FWD_MAC, BACK_SCALE, BACK_MAC)

# Tile program: (kind, column j, layer l or first word, target column k or last
# word, waits on its counter, counter value at which it may issue). Solve steps
# and the end count on a counter of their own.
PROGRAM = [(LOAD, 0, 3, False, 0)]
for j in range(3):
    PROGRAM.append((NORM, j, 0, True, 2 * (3 - j) if j else 0))
    for k in range(j + 1, 4):
        PROGRAM.append((DOT, j, k, k == j + 1, 0))
    for k in range(j + 1, 4):
        PROGRAM.append((UPDATE, j, k, k == j + 1, 2 * (2 - j)))
PROGRAM.append((RELOAD, 0, 2, False, 0))
PROGRAM.append((FWD_SCALE, 0, 0, True, 0))
PROGRAM.append((NORM, 3, 0, True, 0))
PROGRAM.append((RELOAD, 3, 3, False, 0))
for l in range(1, 4):
    PROGRAM += [(FWD_MAC, l, 0, True, l - 1), (FWD_SCALE, l, 0, True, 0)]
PROGRAM.append((BACK_SCALE, 3, 0, True, 0))
for l in range(2, -1, -1):
    PROGRAM += [(BACK_MAC, l, 0, True, 0), (BACK_SCALE, l, 0, True, 0)]

# A tile ends 3 cycles after its last back scale, so that the next load's first
# write, 6 cycles after the end, comes after that scale's write
END_STEP = (END, 3, 3, True, 4)

# Pipeline of the four-lane build, in cycles
ISSUE_TO_READ = 2
READ_TO_WRITE = 6
TREE_AFTER_LAST_READ = 6
RSQRT_LATENCY = 5
COEFF_AFTER_LAST_READ = 11
# Norm 0 reads only column 0, the load's first word
LOAD_DONE = 4
# Reload word c, written 5 + c cycles after the loader's grant, may be read by a
# step granted 4 + c cycles after it
LANDED_AFTER = 4
# The packed three-lane schedule reloads all four words at once
RELOAD_DONE = 7
# Distances at which a norm pass may not follow another
NORM_FORBID = (1, 2, 3, 4, 10, 11)
EQ_START = 4
SIGMA_CYCLES = 14
DRAIN_CYCLES = 9

# Port latencies around a lone WEIGHTS. Its start pulse follows the link transfer
# through the operation queue, the unit queue and the start register. An EQUALIZE
# waiting on its weight bank starts 2 cycles after the completion, through the bank
# scoreboard and the start register, and its first beat is transferred 16 cycles
# later, after issue, lane grant, 12 beat pipeline stages and the output queue.
START_AFTER_TRANSFER = 3
EQUALIZE_AFTER_DONE = 2
BEAT_AFTER_EQUALIZE = 16


class Build:
    def __init__(self, lanes):
        self.lanes = lanes
        self.rows = math.ceil(8 / lanes)
        self.solve_slots = self.rows - 1
        # The reflector pass reads once the norm reciprocal leaves the rsqrt unit
        self.reflect_start = ISSUE_TO_READ + self.rows - 1 + TREE_AFTER_LAST_READ + RSQRT_LATENCY
        self.eq_cycles = 4 * self.solve_slots

    def length(self, kind, col):
        if kind in (NORM, DOT, UPDATE):
            return self.rows
        if kind == FWD_MAC:
            return self.solve_slots * col
        if kind == BACK_MAC:
            return self.solve_slots * (3 - col)
        return self.solve_slots

    def done(self, kind, col):
        # Cycles from a grant until a step that waits on the same counter may be
        # granted. The next pass reads rows 4 to 7 first, in the order in which
        # the reflector and update passes write them, so it may start one row
        # before the last write.
        if kind == NORM:
            if col == 3:
                return self.rows
            return self.reflect_start + self.rows - 1 + READ_TO_WRITE + 1 - ISSUE_TO_READ - (self.rows - 1)
        if kind == DOT:
            return self.rows - 1 + COEFF_AFTER_LAST_READ
        if kind == UPDATE:
            return self.rows + READ_TO_WRITE - (self.rows - 1)
        return self.length(kind, col) + READ_TO_WRITE

    def column_step(self):
        # First read of the norm pass to the last write of the reflector pass, inclusive
        first_read = ISSUE_TO_READ
        last_write = self.reflect_start + self.rows - 1 + READ_TO_WRITE
        return last_write - first_read + 1

    def stage_table(self):
        return [
            ("tile read into the operand registers", 1),
            ("pre-add", 1),
            ("Booth rows, then post-add in carry-save form", 2),
            ("further rows of the pass, accumulate", self.rows),
            ("reduction tree", 1),
            ("rsqrt: normalize, seed, three Newton products, round", RSQRT_LATENCY),
            ("broadcast and reflector pass reads, one per row", self.rows),
            ("pre-add, products and accumulate of the reflector pass", 4),
            ("shift by the scalar's exponent", 1),
            ("round half up, add, saturate and tile write", 1),
        ]


def simulate_weights(build, count, trace=None):
    """Cycle model of the sequencer's issue logic for one WEIGHTS operation."""
    tiles = [{"busy": False, "step": 0, "wait": 0, "solve_wait": 0, "landed": [False] * 4, "sub": 0}
             for _ in range(4)]
    head = 0
    next_tile = 0
    next_sub = 0
    finished = 0
    booked = 0
    norm_history = 0
    forbid = sum(1 << (distance - 1) for distance in NORM_FORBID)
    loader_busy = 0
    landing = {}
    sigma_ready = SIGMA_CYCLES
    drain = 0
    column_steps = []
    span_bits = 2 * build.rows + 14

    def span(first, length):
        bits = 0
        for index in range(first, first + length):
            bits |= 1 << index
        return bits

    def counter(tile, kind):
        return tile["solve_wait"] if kind in SOLVE_KINDS + (END,) else tile["wait"]

    def count_down(value):
        return max(value - 1, 0)

    reflect_span = span(build.reflect_start, build.rows)
    cycle = 0
    while True:
        cycle += 1
        if cycle > 100000:
            raise RuntimeError("schedule did not finish")
        active_sigma = cycle > sigma_ready

        # Requests
        kinds = []
        for tile in tiles:
            step = tile["step"]
            kinds.append(END_STEP if step == len(PROGRAM) else PROGRAM[step])
        clear = []
        ready = []
        spans = []
        for t, tile in enumerate(tiles):
            kind, col, _, waits, allowance = kinds[t]
            clear.append(not waits or counter(tile, kind) <= allowance)
            bits = span(2, build.length(kind, col)) if kind not in (LOAD, RELOAD, END) else 0
            if kind == NORM and col != 3:
                bits |= reflect_span
            spans.append(bits)
            ready.append(tile["busy"] and kind not in (LOAD, RELOAD, END) and clear[t]
                         and (bits & booked) == 0
                         and (kind != NORM or norm_history & forbid == 0)
                         and (kind not in SOLVE_KINDS or tile["landed"][col]))

        # Lane grant: a norm pass first, then any step, each from the oldest tile
        grant = None
        for group in (True, False):
            for offset in range(4):
                t = (head + offset) % 4
                if ready[t] and (kinds[t][0] == NORM or not group):
                    grant = t
                    break
            if grant is not None:
                break

        # Loader grant: reload first, then the next subcarrier
        loader = None
        if loader_busy == 0:
            for offset in range(4):
                t = (head + offset) % 4
                if tiles[t]["busy"] and kinds[t][0] == RELOAD:
                    loader = (t, True)
                    break
            if loader is None and active_sigma and next_sub != count and not tiles[next_tile]["busy"]:
                loader = (next_tile, False)

        # State updates
        finish = [tile["busy"] and kinds[t][0] == END and clear[t] for t, tile in enumerate(tiles)]
        for t, tile in enumerate(tiles):
            kind, col, _, _, _ = kinds[t]
            wait = count_down(tile["wait"])
            solve_wait = count_down(tile["solve_wait"])
            if grant == t:
                if kind == NORM and col != 3:
                    column_steps.append(build.column_step())
                if trace is not None:
                    trace.append((cycle, t, tile["sub"], KIND_NAMES[kind], col))
                tile["step"] += 1
                if kind in SOLVE_KINDS:
                    solve_wait = max(solve_wait, build.done(kind, col) - 1)
                else:
                    wait = max(wait, build.done(kind, col) - 1)
            elif loader is not None and loader[0] == t:
                if trace is not None:
                    trace.append((cycle, t, tile["sub"] if loader[1] else next_sub,
                                  KIND_NAMES[RELOAD if loader[1] else LOAD], col if loader[1] else 0))
                tile["busy"] = True
                if loader[1]:
                    tile["step"] += 1
                    for word in range(col, kinds[t][2] + 1):
                        landing.setdefault(cycle + LANDED_AFTER - 1 + word - col, []).append((t, word))
                else:
                    tile["step"] = 1
                    tile["sub"] = next_sub
                    tile["landed"] = [False] * 4
                    wait = max(wait, LOAD_DONE - 1)
            elif finish[t]:
                tile["busy"] = False
                tile["step"] = 0
            tile["wait"] = wait
            tile["solve_wait"] = solve_wait
        for t, word in landing.pop(cycle, []):
            tiles[t]["landed"][word] = True
        if finish[head]:
            head = (head + 1) % 4
        if loader is not None and not loader[1]:
            next_tile = (next_tile + 1) % 4
            next_sub += 1
        booked >>= 1
        if grant is not None:
            booked |= spans[grant] >> 1
        booked &= (1 << span_bits) - 1
        norm_history = (norm_history << 1) & ((1 << max(NORM_FORBID)) - 1)
        if grant is not None and kinds[grant][0] == NORM:
            norm_history |= 1
        if loader is not None:
            first, last = (kinds[loader[0]][1], kinds[loader[0]][2]) if loader[1] else (0, 3)
            loader_busy = last - first
        else:
            loader_busy = max(loader_busy - 1, 0)
        finished += sum(finish)
        if active_sigma and finished == count:
            if drain == DRAIN_CYCLES - 1:
                return cycle + 1, max(column_steps)
            drain += 1


def packed_steps(lanes=3):
    """Steps of one weight set in the packed three-lane build.

    Each step is (name, whole, slots, gap): whole steps hold every lane for
    slots // lanes cycles, the others place single products on any free lane.
    gap is the distance from the step's last issue cycle to the first issue
    cycle of the step that depends on it.
    """
    reflect_gap = TREE_AFTER_LAST_READ + RSQRT_LATENCY - 1
    steps = []
    for j in range(4):
        # A pass over column j needs as many cycles as the fullest lane has rows from j on
        rows = max(len([row for row in range(j, 8) if row % lanes == lane]) for lane in range(lanes))
        if j < 3:
            steps.append(("norm", True, rows * lanes, reflect_gap))
            steps.append(("reflect", True, rows * lanes, READ_TO_WRITE + 1))
            for k in range(j + 1, 4):
                steps.append(("dot", True, rows * lanes, 1 if k < 3 else COEFF_AFTER_LAST_READ))
            for k in range(j + 1, 4):
                steps.append(("update", True, rows * lanes, 1 if k < 3 else READ_TO_WRITE + 1))
        else:
            steps.append(("norm", True, rows * lanes, RELOAD_DONE + rows))
    for l in range(4):
        if l:
            steps.append(("fwd mac", False, 4 * l, READ_TO_WRITE + 2))
        steps.append(("fwd scale", False, 4, READ_TO_WRITE + 1))
    for l in range(3, -1, -1):
        if l < 3:
            steps.append(("back mac", False, 4 * (3 - l), READ_TO_WRITE + 2))
        steps.append(("back scale", False, 4, READ_TO_WRITE + 1))
    return steps


def packed_three_lane(period, depth=4, lanes=3):
    """Place one weight set so that it repeats every period cycles on three lanes."""
    used = [0] * period
    ready = 0
    for _, whole, slots, gap in packed_steps(lanes):
        start = ready
        while True:
            if start > depth * period:
                return None
            if whole:
                cycles = slots // lanes
                if all(used[(start + c) % period] == 0 for c in range(cycles)):
                    for c in range(cycles):
                        used[(start + c) % period] = lanes
                    last = start + cycles - 1
                    break
            else:
                if used[start % period] < lanes:
                    need = slots
                    cursor = start
                    while need:
                        take = min(lanes - used[cursor % period], need)
                        used[cursor % period] += take
                        need -= take
                        last = cursor
                        cursor += 1
                    break
            start += 1
        ready = last + gap
    return ready if ready <= depth * period else None


def three_lane_column_step():
    # The three-lane build forwards the rsqrt result to the bus one cycle early
    rows = 3
    return rows - 1 + TREE_AFTER_LAST_READ + RSQRT_LATENCY - 1 + rows - 1 + READ_TO_WRITE + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--subcarriers", type=int, default=64)
    parser.add_argument("--weights-bound-4", type=float, default=64)
    parser.add_argument("--weights-bound-3", type=float, default=87)
    parser.add_argument("--equalize-bound-4", type=int, default=4)
    parser.add_argument("--equalize-bound-3", type=int, default=6)
    parser.add_argument("--column-bound", type=int, default=20)
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()

    # Judge the lane count that the build uses; the other one is reported as a trial
    built = int(os.environ.get("LANES", "4"))
    if built not in (3, 4):
        print(f"FAIL: LANES {built} has no schedule")
        return 1
    misses = {3: [], 4: []}

    # Four lanes: the sequencer's own issue logic
    build = Build(4)
    print("LANES 4: column step stages")
    for name, cycles in build.stage_table():
        print(f"  {name:<58} {cycles:>3}")
    print(f"  {'total':<58} {sum(cycles for _, cycles in build.stage_table()):>3}")
    trace = [] if args.trace else None
    total, column = simulate_weights(build, args.subcarriers, trace)
    half, _ = simulate_weights(build, args.subcarriers // 2)
    steady = (total - half) / (args.subcarriers - args.subcarriers // 2)
    lane_cycles = sum(build.length(kind, col) for kind, col, _, _, _ in PROGRAM
                      if kind not in (LOAD, RELOAD)) + 3 * build.rows
    print(f"LANES 4: WEIGHTS of {args.subcarriers} subcarriers takes {total} cycles")

    # Add the port latencies, so that a WEIGHTS sent alone can be timed at the ports
    for subcarriers, cycles in ((args.subcarriers, total), (args.subcarriers // 2, half)):
        first_beat = START_AFTER_TRANSFER + cycles + EQUALIZE_AFTER_DONE + BEAT_AFTER_EQUALIZE
        print(f"LANES 4: WEIGHTS of {subcarriers} subcarriers sent alone, first equalized beat of the EQUALIZE "
              f"behind it {first_beat} cycles after the WEIGHTS transfer")

    print(f"LANES 4: {steady:.1f} cycles per weight set in steady state "
          f"({lane_cycles} lane cycles), bound {args.weights_bound_4}")
    print(f"LANES 4: {build.eq_cycles} cycles per equalized subcarrier, bound {args.equalize_bound_4}")
    print(f"LANES 4: column step {column} cycles from tile read to tile write, bound {args.column_bound}")
    if trace:
        for entry in trace[:200]:
            print("  grant", *entry)
    if steady > args.weights_bound_4:
        misses[4].append("LANES 4 weight set")
    if build.eq_cycles > args.equalize_bound_4:
        misses[4].append("LANES 4 equalized subcarrier")
    if column > args.column_bound:
        misses[4].append("LANES 4 column step")

    # Three lanes: the packed modulo schedule
    slots = sum(step[2] for step in packed_steps())
    period = None
    for candidate in range(math.ceil(slots / 3), 200):
        if packed_three_lane(candidate) is not None:
            period = candidate
            break
    equalize_3 = math.ceil(16 / 3)
    column_3 = three_lane_column_step()
    print(f"LANES 3: {slots} lane slots per weight set")
    print(f"LANES 3: packed schedule repeats every {period} cycles per weight set, "
          f"bound {args.weights_bound_3}")
    print(f"LANES 3: {equalize_3} cycles per equalized subcarrier, bound {args.equalize_bound_3}")
    print(f"LANES 3: column step {column_3} cycles, bound {args.column_bound}")
    if period is None or period > args.weights_bound_3:
        misses[3].append("LANES 3 weight set")
    if equalize_3 > args.equalize_bound_3:
        misses[3].append("LANES 3 equalized subcarrier")
    if column_3 > args.column_bound:
        misses[3].append("LANES 3 column step")

    trial = 7 - built
    if misses[trial]:
        print(f"LANES {trial} is not built: its misses are reported only: " + ", ".join(misses[trial]))
    if misses[built]:
        print("FAIL: " + ", ".join(misses[built]))
        return 1
    print(f"PASS for LANES {built}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
