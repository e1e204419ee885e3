#!/usr/bin/env python3
"""Maps a metal-only ECO's resynthesized patch onto the free spare cells of the routed base, and writes the
rewiring for the layout.

usage: eco_spares.py BASE.def NEW.v TOP PATCH_FOLDER REACH_UM LEF_AND_LIBERTY...

PATCH_FOLDER holds difference.json and patch.sv (eco_difference.py) and patch.v (the resynthesis). The
patch is first proved: with its inputs on their base nets and its registers named as the new netlist's,
every changed sink and every new register's next state equals the new netlist's. Each patch cell then
takes the nearest free spare of its type to the pins that it connects: base nets by their driver, sinks by
their register, other patch cells by their own spare or estimate. A register output that the patch reads
more than BUFFER_FROM um from its register goes through the nearest free spare buffer. A cell whose type
has no free spare within REACH_UM (Manhattan, between cell centres) stops the stage with exit code 3. A
spare is free when a spare tie cell drives every input and no output is connected.

PATCH_FOLDER gets edits.tcl (the rewiring, for the layout stage), spares.txt and spares.json.
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_logic as logic  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_\d+_tie_\d+$")
REFUSED = 3
# Distance in um from a register beyond which the patch reads its output through a spare buffer
BUFFER_FROM = 10.0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def is_buffer(cell, pin):
    tree = cell.functions.get(pin)
    return cell.state is None and tree is not None and tree[0] == "var"


def main():
    base_path, new_path, top, folder, reach = sys.argv[1:6]
    reach = float(reach)
    files = sys.argv[6:]
    library = logic.Library([path for path in files if not path.endswith(".lef")])
    sizes = lef_sizes([path for path in files if path.endswith(".lef")])
    with open(os.path.join(folder, "difference.json")) as handle:
        difference = json.load(handle)

    base = logic.read_def(base_path)
    new = logic.read_verilog(new_path, top)
    patch = logic.read_verilog(os.path.join(folder, "patch.v"), "eco_patch")
    for design in (base, new):
        for name in [name for name, (master, _) in design.instances.items() if master not in library]:
            del design.instances[name]
    units = base.units

    def centre(instance):
        x, y = base.places[instance]
        width, height = sizes.get(base.instances[instance][0], (0.0, 0.0))
        return (x / units + width / 2, y / units + height / 2)

    # Patch on the base: its inputs on their base nets, its registers under the new netlist's names
    ports = {}
    for port, net in difference["inputs"].items():
        ports[port] = net
    register_of = {}
    for name, (master, pins) in patch.instances.items():
        cell = library.cell(master)
        if cell is None:
            raise SystemExit(f"patch cell {name} ({master}) has no Liberty")
        if cell.state is not None:
            match = re.match(r"^(r_\d+)", name)
            if not match or match.group(1) not in difference["registers"]:
                raise SystemExit(f"patch register {name} matches no register of the difference")
            register_of[name] = difference["registers"][match.group(1)]

    def patched_net(net):
        if net in ports:
            return ports[net]
        return f"eco_patch/{net}"

    patched = logic.Netlist()
    patched.ports = dict(base.ports)
    patched.instances = {name: [master, dict(pins)] for name, (master, pins) in base.instances.items()}
    for name, (master, pins) in patch.instances.items():
        patched.instances[register_of.get(name, f"eco_patch/{name}")] = [
            master, {pin: (patched_net(net) if net is not None else None) for pin, net in pins.items()}]
    patched_simulation = logic.Simulation(patched, library, 64, 1)
    new_simulation = logic.Simulation(new, library, 64, 1)
    claims, labels = [], []

    def claim(left_net, right_design, right_simulation, right_net, label):
        lines, declared = [], set()
        left = logic.Prover.cone(patched, library, patched_simulation, left_net, "patched", lines, declared)
        right = logic.Prover.cone(right_design, library, right_simulation, right_net, "new", lines, declared)
        claims.append((lines, f"(= {left} {right})"))
        labels.append(label)

    for port, sink in difference["sinks"].items():
        if sink["kind"] == "register":
            right = new.instances[sink["name"]][1]["D"]
        elif sink["kind"] == "output":
            right = new.port_net(sink["name"])
        else:
            instance, pin = sink["name"].split("/", 1)
            right = new.instances[instance][1][pin]
        claim(patched_net(port), new, new_simulation, right, f"{sink['kind']} {sink['name']}")
    for name, register in register_of.items():
        claim(patched.instances[register][1]["D"], new, new_simulation, new.instances[register][1]["D"],
              f"new register {register}")
    results = logic.Prover().holds(claims)
    failed = [label for label, result in zip(labels, results) if result is not True]
    if failed:
        raise SystemExit("the patch is not proved at: " + "; ".join(failed))
    print(f"patch proved at {len(claims)} points")

    # Free spares by type
    tie_driven = set()
    pins_on = {}
    for name, (master, pins) in base.instances.items():
        for pin, net in pins.items():
            pins_on.setdefault(net, []).append((name, pin))
    loads = base.loads(library)
    for name, (master, pins) in base.instances.items():
        if TIE.match(name):
            tie_driven.update(net for net in pins.values() if net is not None)
    spares = {}
    masters = {}
    for name, (master, pins) in base.instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        cell = library.cell(master)
        kind = match.group(2)
        masters.setdefault(kind, set()).add(master)
        free = True
        for pin in cell.directions:
            direction = cell.direction(pin)
            net = pins.get(pin)
            if direction == "input" and (net is None or net not in tie_driven):
                free = False
            if direction == "output" and net is not None and len(pins_on.get(net, [])) > 1:
                free = False
        if free:
            spares.setdefault(kind, []).append(name)
    if not spares:
        raise SystemExit(f"{base_path}: no free spare cell")

    def kind_of(master):
        cell = library.cell(master)
        if cell.state is not None:
            return "dff"
        for kind, names in masters.items():
            if master in names:
                return kind
        raise SystemExit(f"patch cell master {master} is no spare type")

    # Anchors: a base net by its driver, a sink by its register
    driven = base.drivers(library)

    def net_anchor(net):
        instance, _ = driven.get(net, ("", None))
        if instance and instance in base.places:
            return centre(instance)
        for instance, _ in loads.get(net, []):
            if instance in base.places:
                return centre(instance)
        return None

    sink_anchor = {}
    for port, sink in difference["sinks"].items():
        if sink["kind"] in ("register", "macro"):
            instance = sink["name"].split("/", 1)[0] if sink["kind"] == "macro" else sink["name"]
            sink_anchor[port] = centre(instance)

    neighbours = {}
    fixed = {}
    by_net = {}
    for name, (master, pins) in patch.instances.items():
        for pin, net in pins.items():
            if net is None or net == "clk":
                continue
            by_net.setdefault(net, []).append(name)
            if net in ports:
                point = net_anchor(ports[net])
            elif net in sink_anchor:
                point = sink_anchor[net]
            else:
                continue
            if point is not None:
                fixed.setdefault(name, []).append(point)
    for net, cells in by_net.items():
        for name in cells:
            neighbours.setdefault(name, set()).update(other for other in cells if other != name)

    every = [point for points in fixed.values() for point in points]
    middle = (sum(x for x, _ in every) / len(every), sum(y for _, y in every) / len(every))
    position = {name: middle for name in patch.instances}

    def estimate(name, placed):
        points = list(fixed.get(name, []))
        for other in neighbours.get(name, ()):
            points.append(placed.get(other, position[other]))
        if not points:
            return position[name]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    for _ in range(50):
        position = {name: estimate(name, {}) for name in patch.instances}

    # Each cell, the register first and then by most known connections, takes its nearest free spare
    placed = {}
    assignment = {}
    taken = set()
    order = sorted(patch.instances, key=lambda name: (kind_of(patch.instances[name][0]) != "dff", name))
    remaining = list(order)
    while remaining:
        remaining.sort(key=lambda name: (kind_of(patch.instances[name][0]) != "dff",
                                         -len(fixed.get(name, [])) - sum(1 for other in neighbours.get(name, ())
                                                                          if other in placed), name))
        name = remaining.pop(0)
        kind = kind_of(patch.instances[name][0])
        target = estimate(name, placed)
        choices = []
        for spare in spares.get(kind, []):
            if spare in taken:
                continue
            x, y = centre(spare)
            choices.append((abs(x - target[0]) + abs(y - target[1]), spare))
        if not choices or min(choices)[0] > reach:
            nearest = f"the nearest free one lies {min(choices)[0]:.1f} um away" if choices else "none is free"
            print(f"refused: patch cell {name} needs a spare {kind} within {reach:g} um of "
                  f"({target[0]:.1f}, {target[1]:.1f}) um, and {nearest}", file=sys.stderr)
            sys.exit(REFUSED)
        distance, spare = min(choices)
        taken.add(spare)
        placed[name] = centre(spare)
        assignment[name] = (spare, kind, target, distance)

    # Clock of each register: the clock net of the nearest register that runs on the ungated clock
    base_simulation = logic.Simulation(base, library, 64, 1)
    free_clock = []
    for name, (master, pins) in base.instances.items():
        cell = library.cell(master)
        if cell.state is None or name.startswith("spare_") or name not in base.places:
            continue
        net = pins.get(cell.state[3])
        if net is not None and base_simulation.enable(net) == base_simulation.mask:
            free_clock.append((centre(name), net, name))

    # Rewiring
    edits = []
    touched = set()
    created = []
    net_names = {}

    def layout_net(net):
        return base.layout_names.get(net, net)

    def layout_instance(name):
        return base.layout_names.get(name, name)

    # A register output read far from its register gets a spare buffer beside the register, so that the
    # patch's wire does not load the base's paths from it.
    buffered = {}
    for port, base_net in sorted(ports.items()):
        net_names[port] = layout_net(base_net)
        driver = driven.get(base_net, ("", None))[0]
        if not driver or driver not in base.places or library.cell(base.instances[driver][0]).state is None:
            continue
        origin = centre(driver)
        readers = [placed[name] for name in by_net.get(port, [])]
        if not readers or max(abs(x - origin[0]) + abs(y - origin[1]) for x, y in readers) <= BUFFER_FROM:
            continue
        choices = sorted((abs(x - origin[0]) + abs(y - origin[1]), spare)
                         for spare in spares.get("buf", []) if spare not in taken
                         for x, y in [centre(spare)])
        if not choices or choices[0][0] > reach:
            print(f"refused: the patch input {base_net} needs a spare buf within {reach:g} um of its driver "
                  f"{driver}", file=sys.stderr)
            sys.exit(REFUSED)
        distance, spare = choices[0]
        taken.add(spare)
        new_net = f"eco_{port}"
        created.append(new_net)
        for pin, direction in library.cell(base.instances[spare][0]).directions.items():
            net = base.instances[spare][1].get(pin)
            if direction == "input":
                edits.append(("disconnect", layout_instance(spare), pin))
                touched.add(layout_net(net))
                edits.append(("connect", layout_instance(spare), pin, layout_net(base_net)))
            elif direction == "output":
                edits.append(("connect", layout_instance(spare), pin, new_net))
        touched.add(layout_net(base_net))
        net_names[port] = new_net
        buffered[port] = (spare, base_net, distance)
    sink_plans = []
    for port, sink in difference["sinks"].items():
        if sink["kind"] != "register":
            raise SystemExit(f"{port}: only register sinks are rewired ({sink['kind']} {sink['name']})")
        instance, pin = sink["name"], "D"
        net = base.instances[instance][1][pin]
        chain = [(instance, pin)]
        while True:
            driver, driver_pin = driven.get(net, ("", None))
            if not driver:
                break
            cell = library.cell(base.instances[driver][0])
            if not is_buffer(cell, driver_pin) or len(loads.get(net, [])) != 1 or driver.startswith("spare_"):
                break
            input_pin = cell.functions[driver_pin][1]
            chain.append((driver, input_pin))
            net = base.instances[driver][1][input_pin]
        load = chain[-1]
        driver, driver_pin = driven[net]
        read_by_patch = net in ports.values()
        if not read_by_patch and len(loads.get(net, [])) == 1:
            edits.append(("disconnect", layout_instance(driver), driver_pin))
            net_names[port] = layout_net(net)
            sink_plans.append((port, "driver taken off", net, driver))
        else:
            new_net = f"eco_{port}"
            created.append(new_net)
            edits.append(("disconnect", layout_instance(load[0]), load[1]))
            edits.append(("connect", layout_instance(load[0]), load[1], new_net))
            net_names[port] = new_net
            sink_plans.append((port, "load moved", net, load[0]))
        touched.add(layout_net(net))

    for name, (master, pins) in patch.instances.items():
        for net in pins.values():
            if net is not None and net not in net_names and net != "clk":
                net_names[net] = f"eco_{net.strip('_')}" if not net.startswith("eco_") else net
                created.append(net_names[net])

    clock_of = {}
    for name, (master, pins) in sorted(patch.instances.items()):
        spare, kind, _, _ = assignment[name]
        spare_pins = base.instances[spare][1]
        cell = library.cell(master)
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if net == "clk":
                point = centre(spare)
                _, clock_net, neighbour = min(free_clock, key=lambda item: abs(item[0][0] - point[0]) + abs(item[0][1] - point[1]))
                target = layout_net(clock_net)
                clock_of[name] = (neighbour, target)
            else:
                target = net_names[net]
            old = spare_pins.get(pin)
            if old is not None:
                edits.append(("disconnect", layout_instance(spare), pin))
                touched.add(layout_net(old))
            edits.append(("connect", layout_instance(spare), pin, target))
            touched.add(target)
    touched.update(created)

    with open(os.path.join(folder, "edits.tcl"), "w") as handle:
        handle.write("# Generated by scripts/eco_spares.py: the rewiring of the metal-only ECO\n")
        handle.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(set(created))) + "}\n")
        handle.write("set eco_edits {\n")
        for edit in edits:
            handle.write("  {" + " ".join(f"{{{word}}}" for word in edit) + "}\n")
        handle.write("}\n")
        handle.write("set eco_touched_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(touched)) + "}\n")

    report = {"reach_um": reach, "cells": {}, "sinks": {}, "clocks": {}}
    lines = [f"reach {reach:g} um; free spares by type before the ECO: "
             + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(spares.items()))]
    for name in sorted(assignment, key=lambda name: assignment[name][0]):
        spare, kind, target, distance = assignment[name]
        x, y = centre(spare)
        report["cells"][name] = {"spare": spare, "type": kind, "master": base.instances[spare][0],
                                 "patch_master": patch.instances[name][0],
                                 "target_um": [round(target[0], 2), round(target[1], 2)],
                                 "spare_um": [round(x, 2), round(y, 2)], "distance_um": round(distance, 2)}
        lines.append(f"{spare} ({base.instances[spare][0]}) for {name} ({patch.instances[name][0]}): "
                     f"{distance:.1f} um from ({target[0]:.1f}, {target[1]:.1f})")
    for port, how, net, instance in sink_plans:
        report["sinks"][port] = {"how": how, "net": net, "instance": instance}
        lines.append(f"{port}: {how} on {net} ({instance})")
    distances = [entry[3] for entry in assignment.values()]
    for port, (spare, base_net, distance) in sorted(buffered.items()):
        report["cells"][f"buffer {port}"] = {"spare": spare, "type": "buf", "master": base.instances[spare][0],
                                             "net": base_net, "distance_um": round(distance, 2)}
        lines.append(f"{spare} ({base.instances[spare][0]}) buffers {base_net}: {distance:.1f} um from its driver")
        distances.append(distance)
    for name, (neighbour, net) in clock_of.items():
        report["clocks"][name] = {"net": net, "beside": neighbour}
        lines.append(f"clock of {assignment[name][0]}: {net}, as {neighbour}")
    lines.append(f"spares used {len(assignment) + len(buffered)} ({len(buffered)} buffers), distance mean {sum(distances) / len(distances):.1f} um, "
                 f"largest {max(distances):.1f} um; nets created {len(set(created))}, touched {len(touched)}")
    report["nets_touched"] = sorted(touched)
    with open(os.path.join(folder, "spares.json"), "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    with open(os.path.join(folder, "spares.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])


if __name__ == "__main__":
    main()
