#!/usr/bin/env python3
"""SLVT share of the placed cells of every level and of the chip, against the requirements' 25%.

usage: slvt_share.py BUILD LEF...

Placed cells are those of each level's final DEF less the blocks (memories
and partitions), the physical-only cells, which the LEF classes as CORE
SPACER (fill and decap) or CORE WELLTAP (taps and end caps), and the spare
cells (spare_*), as the cell counts and the final stage count them. The chip
is the top's own cells with four lanes and one compactor. Exits 1 when a
share is over the limit, or when a DEF or a master can't be read.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_top_floorplan import read_lef_sizes  # noqa: E402

LIMIT = 0.25
LEVELS = {"bin_lane": "bin_lane/bin_lane.def", "bin_compactor": "bin_compactor/bin_compactor.def",
          "aare_bin": "aare_bin/9_final.def"}
CHIP = {"bin_lane": 4, "bin_compactor": 1, "aare_bin": 1}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")


def count(path, classes):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: read {len(components)} of {section.group(1)} components")
    cells = slvt = 0
    for name, master in components:
        if master not in classes:
            raise ValueError(f"{path}: no LEF class for {master}")
        kind = classes[master]
        if kind.startswith("BLOCK") or kind in PHYSICAL or name.replace("\\", "").startswith("spare_"):
            continue
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            raise ValueError(f"{path}: {master} has no threshold flavour")
        cells += 1
        slvt += master.endswith("_SL")
    return cells, slvt


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    build = sys.argv[1]
    _, classes = read_lef_sizes(sys.argv[2:])
    failed = False
    chip_cells = chip_slvt = 0
    rows = []
    for level, path in LEVELS.items():
        try:
            cells, slvt = count(os.path.join(build, path), classes)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        rows.append((level, cells, slvt))
        chip_cells += CHIP[level] * cells
        chip_slvt += CHIP[level] * slvt
    if not failed:
        rows.append(("chip", chip_cells, chip_slvt))
    for level, cells, slvt in rows:
        share = slvt / cells if cells else 1.0
        verdict = "met" if cells and share <= LIMIT else "FAIL"
        print(f"{level:14s} SLVT {slvt:7d} of {cells:7d} placed cells, {100 * share:5.1f} % "
              f"(limit {100 * LIMIT:.0f} %): {verdict}")
        if verdict != "met":
            print(f"FAIL {level}: SLVT share {100 * share:.1f} % over {100 * LIMIT:.0f} %")
            failed = True
    print("slvt-share FAIL" if failed else "slvt-share PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
