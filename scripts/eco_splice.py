#!/usr/bin/env python3
"""Splices the touched nets of a metal-only ECO, as the router drew them in its scratch session, into the
rewired DEF, so that every other net keeps its wires exactly as the base has them.

usage: eco_splice.py BASE.def REWIRED.def ROUTED.def EDITS.tcl OUT.def FIGURES

Every net of OUT.def other than the touched ones must read as it does in BASE.def, and every touched net
must have the connections of REWIRED.def; else the script fails. FIGURES gets the touched nets' wire
length before and after, from the wires' paths (patches and vias left out).
"""
import re
import sys

STATEMENT = re.compile(r"(?m)^\s*- ")


def nets(path):
    """The DEF's text around its NETS section, and the section's statements by net name, in order."""
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    start = text.index("\n", start + 1) + 1
    end = text.index("END NETS")
    body = text[start:end]
    marks = [match.start() for match in STATEMENT.finditer(body)]
    statements = {}
    for begin, finish in zip(marks, marks[1:] + [len(body)]):
        statement = body[begin:finish]
        statements[statement.split()[1]] = statement
    return text[:start], statements, text[end:]


def connections(statement):
    head = re.split(r"\+ (?:ROUTED|USE|FIXED|COVER|NONDEFAULTRULE)|;", statement, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def length(statement):
    """Length of the wires' paths in database units."""
    total = 0
    for path in re.findall(r"(?:ROUTED|NEW)\s+\S+((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", statement):
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", path)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total


def main():
    base_path, rewired_path, routed_path, edits_path, out_path, figures_path = sys.argv[1:7]
    with open(edits_path) as handle:
        edits = handle.read()
    touched_text = edits[edits.index("set eco_touched_nets {"):]
    touched = set(re.findall(r"\{([^{}\s]+)\}", touched_text[touched_text.index("{") + 1:]))

    _, base, _ = nets(base_path)
    before, rewired, after = nets(rewired_path)
    _, routed, _ = nets(routed_path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", before).group(1))

    missing = sorted(name for name in touched if name not in routed)
    if missing:
        raise SystemExit(f"the scratch route has no regular net {', '.join(missing[:5])}")
    spliced = {}
    for name, statement in rewired.items():
        if name in touched:
            if connections(routed[name]) != connections(statement):
                raise SystemExit(f"net {name}: the scratch route's connections differ from the rewired ones")
            if "ROUTED" not in routed[name] and len(connections(statement)) > 1:
                raise SystemExit(f"net {name} is not routed")
            spliced[name] = routed[name]
        else:
            spliced[name] = statement
    changed = sorted(name for name, statement in spliced.items()
                     if name not in touched and base.get(name) != statement)
    if changed:
        raise SystemExit(f"{len(changed)} untouched nets differ from the base, first {changed[0]}")

    body = "".join(spliced[name] if spliced[name].endswith("\n") else spliced[name] + "\n" for name in rewired)
    with open(out_path, "w") as handle:
        handle.write(before + body + after)

    wire_before = sum(length(base[name]) for name in touched if name in base) / units
    wire_after = sum(length(spliced[name]) for name in touched) / units
    with open(figures_path, "w") as handle:
        handle.write(f"nets_routed {len(touched)}\n")
        handle.write(f"untouched_nets_changed {len(changed)}\n")
        handle.write(f"wire_before_um {wire_before:.1f}\n")
        handle.write(f"wire_after_um {wire_after:.1f}\n")
        handle.write(f"wire_added_um {wire_after - wire_before:.1f}\n")
    print(f"{len(touched)} touched nets spliced, every other net as in the base; "
          f"wire {wire_before:.1f} um before, {wire_after:.1f} um after")


if __name__ == "__main__":
    main()
