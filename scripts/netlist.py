#!/usr/bin/env python3
"""Cell models and scan chains of the final netlists, for their simulations.

usage: netlist.py cells OUT.v MODEL_DIR NETLIST...
       netlist.py chains TOP PLUSARGS_FILE NETLIST...
"""
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, list of bit names)
        self.buses = {}      # net or port name -> list of bit names, most significant first
        self.instances = []  # (cell, instance, {pin: [bit nets, most significant first]})


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_escape(word):
    return word[1:] if word.startswith("\\") else word


def parse(paths):
    modules = {}
    for path in paths:
        words = tokens_of(path)
        position = 0
        current = None
        while position < len(words):
            word = words[position]
            if word == "module":
                current = Module(strip_escape(words[position + 1]))
                modules[current.name] = current
                position = words.index(";", position) + 1
            elif word == "endmodule":
                current = None
                position += 1
            elif current is None:
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = words.index(";", position)
                declaration = words[position + 1:end]
                msb = lsb = None
                if declaration and declaration[0] == "[":
                    msb, lsb = int(declaration[1]), int(declaration[3])
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    name = strip_escape(name)
                    bits = [name] if msb is None else bits_of(name, msb, lsb)
                    if msb is not None:
                        current.buses[name] = bits
                    if word != "wire":
                        current.ports[name] = (word, bits)
                position = end + 1
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            else:
                cell = strip_escape(word)
                name = strip_escape(words[position + 1])
                if words[position + 2] != "(":
                    raise SystemExit(f"{path}: can't read the statement at {cell} {name}")
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    if words[position] != ".":
                        raise SystemExit(f"{path}: {name}: only named connections are read")
                    pin = strip_escape(words[position + 1])
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    pins[pin] = words[start:position]
                    position += 1
                if words[position + 1] != ";":
                    raise SystemExit(f"{path}: {name}: no semicolon after the connections")
                position += 2
                current.instances.append((cell, name, pins))
    return modules


def expression_bits(module, words):
    """Bit nets of a connection, most significant first; a constant is None."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
            continue
        if "'" in word:
            bits.extend([None] * int(word.split("'")[0]))
            position += 1
            continue
        name = strip_escape(word)
        if position + 1 < len(words) and words[position + 1] == "[":
            bits.append(f"{name}[{words[position + 2]}]")
            position += 4
        else:
            bits.extend(module.buses.get(name, [name]))
            position += 1
    return bits


def connect(modules):
    """Pin connections of every instance, bit by bit."""
    for module in modules.values():
        resolved = []
        for cell, name, pins in module.instances:
            bit_pins = {}
            for pin, words in pins.items():
                bits = expression_bits(module, words)
                if cell in modules and pin in modules[cell].ports:
                    port_bits = modules[cell].ports[pin][1]
                    if len(port_bits) != len(bits):
                        raise SystemExit(f"{module.name}/{name}: {pin} has {len(bits)} bits, the port {len(port_bits)}")
                    for port_bit, net in zip(port_bits, bits):
                        bit_pins[port_bit] = net
                elif len(bits) == 1:
                    bit_pins[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        bit_pins[f"{pin}[{index}]"] = net
            resolved.append((cell, name, bit_pins))
        module.instances = resolved


# Cell models for the simulator. The kit's models cover its RVT cells, so an
# LVT or SLVT cell becomes a wrapper of its RVT twin, which has the same
# function, and a physical cell without a model becomes an empty module.

MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def kit_models(folder):
    models = {}
    for entry in sorted(os.listdir(folder)):
        # The folder's own flip-flop rewrite for another simulator repeats the kit's modules.
        if not entry.endswith(".v") or entry == "dff.v":
            continue
        with open(os.path.join(folder, entry)) as handle:
            text = handle.read()
        for body in re.split(r"\bendmodule\b", text):
            header = MODULE_HEADER.search(body)
            if not header:
                continue
            pins = [pin.strip() for pin in (header.group(2) or "").split(",") if pin.strip()]
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            models[header.group(1)] = [(pin, directions[pin]) for pin in pins]
    return models


def write_cells(out_path, model_dir, netlists):
    modules = parse(netlists)
    models = kit_models(model_dir)
    used = {}
    for module in modules.values():
        for cell, _, pins in module.instances:
            if cell not in modules and re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
                used.setdefault(cell, set()).update(pins)
    lines = ["// Generated by scripts/netlist.py from the cells of the netlists", ""]
    wrapped = empty = 0
    for cell in sorted(used):
        if cell in models:
            continue
        flavour = re.match(r"(.+_ASAP7_75t_)(L|SL)$", cell)
        rvt = flavour.group(1) + "R" if flavour else None
        if rvt in models:
            pins = models[rvt]
            if not pins:
                lines += [f"module {cell};", "endmodule"]
                empty += 1
                continue
            lines.append(f"module {cell} ({', '.join(pin for pin, _ in pins)});")
            for pin, direction in pins:
                lines.append(f"  {direction} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
            lines.append(f"  {rvt} rvt ({connections});")
            lines.append("endmodule")
            wrapped += 1
        elif not used[cell] and cell.startswith(("DECAP", "FILLER", "TAPCELL")):
            lines.append(f"module {cell};")
            lines.append("endmodule")
            empty += 1
        else:
            raise SystemExit(f"no model for cell {cell}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(used)} cell types, {wrapped} threshold wrappers, {empty} empty physical cells")


# Scan chains

def chain_step(cell, pin):
    """Output pin and inversion of a cell that a chain passes through, else None."""
    if cell.startswith("SDFH") and pin == "SI":
        return ("QN", 1)
    if re.match(r"(BUF|HB)", cell) and pin == "A":
        return ("Y", 0)
    if cell.startswith("INV") and pin == "A":
        return ("Y", 1)
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.cells = {}
        for module in modules.values():
            loads = {}
            for cell, name, pins in module.instances:
                self.cells[(module.name, name)] = (cell, pins)
                for pin, net in pins.items():
                    if net is not None:
                        loads.setdefault(net, []).append((cell, name, pin))
            self.loads[module.name] = loads
        self.paths = {}
        self.faults = []

    def next_elements(self, module, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        outputs = self.modules[module].ports["scan_out"][1]
        while queue:
            current, parity = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", current, parity))
            for cell, name, pin in self.loads[module].get(current, []):
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("instance", (name, pin), parity))
                    continue
                step = chain_step(cell, pin)
                if step is None:
                    continue
                output, inversion = step
                if cell.startswith("SDFH"):
                    found.append(("flop", name, parity))
                else:
                    queue.append((self.cells[(module, name)][1].get(output), parity ^ inversion))
        return found

    def trace(self, module, port_bit, scope):
        """Flop count, inversion and output port of the chain from a port bit, or None."""
        key = (module, port_bit)
        if key in self.paths:
            return self.paths[key]
        net = port_bit
        flops = parity = 0
        owned = []
        visited = set()
        while True:
            found = self.next_elements(module, net)
            if len(found) != 1:
                kind = "forks" if found else "breaks"
                self.faults.append(f"{scope}: the chain from {port_bit} {kind} after {flops} flops, at net {net}")
                return None
            kind, element, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                break
            if kind == "flop":
                if element in visited:
                    self.faults.append(f"{scope}: the chain from {port_bit} loops at {element}")
                    return None
                flops += 1
                parity ^= 1
                owned.append(element)
                visited.add(element)
                net = self.cells[(module, element)][1].get("QN")
                continue
            name, pin = element
            cell, pins = self.cells[(module, name)]
            inner = self.trace(cell, pin, f"{scope}/{name}")
            if inner is None:
                return None
            flops += inner[0]
            parity ^= inner[1]
            net = pins.get(inner[2])
        self.paths[key] = (flops, parity, element, owned)
        return self.paths[key]


def write_chains(top, plusargs_path, netlists):
    modules = parse(netlists)
    connect(modules)
    tracer = Tracer(modules)
    if top not in modules:
        raise SystemExit(f"no module {top}")
    scan_in = modules[top].ports["scan_in"][1]
    plusargs = []
    for port_bit in reversed(scan_in):
        chain = int(port_bit.split("[")[1].rstrip("]"))
        result = tracer.trace(top, port_bit, top)
        if result is None:
            print(f"chain {chain}: broken")
            plusargs.append(f"+chain_length_{chain}=0")
            continue
        flops, parity, end, _ = result
        expected_end = f"scan_out[{chain}]"
        if end != expected_end:
            tracer.faults.append(f"chain {chain} ends at {end}, not {expected_end}")
        print(f"chain {chain}: {flops} flops, {'inverting' if parity else 'not inverting'}")
        plusargs.append(f"+chain_length_{chain}={flops}")
        plusargs.append(f"+chain_inverts_{chain}={parity}")

    # Each module's chains together hold each of its scan flops once, and no spare flop.
    claimed = {}
    for (module, _), (_, _, _, owned) in tracer.paths.items():
        claimed.setdefault(module, []).extend(owned)
    for module in modules.values():
        flops = [name for cell, name, _ in module.instances if cell.startswith("SDFH")]
        spares = [name for name in flops if name.startswith("spare_")]
        flops = [name for name in flops if not name.startswith("spare_")]
        owned = claimed.get(module.name, [])
        chained_spares = [name for name in owned if name.startswith("spare_")]
        if chained_spares:
            tracer.faults.append(f"{module.name}: {len(chained_spares)} spare flops on a chain, "
                                 f"such as {', '.join(chained_spares[:3])}")
        if not flops:
            continue
        print(f"{module.name}: {len(flops)} scan flops, {len(owned)} on its chains, {len(spares)} spare flops apart")
        times = {}
        for name in owned:
            times[name] = times.get(name, 0) + 1
        astray = [name for name in flops if times.get(name, 0) != 1]
        if astray:
            tracer.faults.append(f"{module.name}: {len(astray)} scan flops not on exactly one chain, "
                                 f"such as {', '.join(astray[:3])}")

    with open(plusargs_path, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    for fault in tracer.faults:
        print("FAIL " + fault)
    if tracer.faults:
        sys.exit(1)


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "cells":
        write_cells(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "chains":
        write_chains(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
