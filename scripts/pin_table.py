#!/usr/bin/env python3
"""Pin table of the top as built, in the order of the pin file.

usage: pin_table.py DEF PIN_FILE OUT.csv

The pin file gives each port's edge, layer and order, and the flow places the
pins from it. This table adds where each pin was placed, read from the final
layout, and fails if a pin stands on another edge or layer than the file says.
"""
import re
import sys

# A pin counts as on an edge within this distance of it (um).
EDGE_TOLERANCE = 0.5


def read_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r";\s*\n", section):
        if not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1).lower()
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise ValueError(f"pin {name} is not placed")
            if place.group(3) != "N":
                raise ValueError(f"pin {name} is turned ({place.group(3)}), which this table does not read")
            x, y = (int(value) / units for value in place.groups()[:2])
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) / units for value in box)
                shapes.append((layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2, x1 - x0, y1 - y0))
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        pins[name] = (direction, use.group(1).lower() if use else "signal", shapes)
    return die, pins


def read_pin_file(path, names):
    """Ports in the order of the pin file, each with its edge and layer."""
    order = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        edge, layer = words[0], words[1]
        for word in words[2:]:
            if word.endswith("[*]"):
                base = word[:-3]
                bits = sorted(int(match.group(1)) for match in
                              (re.fullmatch(re.escape(base) + r"\[(\d+)\]", name) for name in names) if match)
                if not bits:
                    raise ValueError(f"pin file: no pin matches {word}")
                order += [(f"{base}[{bit}]", edge, layer) for bit in bits]
            else:
                order.append((word, edge, layer))
    return order


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    for edge, distance in (("south", y - y0), ("west", x - x0), ("north", y1 - y), ("east", x1 - x)):
        if abs(distance) <= EDGE_TOLERANCE:
            return edge
    return "inside"


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    def_path, pin_path, out_path = sys.argv[1:]
    die, pins = read_pins(def_path)
    signals = {name for name, (_, use, _) in pins.items() if use == "signal"}
    faults = []
    rows = []
    listed = set()
    for name, edge, layer in read_pin_file(pin_path, signals):
        listed.add(name)
        if name not in pins:
            faults.append(f"{name} of the pin file has no pin")
            continue
        direction, _, shapes = pins[name]
        for shape_layer, x, y, width, height in shapes:
            found = edge_of(die, x, y)
            if found != edge or shape_layer != layer:
                faults.append(f"{name} stands on the {found} edge on {shape_layer}, the pin file says {edge} on {layer}")
            rows.append((name, direction, found, shape_layer, x, y, width, height))
    for name in sorted(signals - listed):
        faults.append(f"{name} is not in the pin file")

    # Supply pins on the die's face, one row a shape
    supplies = sorted(name for name, (_, use, _) in pins.items() if use in ("power", "ground"))
    for name in supplies:
        direction, _, shapes = pins[name]
        for layer, x, y, width, height in sorted(shapes, key=lambda shape: (shape[2], shape[1])):
            rows.append((name, direction, "face", layer, x, y, width, height))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        return 1
    with open(out_path, "w") as table:
        table.write(f"# aare_bin pins as placed, written by scripts/pin_table.py from {def_path}\n")
        table.write(f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um; x and y are the centre of each "
                    "pin shape from the south-west corner; signal pins in the order of the pin file\n")
        table.write("order,port,direction,edge,layer,x_um,y_um,width_um,height_um\n")
        for order, (name, direction, edge, layer, x, y, width, height) in enumerate(rows):
            table.write(f"{order},{name},{direction},{edge},{layer},{x:.3f},{y:.3f},{width:.3f},{height:.3f}\n")
    print(f"{len(rows)} pin shapes written to {out_path}, {len(signals)} signal ports and {len(supplies)} supply nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL the pin table could not be written: {error!r}")
        sys.exit(1)
