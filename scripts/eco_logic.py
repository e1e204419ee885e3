"""Gate-level logic of a level for the metal-only ECO: cell functions from Liberty, netlists from the
synthesized Verilog or the routed DEF, random simulation and proofs of single nets."""
import gzip
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as verilog  # noqa: E402


def canonical(name):
    """A name as both netlists can match it: the DEF's escapes and the Verilog's backslash taken off."""
    return name.replace("\\", "")


# Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """A Liberty function as a tree: ('var', name), ('const', value), ('not', x), ('and'|'or'|'xor', [..])."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"can't read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    state = {"at": 0}

    def peek():
        return tokens[state["at"]] if state["at"] < len(tokens) else None

    def take():
        token = tokens[state["at"]]
        state["at"] += 1
        return token

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"can't read function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(term) for term in tree[1]))


def python_of(tree, names):
    """Python text of a tree over integers as bit vectors; M is the mask of all ones."""
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_of(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_of(term, names) for term in tree[1]) + ")"


def verilog_of(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_of(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_of(term, names) for term in tree[1]) + ")"


def smt_of(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_of(tree[1], names)})"
    if kind == "xor" and len(tree[1]) > 2:
        return smt_of(("xor", [("xor", tree[1][:2])] + tree[1][2:]), names)
    return f"({kind} " + " ".join(smt_of(term, names) for term in tree[1]) + ")"


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}   # pin or bus name -> input, output, internal
        self.functions = {}    # output pin -> tree
        self.clock_pins = set()
        self.state = None      # (state variable, other variable, next_state tree, clocked_on pin)
        self.clock_gate = False

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


BRACE = re.compile(r"[{}]")


def matching_brace(text, opening):
    depth = 0
    for match in BRACE.finditer(text, opening):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced Liberty group")


def group_spans(text, start, end):
    """Groups at the top level of text[start:end]: (kind, argument, body start, body end)."""
    spans = []
    header = re.compile(r"([A-Za-z_0-9]+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            break
        depth = 1
        scan = match.end()
        while depth:
            brace = text.find("{", scan, end)
            close = text.find("}", scan, end)
            if close < 0:
                raise ValueError("unbalanced Liberty group")
            if 0 <= brace < close:
                depth += 1
                scan = brace + 1
            else:
                depth -= 1
                scan = close + 1
        spans.append((match.group(1), match.group(2).replace('"', "").strip(), match.end(), scan - 1))
        position = scan
    return spans


def top_attributes(text, start, end):
    """Simple attributes of a group body, outside its inner groups."""
    flat = []
    position = start
    for _, _, body_start, body_end in group_spans(text, start, end):
        flat.append(text[position:body_start])
        position = body_end + 1
    flat.append(text[position:end])
    attributes = {}
    for name, value in re.findall(r"(?<![\w])([A-Za-z_]+)\s*:\s*(\"[^\"]*\"|[^;]*);", "".join(flat)):
        attributes[name] = value.strip().strip('"')
    return attributes


class Library:
    """Cells of the Liberty files, read as they are asked for."""

    def __init__(self, paths):
        self.sources = {}
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"(?m)^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
                self.sources.setdefault(match.group(1), (text, match.start()))

    def __contains__(self, name):
        return name in self.sources

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        if name not in self.sources:
            return None
        text, start = self.sources[name]
        body_start = text.index("{", start) + 1
        body_end = matching_brace(text, body_start - 1)
        cell = Cell(name)
        attributes = top_attributes(text, body_start, body_end)
        cell.clock_gate = "clock_gating_integrated_cell" in attributes
        for kind, argument, group_start, group_end in group_spans(text, body_start, body_end):
            if kind in ("pin", "bus"):
                pin_attributes = top_attributes(text, group_start, group_end)
                cell.directions[argument] = pin_attributes.get("direction", "")
                if "function" in pin_attributes and pin_attributes.get("direction") == "output":
                    cell.functions[argument] = parse_function(pin_attributes["function"])
                if pin_attributes.get("clock") == "true":
                    cell.clock_pins.add(argument)
            elif kind in ("ff", "latch"):
                names = [part.strip() for part in argument.split(",")]
                state_attributes = top_attributes(text, group_start, group_end)
                if kind == "ff":
                    cell.state = (names[0], names[1], parse_function(state_attributes["next_state"]),
                                  state_attributes["clocked_on"].strip())
        self.cells[name] = cell
        return cell


# Netlists

class Netlist:
    """A flat netlist: instances with their pins' nets, ports, and for a DEF the places and names as the
    layout writes them. Every name here is canonical."""

    def __init__(self):
        self.instances = {}      # name -> [master, {pin: net}]
        self.ports = {}          # bit name -> input or output
        self.places = {}         # instance -> (x, y) in database units
        self.layout_names = {}   # canonical instance or net name -> the layout's name
        self.port_nets = {}      # port -> net, where they differ
        self.units = 1000

    def port_net(self, port):
        return self.port_nets.get(port, port)

    def drivers(self, library):
        driven = {}
        for name, (master, pins) in self.instances.items():
            cell = library.cell(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net is not None and cell.direction(pin) == "output":
                    driven[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                driven[self.port_net(port)] = ("", port)
        return driven

    def loads(self, library):
        loading = {}
        for name, (master, pins) in self.instances.items():
            cell = library.cell(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if net is not None and cell.direction(pin) == "input":
                    loading.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                loading.setdefault(self.port_net(port), []).append(("", port))
        return loading


def read_verilog(path, top):
    modules = verilog.parse([path])
    verilog.connect(modules)
    module = modules[top]
    design = Netlist()
    for name, (direction, bits) in module.ports.items():
        for bit in bits:
            design.ports[bit] = direction
    for master, name, pins in module.instances:
        design.instances[canonical(name)] = [master, {pin: (canonical(net) if net else None)
                                                      for pin, net in pins.items()}]
    return design


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Netlist()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.units = int(units.group(1)) if units else 1000
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)(?:\s+\+ \w+)*?\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         components, re.M):
        key = canonical(name)
        design.instances[key] = [master, {}]
        design.places[key] = (int(x), int(y))
        design.layout_names[key] = name
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        key = canonical(name)
        if key not in design.instances:
            design.instances[key] = [master, {}]
            design.layout_names[key] = name
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for name, net, direction in re.findall(r"^\s*- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", pins, re.M | re.S):
        design.ports[canonical(name)] = direction.lower()
        if canonical(net) != canonical(name):
            design.port_nets[canonical(name)] = canonical(net)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in re.split(r"(?m)^\s*- ", nets)[1:]:
        head = statement.split("+", 1)[0].split(";", 1)[0]
        parts = head.split(None, 1)
        net = canonical(parts[0])
        design.layout_names[net] = parts[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[1] if len(parts) > 1 else ""):
            if instance == "PIN":
                continue
            design.instances[canonical(instance)][1][pin] = net
    return design


# Simulation

class Simulation:
    """Random bit-parallel simulation of a netlist's combinational logic. Sources are the input ports,
    the registers' states, the macros' outputs and the tie cells; scan_en is held at 0."""

    def __init__(self, design, library, patterns, seed, held=None):
        self.design = design
        self.library = library
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.held = held or {"scan_en": 0}
        self.values = {}
        self.driven = design.drivers(library)
        self.compiled = {}

    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.patterns)

    def register_polarity(self, cell):
        """1 where the state variable holds the value that D brings in with the scan off, else 0."""
        variable, other, tree, _ = cell.state
        values = {pin: 0 for pin in cell.inputs()}
        values["D"] = 1
        return self.evaluate_tree(tree, values, 1)

    def evaluate_tree(self, tree, values, mask):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return mask if tree[1] else 0
        if kind == "not":
            return mask ^ self.evaluate_tree(tree[1], values, mask)
        results = [self.evaluate_tree(term, values, mask) for term in tree[1]]
        total = results[0]
        for result in results[1:]:
            if kind == "and":
                total &= result
            elif kind == "or":
                total |= result
            else:
                total ^= result
        return total

    def state(self, instance):
        return self.source(f"register:{instance}")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.library.cell(master)
            tree = cell.functions[pin]
            names = {}
            for index, name in enumerate(sorted(variables(tree))):
                names[name] = f"v[{index}]"
            code = python_of(tree, names)
            self.compiled[key] = (sorted(variables(tree)), eval(f"lambda v, M: {code}"))
        return self.compiled[key]

    def value(self, net):
        if net is None:
            return 0
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driven:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driven[current]
            if instance == "":
                held = self.held.get(pin)
                self.values[current] = (self.mask if held else 0) if held is not None else self.source(f"port:{pin}")
                stack.pop()
                continue
            master, pins = self.design.instances[instance]
            cell = self.library.cell(master)
            if cell.state is not None:
                variable, other, _, _ = cell.state
                state = self.state(instance)
                polarity = self.register_polarity(cell)
                own = state if polarity else self.mask ^ state
                values = {variable: own, other: self.mask ^ own}
                self.values[current] = self.evaluate_tree(cell.functions[pin], values, self.mask)
                stack.pop()
                continue
            if pin not in cell.functions:
                # Macros, and clock gate outputs, which no data pin reads
                self.values[current] = self.source(f"macro:{instance}/{pin}")
                stack.pop()
                continue
            names, function = self.function(master, pin)
            missing = [pins.get(name) for name in names if pins.get(name) is not None and pins.get(name) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function([self.values.get(pins.get(name), 0) if pins.get(name) else 0
                                              for name in names], self.mask)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        """The register's next state with the scan off, as the value that D brings in."""
        master, pins = self.design.instances[instance]
        cell = self.library.cell(master)
        variable, other, tree, _ = cell.state
        values = {}
        for name in variables(tree):
            values[name] = self.value(pins.get(name))
        result = self.evaluate_tree(tree, values, self.mask)
        return result if self.register_polarity(cell) else self.mask ^ result

    def enable(self, net, depth=0):
        """Enable of a clock net: 1 behind buffers from a port, the gate's enable behind a clock gate, 0 on a
        tie (a spare flop's clock)."""
        if depth > 64:
            raise SystemExit(f"clock net {net}: too deep")
        if net not in self.driven:
            raise SystemExit(f"clock net {net} has no driver")
        instance, pin = self.driven[net]
        if instance == "":
            return self.mask
        master, pins = self.design.instances[instance]
        cell = self.library.cell(master)
        if cell.clock_gate:
            own = self.value(pins.get("ENA")) | self.value(pins.get("SE"))
            return own & self.enable(pins["CLK"], depth + 1)
        tree = cell.functions.get(pin)
        if tree is not None and tree[0] == "var":
            return self.enable(pins[tree[1]], depth + 1)
        if tree is not None and tree[0] == "const":
            return 0
        raise SystemExit(f"clock net {net} is driven by {instance} ({master}), neither buffer nor clock gate")


def sinks(design, library, simulation):
    """Values of every place that the logic feeds: outputs, registers' next state and clock enable, macro
    inputs and macro clock enables."""
    values = {}
    for port, direction in design.ports.items():
        if direction == "output":
            values[("output", port)] = simulation.value(design.port_net(port))
    for name, (master, pins) in design.instances.items():
        cell = library.cell(master)
        if cell is None:
            continue
        if cell.state is not None:
            values[("register", name)] = simulation.next_state(name)
            values[("enable", name)] = simulation.enable(pins[cell.state[3]])
        elif not cell.functions and not cell.clock_gate and cell.directions:
            for pin, net in pins.items():
                if cell.direction(pin) != "input" or net is None:
                    continue
                if pin.split("[")[0] in cell.clock_pins:
                    values[("enable", f"{name}/{pin}")] = simulation.enable(net)
                else:
                    values[("macro", f"{name}/{pin}")] = simulation.value(net)
    return values


# Proofs

class Prover:
    """Proves two nets equal over every value of the sources, by the SMT solver."""

    def __init__(self, solver="z3"):
        self.solver = solver

    @staticmethod
    def cone(design, library, simulation, net, prefix, lines, declared):
        """SMT definitions of a net's combinational fan-in; returns the net's term."""
        def term(name):
            return f"|{prefix}:{name}|"

        stack = [net]
        while stack:
            current = stack[-1]
            if current is None or term(current) in declared:
                stack.pop()
                continue
            driven = simulation.driven.get(current)
            if driven is None:
                lines.append(f"(define-fun {term(current)} () Bool false)")
                declared.add(term(current))
                stack.pop()
                continue
            instance, pin = driven
            if instance == "":
                held = simulation.held.get(pin)
                if held is not None:
                    lines.append(f"(define-fun {term(current)} () Bool {'true' if held else 'false'})")
                else:
                    source = f"|port:{pin}|"
                    if source not in declared:
                        lines.append(f"(declare-const {source} Bool)")
                        declared.add(source)
                    lines.append(f"(define-fun {term(current)} () Bool {source})")
                declared.add(term(current))
                stack.pop()
                continue
            master, pins = design.instances[instance]
            cell = library.cell(master)
            if cell.state is not None:
                variable, other, _, _ = cell.state
                source = f"|register:{instance}|"
                if source not in declared:
                    lines.append(f"(declare-const {source} Bool)")
                    declared.add(source)
                own = source if simulation.register_polarity(cell) else f"(not {source})"
                names = {variable: own, other: f"(not {own})"}
                lines.append(f"(define-fun {term(current)} () Bool {smt_of(cell.functions[pin], names)})")
                declared.add(term(current))
                stack.pop()
                continue
            if pin not in cell.functions:
                source = f"|macro:{instance}/{pin}|"
                if source not in declared:
                    lines.append(f"(declare-const {source} Bool)")
                    declared.add(source)
                lines.append(f"(define-fun {term(current)} () Bool {source})")
                declared.add(term(current))
                stack.pop()
                continue
            tree = cell.functions[pin]
            inputs = [pins.get(name) for name in sorted(variables(tree))]
            missing = [name for name in inputs if name is not None and term(name) not in declared]
            if missing:
                stack.extend(missing)
                continue
            names = {name: (term(pins[name]) if pins.get(name) is not None else "false")
                     for name in variables(tree)}
            lines.append(f"(define-fun {term(current)} () Bool {smt_of(tree, names)})")
            declared.add(term(current))
            stack.pop()
        return term(net)

    def holds(self, claims, timeout_s=120):
        """claims: (definitions, formula). Returns True (proved), False (refuted) or None (undecided) for each."""
        results = []
        for lines, formula in claims:
            script = list(lines) + [f"(assert (not {formula}))", "(check-sat)"]
            run = subprocess.run([self.solver, "-in", f"-T:{timeout_s}"], input="\n".join(script) + "\n",
                                 capture_output=True, text=True)
            answer = run.stdout.strip().splitlines()[-1] if run.stdout.strip() else ""
            results.append(True if answer == "unsat" else False if answer == "sat" else None)
        return results


def supports(design, library, driven, index, held=("scan_en",)):
    """Each net's structural support: a bit set over the sources (ports, register states, macro outputs),
    whose bits index hands out."""
    support = {}

    def bit(key):
        if key not in index:
            index[key] = len(index)
        return 1 << index[key]

    for net in list(driven):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            if current not in driven:
                support[current] = 0
                stack.pop()
                continue
            instance, pin = driven[current]
            if instance == "":
                support[current] = 0 if pin in held else bit(f"port:{pin}")
                stack.pop()
                continue
            master, pins = design.instances[instance]
            cell = library.cell(master)
            if cell.state is not None:
                support[current] = bit(f"register:{instance}")
                stack.pop()
                continue
            if pin not in cell.functions:
                support[current] = bit(f"macro:{instance}/{pin}")
                stack.pop()
                continue
            inputs = [pins.get(name) for name in variables(cell.functions[pin])]
            missing = [name for name in inputs if name is not None and name not in support]
            if missing:
                stack.extend(missing)
                continue
            total = 0
            for name in inputs:
                if name is not None:
                    total |= support[name]
            support[current] = total
            stack.pop()
    return support
