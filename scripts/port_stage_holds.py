#!/usr/bin/env python3
"""Hold buffers of the top on the paths from a partition to the port stages.

usage: port_stage_holds.py FINAL_DEF [PARTITION]

Each D pin of a port-stage register (u_port_*) is traced back through the
top's own cells, up to a register or a port, and every hold buffer (holdNNN)
on a path that reaches a net of the partition (u_compactor by default) is
counted once. Output pins are taken by name (Y, Q, QN, CON, SN, GCLK).
"""
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
PARTITIONS = {"u_compactor", "u_lane0", "u_lane1", "u_lane2", "u_lane3"}


def is_register(name):
    return bool(re.search(r"\$_S?DFF", name))


def main():
    path = sys.argv[1]
    partition = sys.argv[2] if len(sys.argv) > 2 else "u_compactor"
    text = open(path).read()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    net_pins = {}
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            head = match.group(2).split("+", 1)[0]
            net_pins[match.group(1)] = [(cell.replace("\\", ""), pin)
                                        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    driver = {}
    inputs = {}
    for net, pins in net_pins.items():
        for cell, pin in pins:
            if cell == "PIN" or cell in PARTITIONS:
                continue
            if pin in OUTPUTS:
                driver[net] = cell
            else:
                inputs.setdefault(cell, []).append((pin, net))

    found = set()
    ends = 0
    for cell, pins in inputs.items():
        if not cell.startswith("u_port_") or not is_register(cell):
            continue
        for pin, net in pins:
            if pin != "D":
                continue
            ends += 1
            stack = [(net, ())]
            seen = set()
            while stack:
                net, holds = stack.pop()
                if (net, holds) in seen:
                    continue
                seen.add((net, holds))
                if any(name == partition for name, _ in net_pins.get(net, [])):
                    found.update(holds)
                    continue
                source = driver.get(net)
                if not source or is_register(source):
                    continue
                if re.match(r"hold\d+$", source):
                    holds = holds + (source,)
                stack.extend((source_net, holds) for _, source_net in inputs.get(source, []))
    print(f"{len(found)} hold buffers on paths from {partition} to {ends} port-stage D pins: "
          + " ".join(sorted(found)))


if __name__ == "__main__":
    main()
