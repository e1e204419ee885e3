#!/usr/bin/env python3
"""Hold buffers of a final DEF by endpoint class and by the stage that added them.

usage: hold_classes.py FINAL_DEF STAGE=DEF ...

A hold buffer (holdNNN) is classed by the first sinks behind it that are not
hold buffers, followed through up to four cells of logic: a macro input, a
scan SI pin, a partition's input pin, an output port, or a D pin fed from an
input port, from a partition's output or from a register. The stage is the
first of the stage DEFs, in the order given, that holds its name.
"""
import collections
import re
import sys


def hold_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(hold\d+)\s", line)
            if match:
                names.add(match.group(1))
            elif line.startswith("END COMPONENTS"):
                break
    return names


def parse(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = match.group(2).split("+", 1)[0]
        nets[match.group(1)] = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


def is_hold(name):
    return re.fullmatch(r"hold\d+", name) is not None


def main():
    components, nets = parse(sys.argv[1])
    pin_net = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            pin_net[(cell, pin)] = net
    stages = [argument.split("=", 1) for argument in sys.argv[2:]]
    seen = set()
    stage_of = {}
    for stage, path in stages:
        names = hold_names(path)
        for name in names - seen:
            stage_of[name] = stage
        seen |= names
    holds = [name for name in components if is_hold(name)]

    def master(cell):
        return components.get(cell, "")

    def sink_class(cell, pin):
        if cell == "PIN":
            return "port_out"
        m = master(cell)
        if m.startswith("fake"):
            return "macro"
        if m.startswith("bin_"):
            return "partition_in"
        if m.startswith(("SDF", "DFF")):
            return {"SI": "SI", "D": "D", "SE": "SE"}.get(pin, "reg_" + pin)
        if m.startswith("ICG"):
            return "icg_" + pin
        return "logic"

    def sinks(cell, depth=0):
        out = []
        for pin_name in ("Y", "QN", "Q", "CON", "SN"):
            net = pin_net.get((cell, pin_name))
            for other, pin in nets.get(net, []):
                if other == cell:
                    continue
                if is_hold(other):
                    out += sinks(other, depth)
                else:
                    cls = sink_class(other, pin)
                    if cls == "logic" and depth < 4:
                        found = sinks(other, depth + 1)
                        out += ["via_logic:" + c.split(":")[-1] for c in found] or ["logic"]
                    else:
                        out.append(cls)
        return out

    def source(cell):
        net = pin_net.get((cell, "A"))
        for other, pin in nets.get(net, []):
            if other == "PIN":
                return "port"
            if other == cell:
                continue
            m = master(other)
            if m.startswith("bin_"):
                return "partition"
            if pin == "Y" and re.match(r"(BUF|HB)", m):
                return source(other)
        return "cell"

    order = ["macro", "SI", "partition_in", "port_out", "port_in", "partition_out", "D", "other"]
    table = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    for name in holds:
        classes = set(sinks(name))
        origin = source(name)
        direct = {c for c in classes if not c.startswith("via_logic:")}
        via = {c.split(":")[1] for c in classes if c.startswith("via_logic:")}
        if not direct - {"logic"}:
            classes = via | {"logic"}
        else:
            classes = direct
        if "macro" in classes:
            cls = "macro"
        elif "SI" in classes:
            cls = "SI"
        elif "partition_in" in classes:
            cls = "partition_in"
        elif "port_out" in classes:
            cls = "port_out"
        elif "D" in classes and origin == "port":
            cls = "port_in"
        elif "D" in classes and origin == "partition":
            cls = "partition_out"
        elif "D" in classes:
            cls = "D"
        else:
            cls = "other"
        table[cls][stage_of.get(name, "final")] += 1
        masters[cls][master(name)] += 1
    stage_names = [stage for stage, _ in stages]
    print("class," + ",".join(stage_names) + ",total,masters")
    for cls in order:
        if cls in table:
            row = [table[cls][stage] for stage in stage_names]
            print(cls + "," + ",".join(map(str, row)) + f",{sum(table[cls].values())}," +
                  " ".join(f"{m}:{n}" for m, n in masters[cls].most_common(4)))
    print("total," + ",".join(str(sum(table[c][s] for c in table)) for s in stage_names) + f",{len(holds)}")


if __name__ == "__main__":
    sys.exit(main())
