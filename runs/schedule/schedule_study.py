#!/usr/bin/env python3
# Weight-set schedule study

import argparse
import itertools
import sys

# Step kinds
LOAD, NORM, DOT, UPDATE, RELOAD, FWD_SCALE, FWD_MAC, BACK_SCALE, BACK_MAC, FWD_PAIR, BACK_PAIR = range(11)
KIND_NAMES = ["load", "norm", "dot", "update", "reload", "fwd scale", "fwd mac", "back scale", "back mac",
              "fwd pair", "back pair"]
QR_KINDS = (LOAD, NORM, DOT, UPDATE)
LANE_WRITERS = (NORM, UPDATE, FWD_SCALE, FWD_MAC, BACK_SCALE, BACK_MAC, FWD_PAIR, BACK_PAIR)

# Pipeline of the four-lane build, as in model/schedule.py
ROWS = 2
ISSUE_TO_READ = 2
READ_TO_WRITE = 6
TREE_AFTER_LAST_READ = 6
RSQRT_LATENCY = 5
COEFF_AFTER_LAST_READ = 11
LOADER_CYCLES = 4
LOAD_DONE = 7
NORM_FORBID = (1, 2, 3, 4, 10, 11)
SIGMA_CYCLES = 14
DRAIN_CYCLES = 5
REFLECT_START = ISSUE_TO_READ + ROWS - 1 + TREE_AFTER_LAST_READ + RSQRT_LATENCY

# Loader word c of a burst lands in the tile at grant + LOAD_FIRST_WRITE + c
LOAD_FIRST_WRITE = 5

# Scalar registers, in cycles from the grant of the step that loads or reads
# them. These follow zeq_scalar: tau is loaded 23 cycles after the norm
# strobe and a diagonal 16 cycles after it, and a coefficient reads tau 7
# cycles after the dot strobe. Both strobes come in the step's last read.
LAST_READ = ISSUE_TO_READ + ROWS - 1
COEFF_WRITE = LAST_READ + COEFF_AFTER_LAST_READ - 1
TAU_WRITE = LAST_READ + 23
TAU_READ = LAST_READ + 7
DIAG_WRITE = LAST_READ + 16
DIAG_READ = ISSUE_TO_READ


class Options:
    def __init__(self, waits="tile", loader="base", solve_order=False, forwarding=False, merge=False,
                 priority="oldest"):
        self.waits = waits
        self.loader = loader
        self.solve_order = solve_order
        self.forwarding = forwarding
        self.merge = merge
        self.priority = priority

    def label(self):
        parts = []
        if self.waits != "tile":
            parts.append({"allowance": "A1", "column": "A2"}[self.waits])
        if self.loader != "base":
            parts.append({"split": "B", "interleave": "B'"}[self.loader])
        if self.solve_order:
            parts.append("C")
        if self.forwarding:
            parts.append("D")
        if self.merge:
            parts.append("merged pairs")
        return "+".join(parts) if parts else "baseline"


class Step:
    def __init__(self, kind, col=0, target=0, first_word=0, words=0):
        self.kind = kind
        self.col = col
        self.target = target
        self.stream = 0
        self.first_word = first_word
        self.words = words
        self.reads = []
        self.writes = []
        self.length = 0
        self.span = 0
        self.done = 0
        self.allowance = 0
        self.waits = True
        self.tile_waits = False
        self.deps = {}

    def loader(self):
        return self.kind in (LOAD, RELOAD)

    def name(self):
        if self.kind == RELOAD:
            if self.words > 1:
                return f"reload {self.first_word}-{self.first_word + self.words - 1}"
            return f"reload {self.first_word}"
        if self.kind in (DOT, UPDATE):
            return f"{KIND_NAMES[self.kind]} {self.col},{self.target}"
        if self.kind == LOAD:
            return "load"
        return f"{KIND_NAMES[self.kind]} {self.col}"


def span(first, length):
    bits = 0
    for index in range(first, first + length):
        bits |= 1 << index
    return bits


def antenna_rows():
    return list(range(4, 8))


def add_pass(step, columns, min_row, offset, write_col=None, write_offset=None, port="own"):
    # Read rows 4 to 7 first, then rows 0 to 3, and write in the same order
    for index, slot in enumerate((1, 0)):
        for row in range(4 * slot, 4 * slot + 4):
            if row < min_row:
                continue
            for col in columns:
                step.reads.append((("tile", row, col), offset + index, port))
            if write_col is not None:
                step.writes.append((("tile", row, write_col), write_offset + index, "lane"))


def fill_accesses(step, options):
    # List tile and scalar accesses as (resource, cycles from grant, port)
    read = ISSUE_TO_READ
    if step.kind == LOAD:
        for col in range(4):
            for row in range(8):
                step.writes.append((("tile", row, col), LOAD_FIRST_WRITE + col, "loader"))
    elif step.kind == RELOAD:
        for index in range(step.words):
            for row in antenna_rows():
                step.writes.append((("tile", row, step.first_word + index), LOAD_FIRST_WRITE + index, "loader"))
    elif step.kind == NORM:
        step.length = ROWS
        add_pass(step, [step.col], step.col, read)
        step.writes.append((("diag", step.col), DIAG_WRITE, "scalar"))
        if step.col != 3:
            add_pass(step, [step.col], step.col, REFLECT_START, step.col, REFLECT_START + READ_TO_WRITE)
            step.writes.append((("tau",), TAU_WRITE, "scalar"))
    elif step.kind == DOT:
        step.length = ROWS
        add_pass(step, [step.col, step.target], step.col, read)
        step.reads.append((("tau",), TAU_READ, "scalar"))
        step.writes.append((("coeff", step.target), COEFF_WRITE, "scalar"))
    elif step.kind == UPDATE:
        step.length = ROWS
        add_pass(step, [step.col], step.col, read, step.target, read + READ_TO_WRITE)
        add_pass(step, [step.target], step.col, read, port="e")
        step.reads.append((("coeff", step.target), read, "scalar"))
        step.reads.append((("coeff", step.target), read + 1, "scalar"))
    elif step.kind in (FWD_SCALE, BACK_SCALE):
        step.length = ROWS - 1
        for row in antenna_rows():
            step.reads.append((("tile", row, step.col), read, "own"))
            step.writes.append((("tile", row, step.col), read + READ_TO_WRITE, "lane"))
        step.reads.append((("diag", step.col), DIAG_READ, "scalar"))
    elif step.kind in (FWD_MAC, BACK_MAC):
        if step.kind == FWD_MAC:
            products = list(range(step.col))
        else:
            products = list(range(step.col + 1, 4))
            if options.solve_order:
                products.reverse()
        step.length = len(products)
        for index, product in enumerate(products):
            for row in antenna_rows():
                step.reads.append((("tile", row, product), read + index, "own"))
            # Take R from the bus, from the lane that holds its row
            if step.kind == FWD_MAC:
                step.reads.append((("tile", product, step.col), read + index, "bus"))
            else:
                step.reads.append((("tile", step.col, product), read + index, "bus"))
        for row in antenna_rows():
            step.reads.append((("tile", row, step.col), read, "e"))
            step.writes.append((("tile", row, step.col), read + step.length - 1 + READ_TO_WRITE, "lane"))
        if options.solve_order:
            step.allowance = step.length - 1
    step.span = span(read, step.length) if not step.loader() else 0
    if step.kind == NORM and step.col != 3:
        step.span |= span(REFLECT_START, ROWS)


def tile_done(step, options):
    # Count cycles from a grant to the next waiting step, as the sequencer does
    if step.loader():
        return LOAD_DONE
    if step.kind == DOT:
        return ROWS - 1 + COEFF_AFTER_LAST_READ
    if step.kind == NORM:
        done = ROWS if step.col == 3 else REFLECT_START + ROWS - 1 + READ_TO_WRITE + 1 - ISSUE_TO_READ
    elif step.kind == UPDATE:
        done = ROWS + READ_TO_WRITE
    else:
        done = step.length + READ_TO_WRITE
    # The next pass reads rows 4 to 7 first, as they were written, so it may start a row early
    if options.waits == "allowance" and (step.kind == UPDATE or (step.kind == NORM and step.col != 3)):
        done -= ROWS - 1
    if options.forwarding and step.kind in LANE_WRITERS and not (step.kind == NORM and step.col == 3):
        done -= 1
    return done


def hazard_distance(earlier, later, options):
    # Find the least grant distance that keeps every read, write and register in order
    distance = None
    written = {}
    for resource, time, port in earlier.writes:
        written.setdefault(resource, []).append((time, port))
    read = {}
    for resource, time, port in earlier.reads:
        read.setdefault(resource, []).append(time)
    gaps = []
    for resource, time, port in later.reads:
        for write_time, write_port in written.get(resource, []):
            forwarded = options.forwarding and write_port == "lane" and port == "own"
            gaps.append(write_time - time + (0 if forwarded else 1))
    for resource, time, _ in later.writes:
        for write_time, _ in written.get(resource, []):
            gaps.append(write_time + 1 - time)
        for read_time in read.get(resource, []):
            gaps.append(read_time - time)
    if gaps:
        distance = max(gaps)
    return distance


def end_distance(step):
    # Cycles from a step's grant until the next load can no longer meet its accesses
    gaps = [time - LOAD_FIRST_WRITE - resource[2] for resource, time, _ in step.writes + step.reads
            if resource[0] == "tile"]
    return max(gaps) if gaps else None


def merge_pair(first, second, kind, options):
    # Book the scale step with its multiply-accumulate, like the reflector pass
    offset = max(hazard_distance(first, second, options), 1)
    pair = Step(kind, first.col)
    pair.stream = first.stream
    pair.length = first.length + second.length
    pair.reads = first.reads + [(resource, time + offset, port) for resource, time, port in second.reads]
    pair.writes = first.writes + [(resource, time + offset, port) for resource, time, port in second.writes]
    pair.span = first.span | (second.span << offset)
    pair.allowance = first.allowance
    pair.offset = offset
    pair.second_length = second.length
    return pair


def build_program(options):
    program = [Step(LOAD)]
    columns = []
    for j in range(4):
        block = [Step(NORM, j)]
        block += [Step(DOT, j, k) for k in range(j + 1, 4)]
        block += [Step(UPDATE, j, k) for k in range(j + 1, 4)]
        columns.append(block)

    def forward(l):
        steps = [] if l == 0 else [Step(FWD_MAC, l)]
        return steps + [Step(FWD_SCALE, l)]

    back = [Step(BACK_SCALE, 3)]
    for l in range(2, -1, -1):
        back += [Step(BACK_MAC, l), Step(BACK_SCALE, l)]

    # Order the program by the reload scheme
    if options.loader == "base":
        for block in columns:
            program += block
        program.append(Step(RELOAD, first_word=0, words=4))
        for l in range(4):
            program += forward(l)
    elif options.loader == "split":
        for block in columns[:3]:
            program += block
        program.append(Step(RELOAD, first_word=0, words=3))
        program += forward(0)
        program += columns[3]
        program.append(Step(RELOAD, first_word=3, words=1))
        for l in range(1, 4):
            program += forward(l)
    else:
        for l in range(4):
            program += columns[l]
            program.append(Step(RELOAD, first_word=l, words=1))
            program += forward(l)
    program += back

    # Give the solve its own step stream when it runs beside the QR
    if options.loader == "interleave":
        for step in program:
            step.stream = 0 if step.kind in QR_KINDS else 1

    for step in program:
        fill_accesses(step, options)

    # Let an update or norm that waits for a whole column issue by the passes that follow its own
    if options.waits == "allowance":
        for step in program:
            if step.kind == UPDATE and step.target == step.col + 1:
                step.allowance = ROWS * (2 - step.col)
            if step.kind == NORM and step.col > 0:
                step.allowance = ROWS * (3 - step.col)

    # Merge each multiply-accumulate with its scale step
    if options.merge:
        merged = []
        index = 0
        while index < len(program):
            step = program[index]
            if step.kind in (FWD_MAC, BACK_MAC):
                kind = FWD_PAIR if step.kind == FWD_MAC else BACK_PAIR
                merged.append(merge_pair(step, program[index + 1], kind, options))
                index += 2
            else:
                merged.append(step)
                index += 1
        program = merged

    # Mark the steps that wait for every earlier step, as the sequencer does
    for step in program:
        if step.kind in (DOT, UPDATE):
            step.waits = step.target == step.col + 1
        step.done = tile_done(step, options)
        if step.kind in (FWD_PAIR, BACK_PAIR):
            step.done = step.offset + step.second_length + READ_TO_WRITE - (1 if options.forwarding else 0)
        if options.waits == "column":
            step.tile_waits = False
        elif options.loader == "base":
            step.tile_waits = True
        else:
            step.tile_waits = step.kind in QR_KINDS

    # Derive each step's dependencies
    for index, step in enumerate(program):
        for earlier_index in range(index):
            earlier = program[earlier_index]
            if step.tile_waits:
                if not step.waits or not earlier.tile_waits:
                    continue
                if earlier.kind == LOAD and options.loader != "base":
                    distance = hazard_distance(earlier, step, options)
                else:
                    distance = earlier.done - step.allowance
            else:
                distance = hazard_distance(earlier, step, options)
            if distance is not None:
                step.deps[earlier_index] = distance
    return program


def finish_deps(program, options):
    # Free a tile once the next load can no longer meet its rows
    deps = {}
    for index, step in enumerate(program):
        if options.loader == "base":
            if step.kind in (FWD_PAIR, BACK_PAIR):
                distance = step.offset + step.second_length + READ_TO_WRITE
            else:
                distance = tile_done(step, Options())
        else:
            distance = end_distance(step)
        if distance is not None:
            deps[index] = distance
    return deps


class Tile:
    def __init__(self, streams):
        self.busy = False
        self.sub = 0
        self.grants = {}
        self.position = [0] * streams
        self.ready_at = {}


def choose(candidates, priority, head, tiles, program):
    if not candidates:
        return None

    def age(candidate):
        return (candidate[0] - head) % 4

    if priority == "oldest":
        key = lambda c: (age(c), c[1])
    elif priority == "norm":
        key = lambda c: (program[c[1]].kind != NORM, age(c), c[1])
    elif priority == "youngest":
        key = lambda c: (-age(c), c[1])
    elif priority == "solve":
        key = lambda c: (program[c[1]].kind in QR_KINDS, age(c), c[1])
    elif priority == "waited":
        key = lambda c: (tiles[c[0]].ready_at[c[1]], age(c), c[1])
    else:
        raise ValueError(priority)
    return min(candidates, key=key)


def simulate(options, count, trace=None, delays=None, log=None, idle=None):
    """Cycle model of the sequencer's issue logic for one WEIGHTS operation."""
    program = build_program(options)
    finish = finish_deps(program, options)
    stream_count = 1 + max(step.stream for step in program)
    streams = [[index for index, step in enumerate(program) if step.stream == s] for s in range(stream_count)]
    tiles = [Tile(stream_count) for _ in range(4)]
    head = 0
    next_tile = 0
    next_sub = 0
    finished = 0
    booked = 0
    norm_history = 0
    forbid = sum(1 << (distance - 1) for distance in NORM_FORBID)
    loader_busy = 0
    drain = 0
    cycle = 0

    def deps_met(tile, deps):
        latest = 0
        for index, distance in deps.items():
            if index not in tile.grants:
                return None
            latest = max(latest, tile.grants[index] + distance)
        return latest

    def heads(tile):
        for s in range(stream_count):
            if tile.position[s] < len(streams[s]):
                yield streams[s][tile.position[s]]

    def record(t, index):
        tile = tiles[t]
        if log is not None:
            log.append((t, tile.sub, index, cycle))
        if trace is not None:
            trace.append((cycle, t, tile.sub, program[index].name()))

    while True:
        cycle += 1
        if cycle > 100000:
            raise RuntimeError("schedule did not finish")
        active_sigma = cycle > SIGMA_CYCLES

        # Find ready lane steps
        candidates = []
        blocked = set()
        for t, tile in enumerate(tiles):
            if not tile.busy:
                continue
            for index in heads(tile):
                step = program[index]
                if step.loader():
                    continue
                ready = deps_met(tile, step.deps)
                if ready is None or ready > cycle:
                    continue
                tile.ready_at.setdefault(index, cycle)
                if step.span & booked:
                    blocked.add("booked read cycles")
                    continue
                if step.kind == NORM and norm_history & forbid:
                    blocked.add("norm spacing")
                    continue
                candidates.append((t, index))

        # Grant one lane step
        grant = choose(candidates, options.priority, head, tiles, program)

        # Name the reason for an unused lane read cycle
        if idle is not None and grant is None and not booked >> ISSUE_TO_READ & 1:
            if "norm spacing" in blocked:
                reason = "norm spacing"
            elif blocked:
                reason = "booked read cycles"
            else:
                reason = "no step ready"
            idle.append((cycle, reason))

        # Grant the loader, reloads first
        loader = None
        if loader_busy == 0:
            for offset in range(4):
                t = (head + offset) % 4
                tile = tiles[t]
                if not tile.busy:
                    continue
                for index in heads(tile):
                    if program[index].kind == RELOAD:
                        ready = deps_met(tile, program[index].deps)
                        if ready is not None and ready <= cycle:
                            loader = (t, index)
                if loader is not None:
                    break
            if loader is None and active_sigma and next_sub != count and not tiles[next_tile].busy:
                loader = (next_tile, 0)

        # Find finished tiles
        finishing = []
        for tile in tiles:
            done = tile.busy and all(tile.position[s] == len(streams[s]) for s in range(stream_count))
            if done:
                ready = deps_met(tile, finish)
                done = ready is not None and ready <= cycle
            finishing.append(done)

        # Update the state
        if grant is not None:
            t, index = grant
            tile = tiles[t]
            tile.grants[index] = cycle
            tile.position[program[index].stream] += 1
            record(t, index)
            if delays is not None:
                delays.append((tile.sub, program[index].kind, cycle - tile.ready_at[index]))
        if loader is not None:
            t, index = loader
            tile = tiles[t]
            if index == 0:
                tile.busy = True
                tile.sub = next_sub
                tile.grants = {0: cycle}
                tile.ready_at = {}
                tile.position = [0] * stream_count
                tile.position[0] = 1
            else:
                tile.grants[index] = cycle
                tile.position[program[index].stream] += 1
            record(t, index)
        for t, tile in enumerate(tiles):
            if finishing[t]:
                tile.busy = False
                if trace is not None:
                    trace.append((cycle, t, tile.sub, "end"))
        if finishing[head]:
            head = (head + 1) % 4
        if loader is not None and loader[1] == 0:
            next_tile = (next_tile + 1) % 4
            next_sub += 1
        booked >>= 1
        if grant is not None:
            booked |= program[grant[1]].span >> 1
        norm_history = (norm_history << 1) & ((1 << max(NORM_FORBID)) - 1)
        if grant is not None and program[grant[1]].kind == NORM:
            norm_history |= 1
        if loader is not None:
            words = LOADER_CYCLES if loader[1] == 0 else program[loader[1]].words
            loader_busy = words - 1
        else:
            loader_busy = max(loader_busy - 1, 0)
        finished += sum(finishing)
        if active_sigma and finished == count:
            if drain == DRAIN_CYCLES - 1:
                return cycle + 1
            drain += 1


def check(options, subcarriers=64):
    """Replay every access of a schedule and compare it with program order."""
    program = build_program(options)
    log = []
    simulate(options, subcarriers, log=log)
    errors = []

    # Keep one lane read and one loader word a cycle
    lane_reads = {}
    loader_words = {}
    for t, sub, index, grant in log:
        step = program[index]
        if step.loader():
            for word in range(LOADER_CYCLES if step.kind == LOAD else step.words):
                if grant + word in loader_words:
                    errors.append(f"two loader words in cycle {grant + word}")
                loader_words[grant + word] = (t, sub)
            continue
        for offset in range(step.span.bit_length()):
            if step.span >> offset & 1:
                if grant + offset in lane_reads:
                    errors.append(f"two lane reads in cycle {grant + offset}")
                lane_reads[grant + offset] = (t, sub)

    # Replay each tile and find the version that every read sees
    for tile in range(4):
        events = [(grant, sub, index) for t, sub, index, grant in log if t == tile]
        history = {}
        for grant, sub, index in events:
            for resource, time, port in program[index].writes:
                entries = history.setdefault(resource, [])
                if any(cycle == grant + time for cycle, _ in entries):
                    errors.append(f"tile {tile}: two writes of {resource} in cycle {grant + time}")
                entries.append((grant + time, (sub, index, port)))
        for entries in history.values():
            entries.sort()
        for grant, sub, index in events:
            step = program[index]
            for resource, time, port in step.reads:
                cycle = grant + time
                seen = None
                for write_cycle, (write_sub, writer, write_port) in history.get(resource, []):
                    forwarded = options.forwarding and write_port == "lane" and port == "own"
                    if write_cycle < cycle or (write_cycle == cycle and forwarded):
                        seen = (write_sub, writer)
                expected = None
                for written, written_time, written_port in step.writes:
                    forwarded = options.forwarding and written_port == "lane" and port == "own"
                    if written == resource and (written_time < time or (written_time == time and forwarded)):
                        expected = (sub, index)
                for earlier in range(index - 1, -1, -1):
                    if expected is not None:
                        break
                    if any(written == resource for written, _, _ in program[earlier].writes):
                        expected = (sub, earlier)
                if seen != expected:
                    errors.append(f"tile {tile} subcarrier {sub}: {step.name()} reads {resource} in cycle "
                                  f"{cycle} and sees {seen}, not {expected}")
    return errors


def column_step():
    # First read of the norm pass to the last write of the reflector pass
    return REFLECT_START + ROWS - 1 + READ_TO_WRITE - ISSUE_TO_READ + 1


def lane_cycles(options):
    return sum(step.length for step in build_program(options)) + 3 * ROWS


def steady(options, subcarriers=64):
    total = simulate(options, subcarriers)
    half = simulate(options, subcarriers // 2)
    return total, (total - half) / (subcarriers - subcarriers // 2)


def chain(options):
    # Walk one subcarrier alone and name what held each step
    program = build_program(options)
    names = [step.name() for step in program]
    trace = []
    simulate(options, 1, trace)
    grants = {name: cycle for cycle, _, _, name in trace}
    start = grants["load"]
    previous = start
    rows = []
    for cycle, _, _, name in trace:
        cause = ""
        if name not in ("end", "load"):
            step = program[names.index(name)]
            bound = None
            for earlier, distance in step.deps.items():
                time = grants[names[earlier]] + distance
                if bound is None or time > bound:
                    bound = time
                    cause = f"{names[earlier]} {distance:+d}"
            if bound is None or cycle > bound:
                cause = (cause + ", then " if cause else "") + "step order or lane"
        rows.append((name, cycle - start, cycle - previous, cause))
        previous = cycle
    return rows


def occupancy(options, subcarriers=64):
    # Average the cycles a tile holds a subcarrier and then idles, in the middle of a run
    trace = []
    simulate(options, subcarriers, trace)
    loads = {sub: cycle for cycle, _, sub, name in trace if name == "load"}
    ends = {sub: cycle for cycle, _, sub, name in trace if name == "end"}
    subs = range(subcarriers // 4, 3 * subcarriers // 4)
    held = sum(ends[sub] - loads[sub] for sub in subs) / len(subs)
    idle = sum(loads[sub + 4] - ends[sub] for sub in subs) / len(subs)
    return held, idle


def unused(options, subcarriers=64):
    # Count unused lane read cycles by reason, per weight set, in the middle of a run
    trace = []
    idle = []
    simulate(options, subcarriers, trace, idle=idle)
    loads = {sub: cycle for cycle, _, sub, name in trace if name == "load"}
    first = loads[subcarriers // 4]
    last = loads[3 * subcarriers // 4]
    counts = {}
    for cycle, reason in idle:
        if first <= cycle < last:
            counts[reason] = counts.get(reason, 0) + 1
    return {reason: count / (subcarriers // 2) for reason, count in counts.items()}, (last - first) / (subcarriers // 2)


def contention(options, subcarriers=64):
    # Sum the cycles that ready steps waited for a lane, in the middle of a run
    delays = []
    simulate(options, subcarriers, delays=delays)
    subs = range(subcarriers // 4, 3 * subcarriers // 4)
    by_kind = {}
    for sub, kind, delay in delays:
        if sub in subs:
            by_kind[KIND_NAMES[kind]] = by_kind.get(KIND_NAMES[kind], 0) + delay
    return {kind: total / len(subs) for kind, total in by_kind.items()}


def variants():
    # Every combination of the four changes, with A and B in two forms
    table = []
    for waits, loader, solve_order, forwarding in itertools.product(
            ("tile", "allowance", "column"), ("base", "split", "interleave"), (False, True), (False, True)):
        table.append(Options(waits, loader, solve_order, forwarding))
    table.insert(1, Options(solve_order=True, merge=True))
    return table


def find_variant(label):
    for options in variants():
        if options.label() == label:
            return options
    raise SystemExit(f"no variant {label}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--subcarriers", type=int, default=64)
    parser.add_argument("--chain", help="print the one-subcarrier chain of a variant, for example A2+B")
    parser.add_argument("--priority", default="oldest", help="grant priority for --chain and --check")
    parser.add_argument("--check", action="store_true", help="replay every variant's accesses")
    args = parser.parse_args()

    # Check the copy against the sequencer's model
    total, per_set = steady(Options(), args.subcarriers)
    single = simulate(Options(), 1)
    print(f"baseline: WEIGHTS of {args.subcarriers} takes {total} cycles, {per_set:.2f} a weight set, "
          f"{single} for one subcarrier")
    if args.subcarriers == 64 and (total, single) != (4754, 272):
        print("FAIL: the baseline differs from model/schedule.py, 4754 and 272 cycles")
        return 1

    # Print one variant's chain and its waits
    if args.chain:
        options = find_variant(args.chain)
        options.priority = args.priority
        print(f"{args.chain}: one subcarrier, cycles from the load grant")
        for name, time, gap, cause in chain(options):
            print(f"  {name:<14} {time:>4} {gap:>4}   {cause}")
        held, idle = occupancy(options, args.subcarriers)
        print(f"{args.chain}: in steady state a tile holds a subcarrier {held:.1f} cycles, then idles {idle:.1f}")
        print(f"{args.chain}: cycles that ready steps waited for a lane, per weight set")
        waits = contention(options, args.subcarriers)
        for kind, cycles in sorted(waits.items(), key=lambda item: -item[1]):
            print(f"  {kind:<12} {cycles:6.1f}")
        print(f"  {'total':<12} {sum(waits.values()):6.1f}")
        reasons, period = unused(options, args.subcarriers)
        print(f"{args.chain}: {period:.2f} cycles a weight set in the middle of the run, unused lane read cycles:")
        for reason, cycles in sorted(reasons.items(), key=lambda item: -item[1]):
            print(f"  {reason:<20} {cycles:6.2f}")
        return 0

    # Replay every variant against program order
    if args.check:
        failed = 0
        for options in variants():
            for priority in ("oldest", "norm", "youngest", "solve", "waited"):
                options.priority = priority
                errors = check(options, args.subcarriers)
                print(f"check {options.label():<16} {priority:<9} {len(errors)} errors", flush=True)
                for error in errors[:3]:
                    print("  " + error)
                failed += len(errors) > 0
        print("FAIL" if failed else "PASS")
        return 1 if failed else 0

    # Measure every variant
    print(f"{'variant':<16} {'oldest first':>13} {'norm first':>11} {'single':>7} {'chain':>6} "
          f"{'lanes':>6} {'column':>7}")
    for options in variants():
        figures = {}
        for priority in ("oldest", "norm"):
            options.priority = priority
            figures[priority] = steady(options, args.subcarriers)[1]
        options.priority = "oldest"
        single = simulate(options, 1)
        rows = chain(options)
        print(f"{options.label():<16} {figures['oldest']:>13.2f} {figures['norm']:>11.2f} {single:>7} "
              f"{rows[-1][1]:>6} {lane_cycles(options):>6} {column_step():>7}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
