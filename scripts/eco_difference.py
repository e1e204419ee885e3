#!/usr/bin/env python3
"""Netlist difference of a metal-only ECO: the new logic that the changed RTL's synthesis needs on top of
the routed base, cut at base nets of the same function, as a small RTL module for resynthesis onto the
spare cells.

usage: eco_difference.py BASE.def|BASE.v NEW.v TOP OUT_FOLDER IGNORED LIBERTY...

Both netlists are simulated on the same random values of the ports, register states and macro outputs;
registers pair by name. A register, output or macro input whose value differs is a changed sink. IGNORED
is a space-separated list of output ports, wildcards allowed, that the comparison leaves out (the scan
outputs, which the layout stitches).

From each changed sink and each new register, the new netlist is walked back. A net stops the walk where
its values equal those of a base net or their complement (a cut), or where they are a function of at most
INNER_SUPPORT base nets or new registers that the patterns fix (a table, whose candidates are the base
nets that depend on nothing but the net's own sources); a changed sink tries a table of up to MAX_SUPPORT
nets first, its own old net among them, which keeps the old logic and adds only the difference. Else the
net's gate joins the patch. The SMT solver proves every cut, and every table on the rows that it has and
that no other row can occur; what fails is walked through. The patch as a whole is proved again after its
resynthesis (eco_spares.py).

OUT_FOLDER gets patch.sv, difference.json and difference.txt.
"""
import fnmatch
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_logic as logic  # noqa: E402

PATTERNS = 8192
SEED = 1
MAX_SUPPORT = 8
INNER_SUPPORT = 4
POOL = 3000


def read(path, top):
    return logic.read_def(path) if path.endswith(".def") else logic.read_verilog(path, top)


def rank(design, library, driven, net):
    """Order of preference among base nets of one function: a buffer's output, then a logic cell's or
    register's own, then a port. Timing repair leaves a net's critical loads on the cell's own output and
    moves the others behind buffers, so a tap on the buffered copy leaves the critical net as it was: in
    release 1.5 the compactor's patch tapped its worst path's own net, whose new route cost it 27 ps."""
    instance, pin = driven[net]
    if instance == "":
        return (2, net)
    cell = library.cell(design.instances[instance][0])
    tree = cell.functions.get(pin)
    if tree is not None and tree[0] == "var" and cell.state is None:
        return (0, net)
    return (1, net)


def conflicts(classes, target, mask):
    total = 0
    for members in classes:
        ones = bin(members & target).count("1")
        total += ones * (bin(members).count("1") - ones)
    return total


def resubstitute(target, pool, mask, first, largest):
    """A few pool entries on which target is a function: greedy, fewest conflicting pattern pairs first.
    pool: list of (key, values). Returns the chosen keys, or None."""
    chosen = []
    classes = [mask]
    if first is not None:
        chosen.append(first[0])
        classes = [part for members in classes for part in (members & first[1], members & ~first[1] & mask) if part]
    score = conflicts(classes, target, mask)
    while score:
        if len(chosen) >= largest:
            return None
        best = None
        for key, values in pool:
            if key in chosen:
                continue
            split = [part for members in classes for part in (members & values, members & ~values & mask) if part]
            candidate = conflicts(split, target, mask)
            if candidate < score and (best is None or candidate < best[0]):
                best = (candidate, key, split)
        if best is None:
            return None
        score, key, classes = best
        chosen.append(key)
    return chosen


def main():
    base_path, new_path, top, out_folder, ignored = sys.argv[1:6]
    library = logic.Library(sys.argv[6:])
    os.makedirs(out_folder, exist_ok=True)
    base = read(base_path, top)
    new = read(new_path, top)
    missing = sorted({master for design in (base, new) for master, _ in design.instances.values()
                      if master not in library and not master.startswith(("FILLER", "TAPCELL", "DECAP"))})
    if missing:
        raise SystemExit(f"no Liberty for {', '.join(missing)}")
    for design in (base, new):
        for name in [name for name, (master, _) in design.instances.items() if master not in library]:
            del design.instances[name]

    base_simulation = logic.Simulation(base, library, PATTERNS, SEED)
    new_simulation = logic.Simulation(new, library, PATTERNS, SEED)
    base_sinks = logic.sinks(base, library, base_simulation)
    new_sinks = logic.sinks(new, library, new_simulation)
    mask = base_simulation.mask
    for sinks in (base_sinks, new_sinks):
        for key in [key for key in sinks if key[0] == "output"
                    and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in ignored.split())]:
            del sinks[key]

    changed = sorted(key for key, value in new_sinks.items() if key in base_sinks and base_sinks[key] != value)
    added = sorted(key[1] for key in new_sinks if key not in base_sinks and key[0] == "register")
    other_new = sorted(key for key in new_sinks if key not in base_sinks and key[0] != "register"
                       and not (key[0] == "enable" and key[1] in added))
    removed = sorted(key for key in base_sinks if key not in new_sinks and key[0] == "register"
                     and not key[1].startswith("spare_"))
    unsupported = [key for key in changed if key[0] == "enable"] + other_new
    for key in [key for key in new_sinks if key[0] == "enable" and key[1] in added]:
        if new_sinks[key] != mask:
            unsupported.append(key)
    if unsupported:
        raise SystemExit("a metal-only patch can't change clock enables or add macros or ports: "
                         + ", ".join(f"{kind} {name}" for kind, name in unsupported))

    # Base nets by their values, each function's best net first. Spares and clock gate outputs are left
    # out, and so are constants, which the patch makes itself.
    base_driven = base_simulation.driven
    by_value = {}
    for net in base_driven:
        instance = base_driven[net][0]
        if net.startswith("spare_") or instance.startswith("spare_"):
            continue
        if instance and library.cell(base.instances[instance][0]).clock_gate:
            continue
        value = base_simulation.value(net)
        if value in (0, mask):
            continue
        known = by_value.get(value)
        if known is None or rank(base, library, base_driven, net) < rank(base, library, base_driven, known):
            by_value[value] = net


    new_driven = new_simulation.driven
    new_registers = set(added)
    output_of = {}
    register_outputs = {}
    for name in added:
        master, pins = new.instances[name]
        for pin in sorted(library.cell(master).functions):
            if pins.get(pin) is not None:
                register_outputs[pins[pin]] = name
                output_of.setdefault(name, pins[pin])

    # Structural supports over shared sources, and base functions by support
    index = {}
    base_support = logic.supports(base, library, base_driven, index)
    new_support = logic.supports(new, library, new_driven, index)
    candidates = sorted(((base_support.get(net, 0), net) for net in by_value.values()),
                        key=lambda item: (-bin(item[0]).count("1"), item[1]))

    def matched(net):
        value = new_simulation.value(net)
        if value in (0, mask):
            return None
        if value in by_value:
            return (by_value[value], False)
        if mask ^ value in by_value:
            return (by_value[mask ^ value], True)
        return None

    def sink_net(design, kind, name):
        if kind == "register":
            return design.instances[name][1]["D"]
        if kind == "output":
            return design.port_net(name)
        instance, pin = name.split("/", 1)
        return design.instances[instance][1][pin]

    def table_for(net, largest, first=None):
        """The net's values as a function of a few base nets and new registers, or None."""
        support = new_support.get(net, 0)
        pool = []
        for bits, base_net in candidates:
            if bits and not bits & ~support:
                pool.append((("base", base_net), base_simulation.value(base_net)))
                if len(pool) >= POOL:
                    break
        for name, output in output_of.items():
            if (1 << index[f"register:{name}"]) & support:
                pool.append((("register", name), new_simulation.value(output)))
        target = new_simulation.value(net)
        chosen = resubstitute(target, pool, mask, first, largest)
        if chosen is None:
            return None
        values = dict(pool)
        if first is not None:
            values[first[0]] = first[1]
        table = {}
        for pattern in range(PATTERNS):
            table[tuple((values[key] >> pattern) & 1 for key in chosen)] = (target >> pattern) & 1
        return chosen, table

    # Every changed sink and new register is walked back from its new net. A net stops the walk where it
    # equals a base net (a cut, proved below), where it is a function of a few base nets (a table), or at a
    # new register; else its gate joins the patch. A changed sink tries a table on its own old net first.
    roots = []
    first_of = {}
    for kind, name in changed:
        old_net = sink_net(base, kind, name)
        old_value = base_simulation.value(old_net)
        net = sink_net(new, kind, name)
        roots.append(net)
        if old_value not in (0, mask):
            first_of[net] = (("base", by_value.get(old_value, old_net)), old_value)
    roots += [new.instances[name][1]["D"] for name in added]

    refused = set()
    prover = logic.Prover()
    table_cache = {}
    for attempt in range(16):
        nodes = {}
        registers_used = set()
        stack = list(reversed(roots))
        while stack:
            net = stack.pop()
            if net is None or net in nodes:
                continue
            instance, pin = new_driven.get(net, (None, None))
            if instance in new_registers:
                nodes[net] = ("register", instance)
                registers_used.add(instance)
                continue
            match = matched(net) if net not in refused else None
            if match is not None and net not in first_of:
                nodes[net] = ("cut",) + match
                continue
            largest = MAX_SUPPORT if net in first_of else INNER_SUPPORT
            if net not in table_cache:
                table_cache[net] = table_for(net, largest, first_of.get(net))
            if table_cache[net] is not None:
                chosen, table = table_cache[net]
                nodes[net] = ("table", chosen, table)
                registers_used.update(key[1] for key in chosen if key[0] == "register")
                continue
            if not instance:
                raise SystemExit(f"net {net} of the new netlist matches no base net and has no gate to walk through")
            master, pins = new.instances[instance]
            cell = library.cell(master)
            if cell.state is not None or pin not in cell.functions:
                raise SystemExit(f"net {net} comes from {instance} ({master}), which has no base net of its function")
            nodes[net] = ("gate", instance, pin)
            for name in sorted(logic.variables(cell.functions[pin])):
                stack.append(pins.get(name))
        for name in registers_used:
            stack = [new.instances[name][1]["D"]]
            if stack[0] not in nodes:
                raise SystemExit(f"register {name} is read by the patch but not built")

        cuts = {net: node[1:] for net, node in nodes.items() if node[0] == "cut"}
        tables = {net: node[1:] for net, node in nodes.items() if node[0] == "table"}
        claims = []
        order = sorted(cuts) + sorted(tables)
        for net in order:
            lines, declared = [], set()
            left = logic.Prover.cone(new, library, new_simulation, net, "new", lines, declared)
            if net in cuts:
                base_net, inverted = cuts[net]
                right = logic.Prover.cone(base, library, base_simulation, base_net, "base", lines, declared)
                claims.append((lines, f"(= {left} {f'(not {right})' if inverted else right})"))
                continue
            # A table holds where its inputs show a row that it has and the net has that row's value, and no
            # other row can occur.
            chosen, table = tables[net]
            terms = []
            for key in chosen:
                if key[0] == "base":
                    terms.append(logic.Prover.cone(base, library, base_simulation, key[1], "base", lines, declared))
                else:
                    terms.append(logic.Prover.cone(new, library, new_simulation, output_of[key[1]], "new", lines,
                                                   declared))
            seen_rows, ones = [], []
            for row, value in sorted(table.items()):
                match = "(and true " + " ".join(term if bit else f"(not {term})" for term, bit in zip(terms, row)) + ")"
                seen_rows.append(match)
                if value:
                    ones.append(match)
            claims.append((lines, f"(and (or false {' '.join(seen_rows)}) (= {left} (or false {' '.join(ones)})))"))
        results = prover.holds(claims)
        failed = [net for net, result in zip(order, results) if result is not True]
        if not failed:
            break
        undecided = sum(1 for result in results if result is None)
        print(f"round {attempt + 1}: {len(failed)} of {len(order)} cuts and tables not proved ({undecided} undecided), "
              "walked through")
        for net in failed:
            if net in cuts:
                print(f"  cut {net} = {'~' if cuts[net][1] else ''}{cuts[net][0]}")
                refused.add(net)
            else:
                print(f"  table {net} on {', '.join(key[1] for key in tables[net][0])}")
                table_cache[net] = None
    else:
        raise SystemExit("the cuts did not settle in 16 rounds")

    # Patch RTL
    inputs = {}
    names = {}
    lines = []
    wire_count = 0

    def input_port(base_net):
        if base_net not in inputs:
            inputs[base_net] = f"cut_{len(inputs)}"
        return inputs[base_net]

    def wire():
        nonlocal wire_count
        wire_count += 1
        return f"w_{wire_count}"

    register_names = {instance: f"r_{number}" for number, instance in enumerate(sorted(registers_used))}
    for net in sorted(nodes):
        names[net] = wire()
    for instance, register in sorted(register_names.items()):
        master, pins = new.instances[instance]
        cell = library.cell(master)
        variable, other, _, _ = cell.state
        own = register if new_simulation.register_polarity(cell) else f"~{register}"
        for pin, tree in cell.functions.items():
            net = pins.get(pin)
            if net is not None:
                names.setdefault(net, wire())
                lines.append(f"  assign {names[net]} = {logic.verilog_of(tree, {variable: own, other: '~' + own})};")
    tables_used = 0
    for net, node in sorted(nodes.items()):
        if node[0] == "cut":
            port = input_port(node[1])
            lines.append(f"  assign {names[net]} = {'~' if node[2] else ''}{port};")
        elif node[0] == "gate":
            master, pins = new.instances[node[1]]
            tree = library.cell(master).functions[node[2]]
            operands = {name: (names[pins[name]] if pins.get(name) is not None else "1'b0")
                        for name in logic.variables(tree)}
            lines.append(f"  assign {names[net]} = {logic.verilog_of(tree, operands)};")
        elif node[0] == "table":
            tables_used += 1
            chosen, table = node[1], node[2]
            operands = [input_port(key[1]) if key[0] == "base" else names[output_of[key[1]]] for key in chosen]
            lines.append("  always_comb begin")
            lines.append(f"    case ({{{', '.join(operands)}}})")
            for row in sorted(table):
                lines.append(f"      {len(row)}'b{''.join(str(bit) for bit in row)}: {names[net]} = 1'b{table[row]};")
            lines.append(f"      default: {names[net]} = 1'bx;")
            lines.append("    endcase")
            lines.append("  end")

    outputs = {}
    for kind, name in changed:
        port = f"sink_{len(outputs)}"
        net = sink_net(new, kind, name)
        outputs[port] = {"kind": kind, "name": name}
        node = nodes[net]
        if node[0] == "table" and node[1][0][0] == "base" and net in first_of and node[1][0] == first_of[net][0]:
            outputs[port]["old_net"] = node[1][0][1]
        lines.append(f"  assign {port} = {names[net]};")
    register_lines = [f"  always_ff @(posedge clk) {register} <= {names[new.instances[instance][1]['D']]};"
                      for instance, register in sorted(register_names.items())]

    ports = ["clk"] + sorted(inputs.values(), key=lambda port: int(port.split("_")[1])) + sorted(outputs)
    with open(os.path.join(out_folder, "patch.sv"), "w") as handle:
        handle.write(f"// Generated by scripts/eco_difference.py from {base_path} and {new_path}\n")
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        handle.write("  input clk;\n")
        for port in ports[1:]:
            direction = "output logic" if port.startswith("sink_") else "input logic"
            handle.write(f"  {direction} {port};\n")
        for number in range(1, wire_count + 1):
            handle.write(f"  logic w_{number};\n")
        for register in sorted(register_names.values()):
            handle.write(f"  logic {register};\n")
        handle.write("\n".join(lines + register_lines) + "\nendmodule\n")

    gates = sum(1 for node in nodes.values() if node[0] == "gate")
    difference = {
        "base": base_path,
        "new": new_path,
        "changed": [[kind, name] for kind, name in changed],
        "added_registers": added,
        "unread_registers": [name for _, name in removed],
        "inputs": {port: net for net, port in inputs.items()},
        "sinks": outputs,
        "registers": {register: instance for instance, register in register_names.items()},
        "gates_taken": gates,
        "tables": tables_used,
        "cuts": len(cuts),
        "refused_cuts": len(refused),
    }
    with open(os.path.join(out_folder, "difference.json"), "w") as handle:
        json.dump(difference, handle, indent=1, sort_keys=True)
    with open(os.path.join(out_folder, "difference.txt"), "w") as handle:
        handle.write(f"sinks compared: {len(base_sinks)} in the base, {len(new_sinks)} in the new netlist\n")
        for kind, name in changed:
            handle.write(f"changed {kind} {name}\n")
        for name in added:
            handle.write(f"added register {name}\n")
        for _, name in removed:
            handle.write(f"register no longer read {name}\n")
        for net, node in sorted(nodes.items()):
            if node[0] == "table":
                inputs_text = ", ".join(f"{key[0]} {key[1]}" for key in node[1])
                handle.write(f"table {net}: f({inputs_text}), {len(node[2])} of {2 ** len(node[1])} rows seen\n")
            elif node[0] == "cut":
                handle.write(f"cut {net} = {'~' if node[2] else ''}{node[1]} (proved)\n")
            elif node[0] == "gate":
                handle.write(f"gate {node[1]} ({new.instances[node[1]][0]})\n")
        for net, port in sorted(inputs.items(), key=lambda item: int(item[1].split("_")[1])):
            handle.write(f"input {port} {net}\n")
        handle.write(f"patch inputs {len(inputs)}, cuts {len(cuts)} (refused {len(refused)}), tables {tables_used}, "
                     f"gates taken {gates}\n")
    print(f"changed sinks {len(changed)}, new registers {len(added)}, patch inputs {len(inputs)}, "
          f"cuts {len(cuts)} (refused {len(refused)}), tables {tables_used}, gates taken {gates}")


if __name__ == "__main__":
    main()
