#!/usr/bin/env python3
"""Target netlist of a functional ECO on a routed, scanned partition.

usage: eco_target.py BASE.v NEW.v OUT.v CHANGES.txt

BASE.v is the routed partition's netlist and NEW.v the synthesis of the new
RTL, whose registers are plain flops without scan. OUT.v is NEW.v with every
register a scan flop as the layout has it: the base's master where the
register exists there, the scan twin of the synthesized flop where it is new.
A register that stays keeps its scan predecessor from the base, traced back
through the base's buffers, and each chain's last flop drives its scan_out pin
through its buffer. A new register takes its own output as its scan input, as a
place holder until the layout stitches it by location. The base's spare cells
(spare_*) and their tie nets go into OUT.v as they are, so that the ECO keeps
them. CHANGES.txt lists the registers that come and go.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
FLOP = re.compile(r"^(?:DFFHQN|SDFH)(x[0-9])_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^INV")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_text(net):
    """A net as the netlist writes it: an escaped name ends in one space, a bit of a bus stays as it is."""
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in PIN.findall(pins):
            connections[pin] = net_text(net) if net else None
        instances[plain(name)] = (cell, connections, match.span())
    return text, body, instances


def drivers(instances):
    driven = {}
    for name, (cell, pins, _) in instances.items():
        for pin in ("Y", "QN", "GCLK"):
            net = pins.get(pin)
            if net:
                driven[net] = (name, pin)
    return driven


def scan_predecessor(instances, driven, flop):
    """The flop or scan_in pin that feeds a base flop's SI through buffers and
    inverters, and whether the path inverts."""
    net = instances[flop][1].get("SI")
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        if net.startswith("scan_in["):
            return net, inverted
        if net not in driven:
            return None, inverted
        name, pin = driven[net]
        cell, pins, _ = instances[name]
        if pin == "QN" and FLOP.match(cell):
            return name, inverted
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            raise SystemExit(f"scan path of {flop} runs through {name} ({cell})")
        net = pins.get("A")
    raise SystemExit(f"scan path of {flop} is too long")


def main():
    base_path, new_path, out_path, changes_path = sys.argv[1:5]
    _, base_body, base = read(base_path)
    new_text, new_body, new = read(new_path)
    base_driven = drivers(base)
    spares = sorted(name for name in base if name.startswith("spare_"))

    base_flops = {name for name, (cell, _, _) in base.items() if FLOP.match(cell) and name not in spares}
    new_flops = {name for name, (cell, _, _) in new.items() if FLOP.match(cell)}
    kept = sorted(base_flops & new_flops)
    added = sorted(new_flops - base_flops)
    removed = sorted(base_flops - new_flops)

    # Chain ends in the base, through the hold buffers in front of scan_out
    chain_end = {}
    for port in ("scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"):
        net = port
        for _ in range(64):
            if net not in base_driven:
                break
            name, pin = base_driven[net]
            cell, pins, _ = base[name]
            if pin == "QN" and FLOP.match(cell):
                chain_end[port] = name
                break
            net = pins.get("A")
    for port, flop in chain_end.items():
        if flop not in new_flops:
            raise SystemExit(f"{port}: the last flop {flop} is not in the new netlist")

    extra_wires = []

    def output_net(flop):
        cell, pins, _ = new[flop]
        if pins.get("QN") is None:
            net = f"eco_scan_{len(extra_wires)}"
            extra_wires.append(net)
            pins["QN"] = net
        return pins["QN"]

    scan_enable = "scan_en"
    replacements = []
    inverters = []
    for name in sorted(new_flops):
        cell, pins, span = new[name]
        if name in base:
            master = base[name][0]
            predecessor, inverted = scan_predecessor(base, base_driven, name)
            if predecessor is None:
                raise SystemExit(f"{name}: no scan predecessor in the base")
            scan_input = predecessor if predecessor.startswith("scan_in[") else output_net(predecessor)
            if inverted:
                net = f"eco_scan_{len(extra_wires)}"
                extra_wires.append(net)
                inverters.append((scan_input, net))
                scan_input = net
        else:
            drive, flavour = FLOP.match(cell).groups()
            master = f"SDFH{drive}_ASAP7_75t_{flavour}"
            scan_input = output_net(name)
        replacements.append((name, master, scan_input))

    # The scan outputs' buffers take the chains' ends in place of the tie, which goes once it drives
    # nothing else.
    new_driven = drivers(new)
    rewired = {}
    for port, flop in chain_end.items():
        name, pin = new_driven[port]
        if not BUFFER.match(new[name][0]):
            raise SystemExit(f"{port} is driven by {name} ({new[name][0]}), not a buffer")
        rewired[name] = output_net(flop)
    ties = []
    for name, (cell, pins, _) in new.items():
        if not cell.startswith("TIELO"):
            continue
        loads = [other for other, (_, other_pins, _) in new.items()
                 if other != name and other not in rewired and pins.get("L") in
                 [net for pin, net in other_pins.items() if pin not in ("Y", "QN", "GCLK")]]
        if not loads and any(new[buffer][1].get("A") == pins.get("L") for buffer in rewired):
            ties.append(name)

    pieces = []
    position = 0
    spans = {}
    for name, master, scan_input in replacements:
        spans[new[name][2]] = (name, master, scan_input)
    for name in ties:
        spans[new[name][2]] = (name, None, None)
    for name in rewired:
        spans[new[name][2]] = (name, "buffer", None)
    for span in sorted(spans):
        name, master, scan_input = spans[span]
        pieces.append(new_body[position:span[0]])
        if master == "buffer":
            pins = dict(new[name][1])
            pins["A"] = rewired[name]
            text = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items() if net is not None)
            pieces.append(f"  {new[name][0]} {verilog_name(name)} (\n{text}\n  );")
        elif master is not None:
            pins = dict(new[name][1])
            pins["SE"] = scan_enable
            pins["SI"] = scan_input
            text = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items() if net is not None)
            pieces.append(f"  {master} {verilog_name(name)} (\n{text}\n  );")
        position = span[1]
    pieces.append(new_body[position:])
    body = "".join(pieces)

    outputs = []
    for number, (source, net) in enumerate(inverters):
        outputs.append(f"  INVx1_ASAP7_75t_R eco_scan_inverter_{number} (\n    .A({source}),\n"
                       f"    .Y({net})\n  );\n")
    for name in spares:
        start, stop = base[name][2]
        outputs.append("  " + base_body[start:stop].strip() + "\n")
    spare_wires = sorted({net.strip() for name in spares for net in base[name][1].values() if net})
    declarations = "".join(f"  wire {wire};\n" for wire in extra_wires + spare_wires)
    end = body.rindex("endmodule")
    body = body[:end] + "".join(outputs) + body[end:]
    header = new_text[:new_text.index(");") + 2]
    first_wire = body.index("  wire ")
    body = body[:first_wire] + declarations + body[first_wire:]
    with open(out_path, "w") as out:
        out.write("/* generated by scripts/eco_target.py */\n" + header + body)

    with open(changes_path, "w") as out:
        out.write(f"registers kept {len(kept)} added {len(added)} removed {len(removed)}\n")
        for name in added:
            out.write(f"added {name}\n")
        for name in removed:
            out.write(f"removed {name}\n")
        for port, flop in sorted(chain_end.items()):
            out.write(f"chain_end {port} {flop}\n")
    print(f"registers kept {len(kept)}, added {len(added)}, removed {len(removed)}; "
          f"chain ends {len(chain_end)}, inverted scan links {len(inverters)}, ties removed {len(ties)}, "
          f"spare cells kept {len(spares)}")


if __name__ == "__main__":
    main()
