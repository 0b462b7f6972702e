#!/usr/bin/env python3
import argparse
import sys

SIZE = 64
CHUNK = 8
ROW_LATENCY = 25
RSQRT_LATENCY = 24
RSQRT_LEAD = 24
SCALE_OFFSET = 21
SLOT_PERIOD = 4
TURNAROUND_LIMIT = 55
TURNAROUND_TARGET = 53
ROW_LATENCY_LIMIT = 26

START_LEFT = [None] + [max(0, 12 - 2 * n) for n in range(1, 9)]

# Chunk reads of the current column that may remain when the next diagonal pass
# issues, indexed by that pass's chunk count (LEFT[0] unused).
LEFT = {
    8: [None, 11, 11, 11, 10, 11, 11, 10, 6],
    4: [None, 11, 10, 10, 6, 6, 6, 6, 6],
}


def chunk_count(j):
    return j // CHUNK + 1


def pair_order(j):
    if j == SIZE - 1:
        return [SIZE // 2 - 1]
    first = (j + 1) // 2
    order = [first]
    if j // 2 != first:
        order.append(j // 2)
    order += [q for q in range(first + 1, SIZE // 2)]
    return order


class Item:
    def __init__(self, kind, column, pair, reads):
        self.kind = kind  # "D" diagonal pass, "P" pair
        self.column = column
        self.pair = pair
        self.reads = reads
        self.start = None
        self.read_cycles = []

    @property
    def last_read(self):
        return self.read_cycles[-1]


# ISSUE SIMULATION

class Schedule:
    def __init__(self, left, lanes=8, limit_cycles=200000):
        self.left = left
        self.lanes = lanes
        self.reads_per_chunk = CHUNK // lanes
        self.limit_cycles = limit_cycles

        self.diagonal = [Item("D", j, j // 2, self.item_reads(j)) for j in range(SIZE)]
        self.pairs = [[Item("P", j, q, self.item_reads(j)) for q in pair_order(j)] for j in range(SIZE)]
        self.pair_by_index = [{item.pair: item for item in self.pairs[j]} for j in range(SIZE)]
        self.empty_slots = {"DATA": 0, "PIVOT": 0, "TURN": 0, "RSQRT": 0, "RAW": 0, "none left": 0}
        self.run()

    def item_reads(self, j):
        return chunk_count(j) * self.reads_per_chunk

    def read_index(self, k):
        # Read of an item that carries column k.
        return k // self.lanes

    def write_cycle(self, j, q):
        item = self.pair_by_index[j][q]
        return item.start + SLOT_PERIOD * (item.reads - 1) + ROW_LATENCY

    def remaining_reads(self, j, streams, next_pair):
        total = sum(len(streams[s][1]) for s in range(2) if streams[s] and streams[s][0].column == j
                    and streams[s][0].kind == "P")
        unstarted = len(self.pairs[j]) - next_pair
        return total + unstarted * self.item_reads(j)

    # Each rule returns the name of the condition that holds the item back, or None.
    def diagonal_ready(self, t, jd, row_column, next_pair, streams):
        if jd >= 1:
            read = t + SLOT_PERIOD * self.read_index(jd - 1)
            if read <= self.write_cycle(jd - 1, jd // 2):
                return "DATA"
        if jd >= 2:
            if any(streams[s] and streams[s][0].column == jd - 2 and streams[s][1] for s in range(2)):
                return "PIVOT"
        if jd >= 1:
            remaining = self.remaining_reads(row_column, streams, next_pair)
            if remaining > self.left[chunk_count(jd)]:
                return "TURN"
        return None

    def pair_ready(self, t, item):
        j = item.column
        if t < self.diagonal[j].start + RSQRT_LEAD:
            return "RSQRT"
        if j >= 1:
            read = t + SLOT_PERIOD * self.read_index(j - 1)
            if read <= self.write_cycle(j - 1, item.pair):
                return "RAW"
        return None

    def run(self):
        streams = [None, None]  # (item, pending read cycles)
        next_diagonal = 0
        row_column = 0
        next_pair = 0
        t = 0
        while True:
            if t > self.limit_cycles:
                raise RuntimeError("schedule does not finish")
            stream = (t // 2) % 2

            if streams[stream] is None:
                started = None
                cause = "none left"
                diagonal_eligible = next_diagonal < SIZE and (
                    next_diagonal == 0 or (row_column == next_diagonal - 1 and next_pair >= 1))
                if diagonal_eligible:
                    cause = self.diagonal_ready(t, next_diagonal, row_column, next_pair, streams)
                    if cause is None:
                        started = self.diagonal[next_diagonal]
                        next_diagonal += 1
                if started is None and row_column < SIZE and next_pair < len(self.pairs[row_column]) and \
                        self.diagonal[row_column].start is not None:
                    candidate = self.pairs[row_column][next_pair]
                    cause = self.pair_ready(t, candidate)
                    if cause is None:
                        started = candidate
                        next_pair += 1
                if started is None:
                    self.empty_slots[cause] += 1
                else:
                    started.start = t
                    cycles = [t + SLOT_PERIOD * n for n in range(started.reads)]
                    streams[stream] = (started, cycles)

                if row_column < SIZE and next_pair == len(self.pairs[row_column]) and \
                        (row_column == SIZE - 1 or next_diagonal > row_column + 1):
                    row_column += 1
                    next_pair = 0

            if streams[stream] is not None:
                item, cycles = streams[stream]
                assert cycles[0] == t
                item.read_cycles.append(cycles.pop(0))
                if not cycles:
                    streams[stream] = None

            if row_column == SIZE and streams[0] is None and streams[1] is None:
                break
            t += 2

    # RESULTS

    def all_items(self):
        items = list(self.diagonal)
        for column in self.pairs:
            items += column
        return items

    def writes(self):
        result = []
        for column in self.pairs:
            for item in column:
                result.append((item.last_read + ROW_LATENCY, item.column, item.pair))
        return sorted(result)

    def tile_time(self):
        return max(cycle for cycle, _, _ in self.writes()) + 1

    def turnarounds(self):
        return [self.write_cycle(j, (j + 1) // 2) - self.diagonal[j].last_read for j in range(SIZE - 1)]

    def worst_turnaround(self):
        values = self.turnarounds()
        worst = max(values)
        return worst, values.index(worst)

    def utilisation(self):
        reads = [cycle for item in self.all_items() for cycle in item.read_cycles]
        slots = max(reads) // 2 + 1
        return len(reads) / slots, len(reads), slots


# CHECKS

def check(schedule):
    problems = {name: [] for name in ("slots", "streams", "row latency", "turnaround", "write once",
                                      "read after write", "pivot buffer", "rsqrt")}
    items = schedule.all_items()
    lanes = schedule.lanes

    # read and write slots
    reads = sorted(cycle for item in items for cycle in item.read_cycles)
    if len(reads) != len(set(reads)):
        problems["slots"].append("two reads in one cycle")
    if any(cycle % 2 for cycle in reads):
        problems["slots"].append("read on an odd cycle")
    writes = schedule.writes()
    write_cycles = [cycle for cycle, _, _ in writes]
    if len(write_cycles) != len(set(write_cycles)):
        problems["slots"].append("two writes in one cycle")
    if any(cycle % 2 == 0 for cycle in write_cycles):
        problems["slots"].append("write on an even cycle")

    # stream regularity
    for item in items:
        expected = [item.start + SLOT_PERIOD * n for n in range(item.reads)]
        if item.read_cycles != expected:
            problems["streams"].append(f"{item.kind}({item.column},{item.pair}) reads not regular")

    # row latency and turnaround
    for item in items:
        if item.kind == "P":
            latency = schedule.write_cycle(item.column, item.pair) - item.last_read
            if latency > ROW_LATENCY_LIMIT:
                problems["row latency"].append(f"{latency} in column {item.column} pair {item.pair}")
    for j, value in enumerate(schedule.turnarounds()):
        if value > TURNAROUND_LIMIT:
            problems["turnaround"].append(f"{value} at column {j}")

    # write once per column
    counts = {}
    for _, j, q in writes:
        counts[(j, q)] = counts.get((j, q), 0) + 1
    for j in range(SIZE):
        for q in range(SIZE // 2):
            expected = 1 if q >= j // 2 else 0
            if counts.get((j, q), 0) != expected:
                problems["write once"].append(f"pair {q} written {counts.get((j, q), 0)} times in column {j}")

    # read after write between columns
    write_at = {(j, q): cycle for cycle, j, q in writes}
    for item in items:
        j = item.column
        for index, cycle in enumerate(item.read_cycles):
            for lane in range(lanes):
                k = index * lanes + lane
                if k < j and not write_at[(k, item.pair)] < cycle:
                    problems["read after write"].append(
                        f"{item.kind}({j},{item.pair}) reads column {k} at {cycle}, written at {write_at[(k, item.pair)]}")
                if k == j and not cycle < write_at[(j, item.pair)]:
                    problems["read after write"].append(f"{item.kind}({j},{item.pair}) reads A({j}) after its write")

    # pivot buffer reuse
    loaded = [[cycle + 1 for cycle in item.read_cycles] for item in schedule.diagonal]
    for j in range(SIZE):
        for item in schedule.pairs[j]:
            for index, cycle in enumerate(item.read_cycles):
                for use in (cycle + 1, cycle + 2):
                    if use <= loaded[j][index]:
                        problems["pivot buffer"].append(f"column {j} uses chunk {index} before it is loaded")
                    if j + 2 < SIZE and use > loaded[j + 2][index]:
                        problems["pivot buffer"].append(
                            f"column {j} uses chunk {index} after column {j + 2} reloads it")

    # reciprocal square root timing and register reuse
    for j in range(SIZE):
        ready = schedule.diagonal[j].last_read + SCALE_OFFSET + RSQRT_LATENCY
        for item in schedule.pairs[j]:
            if item.last_read + SCALE_OFFSET < ready:
                problems["rsqrt"].append(f"column {j} pair {item.pair} scales before r({j}) is ready")
        if j + 2 < SIZE:
            replaced = schedule.diagonal[j + 2].last_read + SCALE_OFFSET + RSQRT_LATENCY
            last_use = max(item.last_read for item in schedule.pairs[j]) + SCALE_OFFSET + 1
            if last_use >= replaced:
                problems["rsqrt"].append(f"r({j}) replaced by r({j + 2}) before its last use")
        if j >= 1:
            gap = schedule.diagonal[j].last_read - schedule.diagonal[j - 1].last_read
            if gap < RSQRT_LATENCY + 1:
                problems["rsqrt"].append(f"starts {gap} cycles apart at column {j}")

    return problems


# CALIBRATION

def evaluate(left, lanes):
    schedule = Schedule(left, lanes)
    worst, _ = schedule.worst_turnaround()
    return schedule.tile_time(), worst


def better(candidate, best):
    # Feasible first, then least tile time, then least turnaround.
    time_a, worst_a = candidate
    time_b, worst_b = best
    feasible_a = worst_a <= TURNAROUND_TARGET
    feasible_b = worst_b <= TURNAROUND_TARGET
    if feasible_a != feasible_b:
        return feasible_a
    if not feasible_a:
        return (worst_a, time_a) < (worst_b, time_b)
    return (time_a, worst_a) < (time_b, worst_b)


def calibrate(lanes, maximum=40):
    left = list(START_LEFT)
    best = evaluate(left, lanes)
    changed = True
    while changed:
        changed = False
        for n in range(1, 9):
            for value in range(0, maximum + 1):
                trial = list(left)
                trial[n] = value
                result = evaluate(trial, lanes)
                if better(result, best):
                    best = result
                    left = trial
                    changed = True
    return left, best


# REPORT

def report(left, lanes, sweep):
    schedule = Schedule(left, lanes)
    turnarounds = schedule.turnarounds()
    worst, column = schedule.worst_turnaround()
    ratio, reads, slots = schedule.utilisation()
    latencies = [schedule.write_cycle(item.column, item.pair) - item.last_read
                 for column_items in schedule.pairs for item in column_items]

    print(f"LANES = {lanes}")
    print(f"  LEFT[1..8] = {left[1:]}")
    print(f"  tile time {schedule.tile_time()} cycles (first read at 0, last write at {schedule.tile_time() - 1})")
    print(f"  worst turnaround {worst} at column {column} (limit {TURNAROUND_LIMIT})")
    print(f"  worst row latency {max(latencies)} (limit {ROW_LATENCY_LIMIT})")
    print(f"  read slots used {reads} of {slots} ({100 * ratio:.1f}%)")
    print("  empty read slots by cause: " + ", ".join(f"{rule} {count}" for rule, count in schedule.empty_slots.items()))
    print("  turnaround by column:")
    for row in range(0, SIZE - 1, 16):
        values = turnarounds[row:row + 16]
        print(f"    {row:2d}..{row + len(values) - 1:2d}: " + " ".join(f"{value:3d}" for value in values))

    problems = check(schedule)
    for name, found in problems.items():
        print(f"  check {name}: {'pass' if not found else f'{len(found)} failures'}")
        for problem in found[:5]:
            print(f"    {problem}")
    failures = sum(len(found) for found in problems.values())

    if sweep:
        print("  LEFT[n] value: tile time / worst turnaround, other entries as chosen")
        for n in range(1, 9):
            entries = []
            for value in range(max(0, left[n] - 4), left[n] + 5):
                trial = list(left)
                trial[n] = value
                time, worst_trial = evaluate(trial, lanes)
                entries.append(f"{value}:{time}/{worst_trial}")
            print(f"    LEFT[{n}] " + " ".join(entries))
    return failures


def main(argv):
    parser = argparse.ArgumentParser(prog="schedule.py")
    parser.add_argument("--lanes", type=int, choices=[4, 8], action="append")
    parser.add_argument("--left", type=int, nargs=8, help="evaluate this LEFT[1..8] only")
    parser.add_argument("--no-sweep", action="store_true")
    arguments = parser.parse_args(argv)

    failed = False
    for lanes in arguments.lanes or [8, 4]:
        if arguments.left:
            left = [None] + arguments.left
        else:
            left, _ = calibrate(lanes)
            if left != LEFT[lanes]:
                print(f"calibration gives {left[1:]}, the table holds {LEFT[lanes][1:]}")
                failed = True
        failed |= bool(report(left, lanes, not arguments.no_sweep))
        print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
