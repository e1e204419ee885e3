#!/usr/bin/env python3
"""Spare cells of a layout as CSV: instance, cell, place in um, orientation and tie net.

usage: spare_table.py DEF OUT.csv LEF... [--placed-at DEF]

Places are the instances' origins in the level's own coordinates. A spare
names the net that ties its inputs, and a tie cell the net that it drives.
With --placed-at, every spare cell and tie of that earlier layout (the spare
stage's) must be the same cell at the same place and orientation. Exits 1 when a spare
is not free, missing or moved, and 2 when an input can't be read.
"""
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_reach import TYPES, InputError, read_def, read_lefs, spare_cells  # noqa: E402


def main(arguments):
    placed_at = None
    if "--placed-at" in arguments:
        index = arguments.index("--placed-at")
        placed_at = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) < 3:
        raise InputError(__doc__)
    layout = read_def(arguments[0])
    masters, _ = read_lefs(arguments[2:])
    cells = spare_cells(layout, masters)
    if not cells:
        raise InputError(f"{arguments[0]}: no spare cells")
    net_of = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    order = {kind: index for index, kind in enumerate(("tie",) + TYPES)}

    def key(name):
        kind, cluster = cells[name][:2]
        return (cluster, order[kind], int(name.rsplit("_", 1)[1]))

    taken = []
    with open(arguments[1], "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["instance", "cell", "cluster", "type", "x_um", "y_um", "orientation", "tie_net"])
        for name in sorted(cells, key=key):
            kind, cluster, master, _, tie_net, free = cells[name]
            _, status, x, y, orient = layout["components"][name]
            if kind == "tie":
                tie_net = next((net_of[(name, pin)] for pin in masters[master]["pins"] if (name, pin) in net_of), "")
            elif not free:
                taken.append(name)
            table.writerow([name, master, cluster, kind, f"{x:.3f}", f"{y:.3f}", orient, tie_net])
    spares = sum(1 for cell in cells.values() if cell[0] != "tie")
    print(f"{arguments[1]}: {spares} spares and {len(cells) - spares} ties in "
          f"{len({cell[1] for cell in cells.values()})} clusters, {spares - len(taken)} free")
    faults = 0
    if taken:
        print(f"FAIL {len(taken)} spares are not free, such as {', '.join(taken[:3])}")
        faults += 1
    if placed_at:
        start = read_def(placed_at)["components"]
        names = [name for name in start if name.startswith("spare_")]
        missing = [name for name in names if name not in layout["components"]]
        moved = [name for name in names if name in layout["components"]
                 and start[name] != layout["components"][name]]
        print(f"{placed_at}: {len(names)} spares and ties placed, {len(names) - len(missing)} present, "
              f"{len(names) - len(missing) - len(moved)} of the same cell at their place")
        if missing or moved:
            print(f"FAIL {len(missing)} missing and {len(moved)} moved or changed, "
                  f"such as {', '.join((missing + moved)[:3])}")
            faults += 1
        added = [name for name in cells if name not in start]
        if added:
            print(f"FAIL {len(added)} spares that the spare stage did not place, such as {', '.join(added[:3])}")
            faults += 1
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (InputError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"ERROR the spare table could not read its inputs: {error}")
        sys.exit(2)
