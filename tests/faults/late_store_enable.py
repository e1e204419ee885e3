# Plants a deliberate fault for the sign-off's fault check: two more register stages on the enables of
# every record store in the lane's final netlist, so that the first record comes two cycles later.
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/bin_lane/views/bin_lane.v"
text = open(path).read()
module = re.search(r"^module bin_lane\b.*?^endmodule", text, re.M | re.S)
if not module:
    sys.exit(f"{path}: no module bin_lane")
stores = list(re.finditer(r"^ fakeram_256x64 (\S+) +\((.*?)\);$", module.group(0), re.M | re.S))
if not stores:
    sys.exit(f"{path}: no record store macro")

body = module.group(0)
wires = []
stages = []
for number, store in reversed(list(enumerate(stores))):
    pins = store.group(2)
    clock = re.search(r"\.clk\(([^()]*)\)", pins).group(1).strip()
    for pin in ("ce_in", "we_in"):
        driver = re.search(rf"\.{pin}\(([^()]*)\)", pins).group(1)
        first = f"fault_{pin}_{number}_first"
        second = f"fault_{pin}_{number}_second"
        wires += [first, second]
        stages.append(f" DFFHQNx1_ASAP7_75t_R fault_{pin}_{number}_stage1 (.CLK({clock} ), .D({driver}), .QN({first}));")
        stages.append(f" DFFHQNx1_ASAP7_75t_R fault_{pin}_{number}_stage2 (.CLK({clock} ), .D({first}), .QN({second}));")
        pins = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({second})", pins)
    start = store.start(2)
    body = body[:start] + pins + body[store.end(2):]

header = body.index(";") + 1
body = body[:header] + "\n" + "".join(f" wire {name};\n" for name in wires) + body[header:]
body = body.replace("\nendmodule", "\n" + "\n".join(stages) + "\nendmodule")
with open(path + ".fault", "w") as out:
    out.write(text[:module.start()] + body + text[module.end():])
os.replace(path + ".fault", path)
