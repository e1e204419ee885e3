#!/usr/bin/env python3
"""Cells of every level from synthesis to the final layout, by cause, as RST tables.

usage: cell_counts.py BUILD LEF...

Placed cells are those of the final DEF less the blocks (memories and
partitions), the physical-only cells, which the LEF classes as CORE SPACER
(fill and decap) or CORE WELLTAP (taps and end caps), and the spare cells
(spare_*), which are counted apart with their tie cells. These are the cells
that each stage's figures count. A cell that the synthesized netlist
doesn't have takes its cause from the name that the flow gives it, and a
name that no rule knows gets a row of its own. Exits 1 when the causes don't
add up to the growth or an input can't be read in full.
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_top_floorplan import read_lef_sizes  # noqa: E402

LEVELS = {"bin_lane": "bin_lane/bin_lane.def", "bin_compactor": "bin_compactor/bin_compactor.def",
          "aare_bin": "aare_bin/9_final.def"}
CHIP = {"bin_lane": 4, "bin_compactor": 1, "aare_bin": 1}
HEADINGS = ["lane", "compactor", "top", "chip, four lanes"]

# Names that the repair commands give, those that flow/cts.tcl and flow/top/cts.tcl give their clock buffers,
# and the ECO stage's port buffers
NAMED_CAUSES = [
    (r"hold\d+", "hold buffers"),
    (r"clkbuf_.*|.*_clkbuf|gate_clkbuf_\d+|clkbalance_.*|clkspine_.*", "clock tree buffers"),
    (r"remap\d+", "timing repair, rebuilt logic added"),
    (r"(rebuffer|load_slew)\d+", "timing repair buffers"),
    (r"(input|output)\d+|port_buffer\d+", "port buffers"),
]
CHAIN_NAMES = r"(hold|rebuffer|load_slew|input|output)\d+"
# The buses that pass through a lane; at the top, every pin of a partition
LANE_BUS_PORTS = r"(sb_(in|out)_|(sbc|rb|rbc)_(in|out)\[)"
TIES = ("CORE TIEHIGH", "CORE TIELOW")
CAUSES = [
    "timing repair buffers",
    "timing repair, rebuilt logic added",
    "timing repair, synthesized logic removed",
    "clock tree buffers",
    "hold buffers",
    "feedthrough repeaters",
    "port buffers",
    "scan-enable buffer trees",
    "scan stitching, scan-out drivers removed",
    "tie cells, one per load",
]


def read_netlist(path):
    """Cells of a flat synthesized netlist: name to (master, connections)."""
    text = open(path).read()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        raise ValueError(f"{path}: expected one flat module")
    cells = {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[name.lstrip("\\")] = (master, connections)
    return cells


def read_layout(path):
    """Components of a DEF (name to master) and the (cell, pin) pairs of each net."""
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        components[name.replace("\\", "")] = master
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: read {len(components)} of {section.group(1)} components")
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        head = entry.split("+", 1)[0]
        nets.append([(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    return components, nets


def chain_ends(level, buffers, components, nets, classes):
    """What each buffer's chain reaches: the scan enable, or a feedthrough bus.

    A chain joins buffers from output (Y) to input (A). It reaches the scan enable when one of its nets
    carries the scan_en port, and a feedthrough when one carries a lane's bus port or, at the top, a pin of a
    partition."""
    links = collections.defaultdict(set)
    ends = collections.defaultdict(set)
    for net in nets:
        kinds = set()
        for cell, pin in net:
            if cell == "PIN" and pin == "scan_en":
                kinds.add("scan")
            elif level == "bin_lane" and cell == "PIN" and re.match(LANE_BUS_PORTS, pin):
                kinds.add("feedthrough")
            elif level == "aare_bin" and cell != "PIN" and components[cell] in ("bin_lane", "bin_compactor"):
                kinds.add("feedthrough")
        drivers = [cell for cell, pin in net if cell in buffers and pin == "Y"]
        loads = [cell for cell, pin in net if cell in buffers and pin == "A"]
        for cell in drivers + loads:
            ends[cell] |= kinds
        for driver in drivers:
            links[driver] |= set(loads)
            for load in loads:
                links[load].add(driver)
    reached = {}
    for start in buffers:
        if start in reached:
            continue
        chain, stack = {start}, [start]
        while stack:
            for other in links[stack.pop()] - chain:
                chain.add(other)
                stack.append(other)
        kinds = set().union(*(ends[cell] for cell in chain))
        reached.update((cell, kinds) for cell in chain)
    return reached


def added_cause(name, master, synthesized, reached, classes):
    cause = next((cause for pattern, cause in NAMED_CAUSES if re.fullmatch(pattern, name)), None)
    if cause == "timing repair buffers" and "scan" in reached[name]:
        return "scan-enable buffer trees"
    if cause == "timing repair buffers" and "feedthrough" in reached[name]:
        return "feedthrough repeaters"
    if cause:
        return cause

    # A tie cell for a single load, and a buffer put behind a tie that is far from its load, are named
    # after that load.
    load = re.fullmatch(r"(.+)_\d+", name)
    if load and load.group(1) in synthesized and (classes[master] in TIES or master.startswith("BUF")):
        return "tie cells, one per load"
    return "unclassified: " + re.sub(r"\d+", "N", name) + " (" + re.sub(r"x.*", "", master) + ")"


def count_level(build, level, classes):
    synthesized = read_netlist(os.path.join(build, level, "synth", level + ".v"))
    components, nets = read_layout(os.path.join(build, LEVELS[level]))
    for master in set(components.values()) | {master for master, _ in synthesized.values()}:
        if master not in classes:
            raise ValueError(f"{level}: {master} is in no LEF")

    physical = ("CORE SPACER", "CORE WELLTAP", "BLOCK")
    synthesized_cells = {name: master for name, (master, _) in synthesized.items() if classes[master] != "BLOCK"}
    placed = {name: master for name, master in components.items() if classes[master] not in physical}
    spares = {name: master for name, master in placed.items() if name.startswith("spare_")}
    placed = {name: master for name, master in placed.items() if name not in spares}
    counts = collections.Counter(synthesized=len(synthesized_cells), placed=len(placed))
    counts["spare ties"] = sum(1 for master in spares.values() if classes[master] in TIES)
    counts["spare cells"] = len(spares) - counts["spare ties"]

    added = [name for name in placed if name not in synthesized_cells]
    buffers = {name for name in added if re.fullmatch(CHAIN_NAMES, name)}
    reached = chain_ends(level, buffers, components, nets, classes)
    for name in added:
        counts[added_cause(name, placed[name], synthesized, reached, classes)] += 1

    # Scan stitching takes out the cells that drove the scan outputs, and the tie repair takes out the ties
    # that it replaces with one per load. The repair commands remove the rest as they rebuild logic.
    for name, master in synthesized_cells.items():
        if name in placed:
            continue
        if re.search(r"\.\w+\(scan_out\[", synthesized[name][1]):
            counts["scan stitching, scan-out drivers removed"] -= 1
        elif classes[master] in TIES:
            counts["tie cells, one per load"] -= 1
        else:
            counts["timing repair, synthesized logic removed"] -= 1

    growth = sum(value for key, value in counts.items() if key in CAUSES or key.startswith("unclassified"))
    if growth != len(placed) - len(synthesized_cells):
        raise ValueError(f"{level}: the causes add up to {growth}, not to the growth of "
                         f"{len(placed) - len(synthesized_cells)}")

    # Changes that keep the count, and the cells that the count leaves out
    kept = [name for name in synthesized_cells if name in placed]
    counts["scan flops swapped in"] = sum(1 for name in kept if synthesized_cells[name].startswith("DFF")
                                          and placed[name].startswith("SDF"))
    counts["resized"] = sum(1 for name in kept if synthesized_cells[name] != placed[name]) \
        - counts["scan flops swapped in"]
    counts["SLVT placed"] = sum(1 for master in placed.values() if master.endswith("_SL"))
    counts["SLVT synthesized"] = sum(1 for master in synthesized_cells.values() if master.endswith("_SL"))
    for name, master in components.items():
        if classes[master] == "CORE SPACER":
            counts["fill and decap"] += 1
        elif classes[master] == "CORE WELLTAP":
            counts["end caps" if name.startswith("PHY_EDGE_ROW") else "tap cells"] += 1
    return counts


def print_table(title, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for label, values in [("", HEADINGS)] + rows:
        print(f"   * - {label}".rstrip())
        for value in values:
            print(f"     - {value}")
    print()


def main():
    build, lefs = sys.argv[1], sys.argv[2:]
    _, classes = read_lef_sizes(lefs)
    columns = [count_level(build, level, classes) for level in LEVELS]
    chip = collections.Counter()
    for level, counts in zip(LEVELS, columns):
        for key, value in counts.items():
            chip[key] += CHIP[level] * value
    columns.append(chip)

    def row(label, key, signed=False):
        return (label, [f"{counts[key]:+,}" if signed and counts[key] else f"{counts[key]:,}" for counts in columns])

    def share(label, part, whole):
        return (label, [f"{100.0 * counts[part] / counts[whole]:.1f}%" for counts in columns])

    for counts in columns:
        counts["growth"] = counts["placed"] - counts["synthesized"]
    unclassified = sorted({key for counts in columns for key in counts if key.startswith("unclassified")})

    print(f".. Written by scripts/cell_counts.py (make cell-counts) from the netlists and DEFs in {build}/")
    print()
    print("Placed cells are the standard cells of the final layout less fill, decap, tap cells, end caps and")
    print("spare cells, which are counted apart with their tie cells.")
    print("Memories and partitions are not counted, and the chip counts the lane four times.")
    print()
    print_table("Cells by level", [
        row("synthesized", "synthesized"), row("placed", "placed"), row("growth", "growth", True),
        share("SLVT share, synthesized", "SLVT synthesized", "synthesized"),
        share("SLVT share, placed", "SLVT placed", "placed")])
    print_table("Spare cells, apart from the placed cells", [
        row("spare cells", "spare cells"), row("their tie cells", "spare ties"),
        share("spare cells, share of the placed cells", "spare cells", "placed")])
    print_table("Growth from synthesis to the final layout, by cause",
                [row(cause, cause, True) for cause in CAUSES + unclassified] + [row("total", "growth", True)])
    print_table("Changes that keep the count, and physical-only cells, which the counts leave out", [
        row("cells resized or given another threshold voltage", "resized"),
        row("flops swapped for scan flops", "scan flops swapped in"),
        row("tap cells", "tap cells"), row("end caps", "end caps"), row("fill and decap cells", "fill and decap")])
    return 0


if __name__ == "__main__":
    sys.exit(main())
