#!/usr/bin/env python3
"""Drop along the worst supply path of a static IR analysis.

Reads the grid's resistors from a SPICE netlist of the power grid and the
current in each resistor from the analysis's current file, and takes each
node's drop as the least sum of |I| R over the paths from the supply pins
(current always reaches a load from a node at a higher voltage, so this is
the drop that the analysis solved). The supply pins are the netlist's pin
nodes, one for each pin shape. Prints the worst node and the drop in
each part of the path that feeds it most, from the pins, with the current
that each part carries.

usage: ir_path.py GRID.sp NET.current.csv [--at X Y] [--layer M6]
"""
import argparse
import csv
import heapq
import re
import sys
from collections import defaultdict

DBU = 1000

parser = argparse.ArgumentParser()
parser.add_argument("grid")
parser.add_argument("currents")
parser.add_argument("--at", nargs=2, type=float, help="report the node of --layer nearest this point (um)")
parser.add_argument("--layer", default="M6")
args = parser.parse_args()

node_pattern = re.compile(r"^(ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$")


def node_key(name):
    match = node_pattern.match(name)
    if not match:
        sys.exit(f"unparsed node name {name}")
    return (match.group(2), int(match.group(3)), int(match.group(4)), match.group(1) or "")


# Resistors
ohms = {}
edges = defaultdict(list)
with open(args.grid) as grid:
    for line in grid:
        if not line.startswith("R"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[3].startswith("R="):
            sys.exit(f"unparsed resistor line: {line.strip()}")
        a = node_key(fields[1])
        b = node_key(fields[2])
        value = float(fields[3][2:])
        pair = (a, b) if a < b else (b, a)
        ohms.setdefault(pair, []).append(value)
if not ohms:
    sys.exit("no resistor in the grid netlist")

# Currents, by node pair (terminal links carry no entry and count as 0 V)
amps = {}
with open(args.currents) as table:
    reader = csv.reader(table)
    header = next(reader)
    if header[:1] != ["Node0 Layer"]:
        sys.exit("unexpected header in the current file")
    for row in reader:
        a = (row[0], round(float(row[1]) * DBU), round(float(row[2]) * DBU), "")
        b = (row[3], round(float(row[4]) * DBU), round(float(row[5]) * DBU), "")
        pair = (a, b) if a < b else (b, a)
        amps[pair] = amps.get(pair, 0.0) + abs(float(row[6]))

unmatched = 0
for pair, values in ohms.items():
    a, b = pair
    if a[3] or b[3]:
        volts = 0.0
        current = 0.0
    elif pair in amps:
        # Parallel resistors between one pair share the pair's current.
        conductance = sum(1.0 / value for value in values)
        current = amps[pair]
        volts = current / conductance
    else:
        unmatched += 1
        continue
    edges[a].append((b, volts, current))
    edges[b].append((a, volts, current))
if unmatched > len(ohms) // 100:
    sys.exit(f"{unmatched} of {len(ohms)} resistors have no current entry")

# Supply pins
starts = [node for node in edges if node[3] == "BPin"]
if not starts:
    sys.exit("no grid node under a supply pin")

# Least drop from the pins
drop = {node: 0.0 for node in starts}
parent = {}
queue = [(0.0, node) for node in starts]
heapq.heapify(queue)
while queue:
    here, node = heapq.heappop(queue)
    if here > drop[node]:
        continue
    for other, volts, _ in edges[node]:
        total = here + volts
        if total < drop.get(other, float("inf")):
            drop[other] = total
            parent[other] = node
            heapq.heappush(queue, (total, other))

worst = max(drop, key=drop.get)
print(f"nodes {len(drop)}, resistors {len(ohms)} ({unmatched} without a current entry), supply-pin nodes {len(starts)}")
print(f"worst node {worst[0]} ({worst[1] / DBU:.3f}, {worst[2] / DBU:.3f}) um: {drop[worst] * 1e3:.2f} mV")
target = worst
if args.at:
    x, y = args.at[0] * DBU, args.at[1] * DBU
    target = min((node for node in drop if node[0] == args.layer), key=lambda node: (node[1] - x) ** 2 + (node[2] - y) ** 2)
    print(f"reported node {target[0]} ({target[1] / DBU:.3f}, {target[2] / DBU:.3f}) um: {drop[target] * 1e3:.2f} mV")

# Path, from the pin to the node: from the node, step each time to the higher neighbour that feeds it the most current
path = [target]
seen = {target}
while drop[path[-1]] > 0.0:
    here = path[-1]
    feeds = [(current, other) for other, volts, current in edges[here] if drop.get(other, 1.0) < drop[here] and other not in seen]
    if feeds:
        _, other = max(feeds)
    else:
        # Where the feeding neighbours have been passed already, take the highest neighbour left.
        rest = [(drop[other], other) for other, _, _ in edges[here] if other not in seen and other in drop]
        if not rest:
            if drop[here] > 1e-5:
                sys.exit(f"path ends at {here} with {drop[here] * 1e3:.3f} mV")
            break
        _, other = min(rest)
    path.append(other)
    seen.add(other)
path.reverse()
runs = []
for a, b in zip(path, path[1:]):
    volts, current = next((v, c) for other, v, c in edges[a] if other == b)
    part = a[0] if a[0] == b[0] else "V" + str(min(int(a[0][1:]), int(b[0][1:])))
    if runs and runs[-1]["part"] == part:
        run = runs[-1]
    else:
        run = {"part": part, "mv": 0.0, "amps": [], "start": a, "end": b}
        runs.append(run)
    run["mv"] += volts * 1e3
    run["amps"].append(current)
    run["end"] = b
print(f"{'part':6} {'from (um)':>20} {'to (um)':>20} {'drop (mV)':>10} {'current (mA)':>16}")
for run in runs:
    start, end = run["start"], run["end"]
    low, high = min(run["amps"]) * 1e3, max(run["amps"]) * 1e3
    span = f"{low:.2f}" if abs(high - low) < 0.005 else f"{low:.2f} to {high:.2f}"
    print(f"{run['part']:6} {start[1] / DBU:9.3f} {start[2] / DBU:9.3f}  {end[1] / DBU:9.3f} {end[2] / DBU:9.3f}  {run['mv']:10.2f} {span:>16}")
totals = defaultdict(float)
for run in runs:
    totals[run["part"]] += run["mv"]
print("by part: " + ", ".join(f"{part} {mv:.2f} mV" for part, mv in sorted(totals.items(), key=lambda kv: -kv[1])))
