#!/usr/bin/env python3
"""Cycle model of the binning rate, for choosing the number of walkers a lane.

Each lane takes the broadcast segments through its 16-entry queue. A free
walker takes the next segment that has work in the lane. A walker makes one
step a cycle: a record (count update) with the row's crossing on the row's
first record, or a crossing alone for a record-free row. The arbiter grants
a walker all the banks of its step or none, older segment first.
"""

import argparse
import random

TILE = 256
LANES = 4
QUEUE_DEPTH = 16


def bank_word(j, c):
    return ((c // 2) + j) % 4, 8 * j + c // 8


def x_at(seg, y):
    x0, y0, x1, y1 = seg
    return x0 + (x1 - x0) * (y - y0) / (y1 - y0)


def lane_steps(seg, lane, width, height):
    """Steps of one segment in one lane: a list of sets of (bank, word)."""
    x0, y0, x1, y1 = seg
    if y0 > y1:
        x0, y0, x1, y1 = x1, y1, x0, y0
    if y0 == y1:
        return [], 0
    seg = (x0, y0, x1, y1)
    first_row = max(int(y0 // TILE), 0)
    last_row = min(int((y1 - 1) // TILE), height - 1)
    steps = []
    records = 0
    for r in range(first_row, last_row + 1):
        if r % 4 != lane:
            continue
        j = r // 4
        top = r * TILE
        ya = max(y0, top)
        yb = min(y1, top + TILE)
        xa = x_at(seg, ya)
        xb = x_at(seg, yb)
        ca = int(xa // TILE)
        cb = int(xb // TILE)
        lo = max(min(ca, cb), 0)
        hi = min(max(ca, cb), width - 1)
        crossing = None
        if y0 <= top:
            if ca < 0:
                crossing = bank_word(j, 0)
            elif ca < width - 1:
                crossing = bank_word(j, ca + 1)
        columns = list(range(lo, hi + 1))
        if not columns:
            if crossing is not None:
                steps.append({crossing})
            continue
        for n, c in enumerate(columns):
            step = {bank_word(j, c)}
            if n == 0 and crossing is not None:
                step.add(crossing)
            steps.append(step)
            records += 1
    return steps, records


def simulate(segments, walkers, width=64, height=64):
    per_lane = []
    total_records = 0
    for lane in range(LANES):
        work = []
        for seg in segments:
            steps, records = lane_steps(seg, lane, width, height)
            work.append(steps)
            total_records += records
        per_lane.append(work)

    queue_head = [0] * LANES
    broadcast = 0
    walker_state = [[None] * walkers for _ in range(LANES)]
    busy_cycles = 0
    cycle = 0
    while True:
        done = broadcast == len(segments) and all(
            queue_head[k] == len(segments) for k in range(LANES)) and all(
            w is None for lane in walker_state for w in lane)
        if done:
            break
        cycle += 1
        if broadcast < len(segments) and all(
                broadcast - queue_head[k] < QUEUE_DEPTH for k in range(LANES)):
            broadcast += 1
        any_busy = False
        for k in range(LANES):
            lane = walker_state[k]
            for w in range(walkers):
                while lane[w] is None and queue_head[k] < broadcast:
                    index = queue_head[k]
                    queue_head[k] += 1
                    if per_lane[k][index]:
                        lane[w] = [index, 0]
            order = sorted((w for w in range(walkers) if lane[w] is not None),
                           key=lambda w: lane[w][0])
            taken = set()
            for w in order:
                any_busy = True
                index, position = lane[w]
                step = per_lane[k][index][position]
                banks = {bank for bank, _ in step}
                if banks & taken:
                    continue
                taken |= banks
                position += 1
                if position == len(per_lane[k][index]):
                    lane[w] = None
                else:
                    lane[w] = [index, position]
        if any_busy:
            busy_cycles += 1
    efficiency = 100.0 * total_records / (LANES * walkers * max(busy_cycles, 1))
    return efficiency, total_records, busy_cycles


def tall_rectangles(rng, count):
    segments = []
    for _ in range(count):
        left = rng.randrange(0, 48 * TILE)
        right = left + rng.randrange(TILE, 16 * TILE)
        top = rng.randrange(0, 8 * TILE)
        bottom = rng.randrange(48 * TILE, 64 * TILE)
        segments.append((left, bottom, left, top))
        segments.append((right, top, right, bottom))
    return segments


def steep_edges(rng, count):
    segments = []
    for _ in range(count):
        x = rng.randrange(0, 64 * TILE)
        y = rng.randrange(0, 16 * TILE)
        length = rng.randrange(24 * TILE, 48 * TILE)
        dx = rng.randrange(-3 * TILE, 3 * TILE)
        segments.append((x, y, x + dx, y + length))
    return segments


def random_segments(rng, count):
    segments = []
    for _ in range(count):
        x0 = rng.randrange(0, 64 * TILE)
        y0 = rng.randrange(0, 64 * TILE)
        x1 = rng.randrange(0, 64 * TILE)
        y1 = rng.randrange(0, 64 * TILE)
        segments.append((x0, y0, x1, y1))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=200)
    args = parser.parse_args()
    workloads = {
        "tall rectangles": tall_rectangles,
        "steep edges": steep_edges,
        "random segments": random_segments,
    }
    print(f"{'workload':18} {'walkers':>7} {'records':>8} {'cycles':>7} {'efficiency %':>13}")
    for name, make in workloads.items():
        segments = make(random.Random(args.seed), args.count)
        for walkers in (1, 2, 3):
            efficiency, records, cycles = simulate(segments, walkers)
            print(f"{name:18} {walkers:7d} {records:8d} {cycles:7d} {efficiency:13.1f}")


if __name__ == "__main__":
    main()
