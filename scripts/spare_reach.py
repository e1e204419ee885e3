#!/usr/bin/env python3
"""Distance from every placeable site of a layout to the nearest free spare cell of each type.

usage: spare_reach.py DEF LEF... [--limit UM]

Placeable sites are the sites of the DEF's rows whose centre lies outside every
block (macro or partition). A spare is an instance named spare_NN_TYPE_I; it is
free when it is placed, every signal input is on a net driven by a spare tie
cell (spare_NN_tie_J) and no output is on a net. Distances are Manhattan, in
um, from the site's centre to the spare's. Exits 1 when a type's largest
distance is over the limit (30 um) or a type has no free spare, and 2 when an
input can't be read.
"""
import re
import sys

import numpy

TYPES = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "xnor2", "dff", "icg")
SPARE = re.compile(r"spare_(\d\d)_(" + "|".join(TYPES) + r")_(\d+)$")
TIE = re.compile(r"spare_(\d\d)_tie_(\d+)$")
LIMIT_UM = 30.0


class InputError(Exception):
    pass


def read_lefs(paths):
    """Masters (size, class, pin directions and uses) and sites (size) of the LEFs."""
    masters, sites = {}, {}
    for path in paths:
        master = site = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = master
                name = words[1]
            elif words[0] == "SITE" and master is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:2] == [site]:
                site = None
            elif master is not None and pin is None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and pin is None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:])
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif master is not None and words[0] == "END" and words[1:2] == [name]:
                master = None
    if not masters or not sites:
        raise InputError("the LEFs give no macros or no sites")
    return masters, sites


def read_def(path):
    """Units, die, rows, components and the (instance, pin) pairs of each net of a DEF."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "nets": {}}
    for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, site, x, y, orient, count, _, step, _ = row.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count), int(step) / scale, orient))
    if not layout["rows"]:
        raise InputError(f"{path}: no rows")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise InputError(f"{path}: unread component {entry.strip()[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        name = match.group(1).replace("\\", "")
        layout["components"][name] = (match.group(2),) + ((place.group(1), int(place.group(2)) / scale,
                                                           int(place.group(3)) / scale, place.group(4))
                                                          if place else (None, None, None, None))
    if len(layout["components"]) != int(section.group(1)):
        raise InputError(f"{path}: read {len(layout['components'])} of {section.group(1)} components")

    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no NETS section")
    for entry in section.group(2).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = match.group(2).split("+", 1)[0]
        layout["nets"][match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if len(layout["nets"]) != int(section.group(1)):
        raise InputError(f"{path}: read {len(layout['nets'])} of {section.group(1)} nets")
    return layout


def spare_cells(layout, masters):
    """Spares and ties of a layout: name to (type, cluster, master, centre, tie net or None, free)."""
    net_of = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    tie_nets = set()
    for name, (master, *_) in layout["components"].items():
        if TIE.match(name):
            for pin, info in masters[master]["pins"].items():
                if info["direction"] == "OUTPUT" and (name, pin) in net_of:
                    tie_nets.add(net_of[(name, pin)])
    cells = {}
    for name, (master, status, x, y, orient) in layout["components"].items():
        spare, tie = SPARE.match(name), TIE.match(name)
        if not spare and not tie:
            if name.startswith("spare_"):
                raise InputError(f"{name} is named as a spare but is none of the types")
            continue
        if master not in masters:
            raise InputError(f"{master} of {name} is in no LEF")
        width, height = masters[master]["size"]
        centre = None if status is None else (x + width / 2, y + height / 2)
        ties = set()
        free = status is not None
        for pin, info in masters[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if info["direction"] == "INPUT":
                ties.add(net)
                free = free and net in tie_nets
            elif spare:
                free = free and net is None
        kind = spare.group(2) if spare else "tie"
        cluster = (spare or tie).group(1)
        cells[name] = (kind, cluster, master, centre, ",".join(sorted(str(net) for net in ties)) or None, free)
    return cells


def placeable_sites(layout, masters, sites):
    """Centres of the placeable sites, row by row: (y, numpy array of x)."""
    blocks = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        info = masters.get(master)
        if info is None:
            raise InputError(f"{master} of {name} is in no LEF")
        if info["class"].startswith("BLOCK"):
            width, height = info["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((x, y, x + width, y + height))
    rows = []
    for site, x, y, count, step, _ in layout["rows"]:
        if site not in sites:
            raise InputError(f"site {site} is in no LEF")
        width, height = sites[site]
        centre_y = y + height / 2
        xs = x + width / 2 + step * numpy.arange(count)
        keep = numpy.ones(count, dtype=bool)
        for x0, y0, x1, y1 in blocks:
            if y0 <= centre_y < y1:
                keep &= ~((xs >= x0) & (xs < x1))
        if keep.any():
            rows.append((centre_y, xs[keep]))
    return rows


def reach(rows, points):
    """Largest distance from any site to its nearest point, and that site."""
    points = numpy.array(points)
    worst, where = -1.0, None
    for y, xs in rows:
        distance = numpy.abs(xs[:, None] - points[None, :, 0]) + numpy.abs(y - points[None, :, 1])
        nearest = distance.min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst:
            worst, where = float(nearest[index]), (float(xs[index]), y)
    return worst, where


def main(arguments):
    limit = LIMIT_UM
    if "--limit" in arguments:
        index = arguments.index("--limit")
        limit = float(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) < 2:
        raise InputError(__doc__)
    masters, sites = read_lefs(arguments[1:])
    layout = read_def(arguments[0])
    cells = spare_cells(layout, masters)
    rows = placeable_sites(layout, masters, sites)
    site_count = sum(len(xs) for _, xs in rows)
    clusters = sorted({cluster for _, cluster, *_ in cells.values()})
    print(f"{arguments[0]}: {len(clusters)} clusters, {sum(1 for cell in cells.values() if cell[0] != 'tie')} "
          f"spares and {sum(1 for cell in cells.values() if cell[0] == 'tie')} ties, {site_count} placeable sites")
    faults = []
    for kind in TYPES:
        free = [cell[3] for cell in cells.values() if cell[0] == kind and cell[5]]
        taken = sum(1 for cell in cells.values() if cell[0] == kind and not cell[5])
        if not free:
            print(f"{kind:6s} no free spare ({taken} not free)")
            faults.append(f"{kind} has no free spare")
            continue
        worst, (x, y) = reach(rows, free)
        print(f"{kind:6s} {len(free):4d} free, {taken} not free, reach {worst:6.2f} um (site at {x:.2f}, {y:.2f})")
        if worst > limit:
            faults.append(f"{kind} reaches {worst:.2f} um at ({x:.2f}, {y:.2f}), over the limit of {limit:.0f} um")
    for fault in faults:
        print("FAIL " + fault)
    print(f"spare reach {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (InputError, OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"ERROR the spare reach could not read its inputs: {error}")
        sys.exit(2)
