# Plants a deliberate fault for the sign-off's fault check: the scan input of the top's register
# u_registers.reg_ack is tied low in the top's final netlist, which breaks the chain through it.
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/aare_bin/aare_bin.v"
text = open(path).read()
cell = re.search(r"^ SDFH\S+ \\u_registers\.reg_ack\S* +\((.*?)\);$", text, re.M | re.S)
if not cell:
    sys.exit(f"{path}: no scan flop u_registers.reg_ack")
body = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", cell.group(1))
if body == cell.group(1):
    sys.exit(f"{path}: u_registers.reg_ack has no scan input to break")
with open(path + ".fault", "w") as out:
    out.write(text[:cell.start(1)] + body + text[cell.end(1):])
os.replace(path + ".fault", path)
