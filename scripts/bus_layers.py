#!/usr/bin/env python3
"""Wire of each bus in the top's routed DEF, by layer, for the bus plan.

usage: bus_layers.py DEF

A bus is known by the partition pins or top ports that its nets reach,
through the top's buffers and inverters, so the repeaters of a flight count
with it. A register ends a flight. Layers under 5% of a bus are left out.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_top_floorplan import read_def  # noqa: E402

PARTITIONS = ("u_compactor", "u_lane0", "u_lane1", "u_lane2", "u_lane3")
PARTITION_BUSES = [("sb", r"sb_(in|out)_"), ("sbc", r"sbc_(in|out)"), ("rbc", r"rbc_(in|out)"), ("rb", r"rb_(in|out)"),
                   ("hdr", r"hdr_"), ("lw", r"lw\d_"), ("ctl and sts", r"(ctl|sts)_"), ("reset", r"rst_n"),
                   ("scan", r"scan_(in|out|en)")]
PORT_BUSES = [("segment pins", r"seg_"), ("header pins", r"hdr_"), ("list-write pins", r"lw\d_"),
              ("register pins", r"reg_"), ("scan", r"scan_")]
REPEATER = re.compile(r"(BUF|HB|INV)")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    design = read_def(sys.argv[1])
    masters = {name: entry[0] for name, entry in design["components"].items()}

    # Nets joined through the top's repeaters form one flight.
    parent = {net: net for net in design["connections"]}

    def root(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    pins_of = {}
    for net, connections in design["connections"].items():
        for instance, pin in connections:
            pins_of.setdefault(instance, []).append((pin, net))
    for instance, pins in pins_of.items():
        if instance in PARTITIONS or instance == "PIN" or not REPEATER.match(masters.get(instance, "")):
            continue
        nets = [net for _, net in pins]
        for net in nets[1:]:
            parent[root(net)] = root(nets[0])

    bus_of = {}
    for net, connections in design["connections"].items():
        for instance, pin in connections:
            table = PARTITION_BUSES if instance in PARTITIONS else PORT_BUSES if instance == "PIN" else []
            for bus, pattern in table:
                if re.match(pattern, pin):
                    bus_of.setdefault(root(net), bus)
                    break

    length = {}
    for net, layer, start, end in design["nets"]:
        bus = bus_of.get(root(net))
        if bus is None or layer.startswith("via:"):
            continue
        span = abs(start[0] - end[0]) + abs(start[1] - end[1])
        length.setdefault(bus, {}).setdefault(layer, 0.0)
        length[bus][layer] += span
    for bus in dict.fromkeys(name for name, _ in PARTITION_BUSES + PORT_BUSES):
        if bus not in length:
            raise SystemExit(f"no wire found for the bus {bus}")
        total = sum(length[bus].values())
        shares = ", ".join(f"{layer} {100 * value / total:.0f}%" for layer, value in sorted(length[bus].items())
                           if value >= 0.05 * total)
        print(f"{bus:16s} {total / 1000:7.2f} mm  {shares}")


if __name__ == "__main__":
    main()
