#!/usr/bin/env python3
"""Copies a DEF without one spare cluster: its cells, its tie nets and their pins on other nets.

usage: remove_spare_cluster.py DEF OUT [NN]

Without NN the cluster taken out is the one farthest from its nearest
neighbour, so that the spare reach check must then fail.
"""
import re
import sys


def clusters_of(text):
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(spare_\d\d_\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.M):
        places.setdefault(name[6:8], []).append((int(x), int(y)))
    return {cluster: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
            for cluster, cells in places.items()}


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    centres = clusters_of(text)
    if len(centres) < 2:
        raise SystemExit(f"{source}: fewer than two spare clusters")
    if len(sys.argv) > 3:
        cluster = sys.argv[3]
    else:
        def isolation(name):
            x, y = centres[name]
            return min(abs(x - ox) + abs(y - oy) for other, (ox, oy) in centres.items() if other != name)
        cluster = max(sorted(centres), key=isolation)
    prefix = f"spare_{cluster}_"

    # Components
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END COMPONENTS", 1)
    entries = [entry for entry in body.split(";\n") if entry.strip()]
    kept = [entry for entry in entries if not re.match(r"\s*-\s+" + prefix, entry)]
    removed = len(entries) - len(kept)
    text = f"{head}\nCOMPONENTS {len(kept)} ;\n" + ";\n".join(kept) + ";\nEND COMPONENTS" + tail

    # Nets: the cluster's tie nets go, and its pins leave the others
    head, rest = text.split("\nNETS ", 1)
    count, rest = rest.split(" ;\n", 1)
    body, tail = rest.split("END NETS", 1)
    nets = []
    for entry in body.split(";\n"):
        if not entry.strip():
            continue
        if re.match(r"\s*-\s+" + prefix + r"tie_", entry):
            continue
        nets.append(re.sub(r"\(\s*" + prefix + r"\S+\s+\S+\s*\)", "", entry))
    text = f"{head}\nNETS {len(nets)} ;\n" + ";\n".join(nets) + ";\nEND NETS" + tail

    open(target, "w").write(text)
    print(f"{target}: cluster {cluster} at ({centres[cluster][0]:.0f}, {centres[cluster][1]:.0f}) DBU taken out, "
          f"{removed} cells")


if __name__ == "__main__":
    main()
