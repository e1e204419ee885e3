#!/usr/bin/env python3
"""Worst scan_en paths to the SE pins in each level's sign-off of the shift mode.

scan_enable_signoff.py LEVEL=FOLDER ...  reads FOLDER/timing/shift/SS/sta.tsv (setup) and
FOLDER/timing/shift/FF/sta.tsv (hold) of each sign-off out folder and prints, per level, the SE pins that
scan_en reaches and their worst setup and hold slack. It fails on a level where no such path is timed.
"""
import sys


def scan_enable_slacks(path, check):
    slacks = []
    with open(path) as lines:
        for line in lines:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"scan_enable_signoff: {path}: unparsed line: {line.rstrip()}")
            if fields[2] != check:
                continue
            endpoint, startpoint = fields[5], fields[6]
            if startpoint == "scan_en" and endpoint.endswith("/SE"):
                slacks.append(float(fields[4]))
    return slacks


def main(arguments):
    if not arguments:
        sys.exit("usage: scan_enable_signoff.py LEVEL=FOLDER ...")
    failed = False
    print(f"{'level':16} {'SE pins':>8} {'setup SS ns':>12} {'hold FF ns':>12}")
    for argument in arguments:
        level, folder = argument.split("=", 1)
        setup = scan_enable_slacks(f"{folder}/timing/shift/SS/sta.tsv", "setup")
        hold = scan_enable_slacks(f"{folder}/timing/shift/FF/sta.tsv", "hold")
        if not setup or not hold:
            print(f"{level:16} scan_en reaches no SE pin in the sign-off's shift mode")
            failed = True
            continue
        print(f"{level:16} {len(setup):8d} {min(setup):12.3f} {min(hold):12.3f}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv[1:])
