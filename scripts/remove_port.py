#!/usr/bin/env python3
"""Copy of a flat netlist with one port taken off its module, its net kept as a wire.

usage: remove_port.py PORT NETLIST OUT
"""
import re
import sys

port, source, target = sys.argv[1:]
text = open(source).read()

header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"{source}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\3" + port + ";", text)
if count != 1:
    sys.exit(f"{source}: {count} declarations of port {port}")

with open(target, "w") as out:
    out.write(text)
