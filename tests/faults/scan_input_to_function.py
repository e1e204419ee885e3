# Plants a fault for the scan proof's negative test: the data input of one functional register of a final
# netlist is taken from a scan input port, as a wrong stitch would do, and the copy is written elsewhere.
# usage: scan_input_to_function.py NETLIST OUT [REGISTER] [PORT]
import re
import sys

source, target = sys.argv[1:3]
register = sys.argv[3] if len(sys.argv) > 3 else "station_data[0]$_DFF_P_"
port = sys.argv[4] if len(sys.argv) > 4 else "scan_in[0]"

text = open(source).read()
cell = re.search(r"^ SDFH\S+ \\" + re.escape(register) + r" +\((.*?)\);$", text, re.M | re.S)
if not cell:
    sys.exit(f"{source}: no scan flop {register}")
body, count = re.subn(r"\.D\([^()]*\)", f".D({port})", cell.group(1))
if count != 1:
    sys.exit(f"{source}: {register} has {count} data inputs")

with open(target, "w") as out:
    out.write(text[:cell.start(1)] + body + text[cell.end(1):])
print(f"{target}: {register} takes its data input from {port}")
