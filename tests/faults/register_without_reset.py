# Plants a deliberate fault for the sign-off's fault check: the top's register u_registers.reg_ack takes
# its own output as its next state in the final netlist, so the reset never reaches it.
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/aare_bin/aare_bin.v"
text = open(path).read()
cell = re.search(r"^ SDFH\S+ \\u_registers\.reg_ack\S* +\((.*?)\);$", text, re.M | re.S)
if not cell:
    sys.exit(f"{path}: no register u_registers.reg_ack")
output = re.search(r"\.QN\(([^()]*)\)", cell.group(1))
body = re.sub(r"\.D\([^()]*\)", f".D({output.group(1)})", cell.group(1))
if body == cell.group(1):
    sys.exit(f"{path}: u_registers.reg_ack has no data input")
with open(path + ".fault", "w") as out:
    out.write(text[:cell.start(1)] + body + text[cell.end(1):])
os.replace(path + ".fault", path)
