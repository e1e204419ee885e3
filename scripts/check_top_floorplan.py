#!/usr/bin/env python3
"""Floorplan targets of the top level, read from its routed DEF.

usage: check_top_floorplan.py DEF PIN_FILE LEF...

Exits 1 when a target is missed or the DEF can't be read in full.
"""
import re
import sys

ASPECT = 2.5
CHANNEL_LIMIT = 12.0
UTILIZATION_LIMIT = 0.70
SLVT_LIMIT = 0.25
PARTITIONS = ["u_compactor", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LOW_LAYERS = {f"M{i}" for i in range(1, 7)}
HIGH_LAYERS = {"M8", "M9", "Pad"}
# Wires reach a partition's pins from its edge, so the edge band is left out.
PIN_REACH = 1.0
EDGE_TOLERANCE = 0.5

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": [], "connections": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["units"] = float(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / units for v in match.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / units, y / units, count * step / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip():
            raise ValueError(f"unplaced or unread component: {entry.strip()[:80]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1).replace("\\", "")
        use = re.search(r"\+ USE (\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            raise ValueError(f"pin {name} has no shape or place")
        design["pins"][name] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        head = entry.split("+", 1)[0]
        design["connections"][name] = [(inst.replace("\\", ""), pin)
                                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if "ROUTED" not in entry:
            continue
        routing = entry[entry.index("ROUTED"):]
        for path in re.split(r"\bNEW\b|\bROUTED\b", routing):
            words = path.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points, vias, index, last = [], [], 1, None
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) >= 2:
                        x = last[0] if values[0] == "*" else int(values[0]) / units
                        y = last[1] if values[1] == "*" else int(values[1]) / units
                        last = (x, y)
                        points.append(last)
                    index = close + 1
                elif words[index] == "RECT":
                    close = words.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(v) / units for v in words[index + 2:close])
                    design["nets"].append((name, layer, (last[0] + dx1, last[1] + dy1), (last[0] + dx2, last[1] + dy2)))
                    index = close + 1
                elif words[index] in ("TAPER", "TAPERRULE", "STYLE", "+", "SHAPE", "MASK", "VIRTUAL"):
                    index += 2 if words[index] in ("TAPERRULE", "STYLE", "SHAPE", "MASK") else 1
                elif words[index].startswith("+"):
                    break
                else:
                    vias.append((words[index], last))
                    index += 1
            for start, end in zip(points, points[1:]):
                design["nets"].append((name, layer, start, end))
            if len(points) == 1 and not vias:
                design["nets"].append((name, layer, points[0], points[0]))
            for via, at in vias:
                design["nets"].append((name, "via:" + via, at, at))
    return design


def read_pin_file(path):
    groups = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        groups.append((words[0], words[1], words[2:]))
    return groups


def expand(words, pins):
    names = []
    for word in words:
        if word.endswith("[*]"):
            base = word[:-3]
            bits = sorted(int(m.group(1)) for m in (re.fullmatch(re.escape(base) + r"\[(\d+)\]", p) for p in pins) if m)
            if not bits:
                fail(f"pin file: no port matches {word}")
            names += [f"{base}[{bit}]" for bit in bits]
        else:
            names.append(word)
    return names


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    def_path, pin_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(def_path)
    components = design["components"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # Outline
    aspect = height / width
    print(f"outline {width:.3f} x {height:.3f} um, aspect ratio {aspect:.4f}")
    if abs(aspect - ASPECT) > 0.001 * ASPECT:
        fail(f"aspect ratio {aspect:.4f}, not {ASPECT}")

    # Partitions and channels
    boxes = {}
    for name in PARTITIONS:
        if name not in components:
            fail(f"partition {name} is missing")
            continue
        master, x, y, orient = components[name]
        w, h = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        print(f"{name:12s} {master:14s} {orient:3s} ({x:.3f}, {y:.3f}) to ({x + w:.3f}, {y + h:.3f})")
        if orient != "N":
            fail(f"{name} is in orientation {orient}, not R0")
    if len(boxes) == len(PARTITIONS):
        channels = {"south": boxes["u_compactor"][1] - die_y0,
                    "north": die_y1 - boxes["u_lane3"][3],
                    "west": min(box[0] for box in boxes.values()) - die_x0,
                    "east": die_x1 - max(box[2] for box in boxes.values())}
        for lower, upper in zip(PARTITIONS, PARTITIONS[1:]):
            channels[f"{lower} to {upper}"] = boxes[upper][1] - boxes[lower][3]
        for name, size in channels.items():
            print(f"channel {name:22s} {size:7.3f} um")
            if size < 0:
                fail(f"{name} channel is negative: the partitions overlap or are out of order")
            if size > CHANNEL_LIMIT:
                fail(f"{name} channel of {size:.3f} um is wider than {CHANNEL_LIMIT} um")

    # Cells of the top: regions, SLVT share
    south_top = boxes["u_compactor"][1] if boxes else die_y0
    west_right = min(box[0] for box in boxes.values()) if boxes else die_x0
    north_bottom = boxes["u_lane3"][3] if boxes else die_y1

    def region_of(x, y):
        if y < south_top:
            return "south"
        if y >= north_bottom:
            return "north"
        if x < west_right:
            return "west"
        return None

    row_area = {"south": 0.0, "west": 0.0, "north": 0.0}
    for x, y, length in design["rows"]:
        region = region_of(x, y)
        if region is None:
            fail(f"a row at ({x:.3f}, {y:.3f}) lies outside the south, west and north channels")
            continue
        row_area[region] += length * 0.27
    # Buffers that a tie drives hold a constant too, where the tie is far from its pin.
    tie_held = set()
    for connections in design["connections"].values():
        if any(components.get(inst, ("",))[0].startswith("TIE") for inst, _ in connections):
            tie_held.update(inst for inst, pin in connections if pin == "A"
                            and components.get(inst, ("",))[0].startswith("BUF"))

    cell_area = {"south": 0.0, "west": 0.0, "north": 0.0}
    cells = slvt = 0
    for name, (master, x, y, orient) in components.items():
        if name in boxes:
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        kind = classes.get(master, "")
        filler = "SPACER" in kind or master.startswith(("FILLER", "DECAP"))
        w, h = sizes[master]
        region = region_of(x + w / 2, y + h / 2)
        if region is None:
            fail(f"cell {name} ({master}) lies over a partition or in a channel between partitions")
            continue
        if filler:
            continue
        cell_area[region] += w * h
        # Spare cells cover the north channel too, since an ECO may need a gate there.
        if region == "north" and not master.startswith(("TIE", "TAPCELL")) and name not in tie_held \
                and not name.startswith("spare_"):
            fail(f"cell {name} ({master}) in the north channel, which holds only ties, their buffers and spare cells")
        if "WELLTAP" in kind or master.startswith("TAPCELL") or name.startswith("spare_"):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    for region in ("south", "west", "north"):
        share = cell_area[region] / row_area[region] if row_area[region] else 0.0
        print(f"utilization {region:5s} {cell_area[region]:9.1f} um2 of {row_area[region]:9.1f} um2, {100 * share:5.1f} %")
        if share > UTILIZATION_LIMIT:
            fail(f"{region} channel {100 * share:.1f} % full, over {100 * UTILIZATION_LIMIT:.0f} %")
    share = slvt / cells if cells else 0.0
    print(f"SLVT {slvt} of {cells} cells, {100 * share:.1f} %")
    if share > SLVT_LIMIT:
        fail(f"SLVT share {100 * share:.1f} % over {100 * SLVT_LIMIT:.0f} %")

    # Routing layers: only M7 over the partitions, nothing above M7
    inner = {name: (x0 + PIN_REACH, y0 + PIN_REACH, x1 - PIN_REACH, y1 - PIN_REACH) for name, (x0, y0, x1, y1) in boxes.items()}
    over = {}
    for net, layer, start, end in design["nets"]:
        if layer in HIGH_LAYERS:
            fail(f"net {net} has a signal wire on {layer}")
        low = layer in LOW_LAYERS or layer.startswith("via:")
        if not low:
            continue
        x0, x1 = sorted((start[0], end[0]))
        y0, y1 = sorted((start[1], end[1]))
        for name, (bx0, by0, bx1, by1) in inner.items():
            if x1 > bx0 and x0 < bx1 and y1 > by0 and y0 < by1:
                over.setdefault(name, []).append(f"{net} on {layer.replace('via:', 'via ')}")
    for name in boxes:
        found = over.get(name, [])
        print(f"wires below M7 over {name}: {len(found)}")
        if found:
            fail(f"{len(found)} wires or vias below M7 over {name}, such as {found[0]}")

    # Pin sides and order
    pins = design["pins"]
    placed = set()
    for edge in ("south", "west"):
        expected = []
        for group_edge, layer, words in read_pin_file(pin_path):
            if group_edge == edge:
                names = expand(words, pins)
                expected += names
                for name in names:
                    if name not in pins:
                        fail(f"port {name} of the pin file has no pin")
                    elif pins[name][0] != layer:
                        fail(f"port {name} is on {pins[name][0]}, not {layer}")
        found = []
        for name in expected:
            if name not in pins:
                continue
            layer, x, y = pins[name]
            on_edge = abs(y - die_y0) <= EDGE_TOLERANCE if edge == "south" else abs(x - die_x0) <= EDGE_TOLERANCE
            if not on_edge:
                fail(f"port {name} is not on the {edge} edge")
            found.append((x if edge == "south" else y, name))
        order = [name for _, name in sorted(found)]
        if order != [name for name in expected if name in pins]:
            first = next(i for i, (a, b) in enumerate(zip(order, expected)) if a != b)
            fail(f"{edge} edge order differs from the pin file at {expected[first]} (found {order[first]})")
        print(f"{edge} edge: {len(found)} pins checked for side and order")
        placed.update(expected)
    for name in pins:
        if name not in placed:
            fail(f"port {name} is not in the pin file")

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, KeyError, IndexError) as error:
        print(f"FAIL the check could not read its inputs: {error!r}")
        sys.exit(1)
