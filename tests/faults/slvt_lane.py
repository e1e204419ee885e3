# Plants a deliberate fault for the sign-off's fault check: every regular-threshold cell of the lane's final
# layout becomes its SLVT flavour, which takes the lane and the chip over the SLVT limit.
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/bin_lane/bin_lane.def"
text = open(path).read()
section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"{path}: no COMPONENTS section")
body, swapped = re.subn(r"(^\s*-\s+\S+\s+\S+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", section.group(0), flags=re.M)
if not swapped:
    sys.exit(f"{path}: no regular-threshold cell to swap")
with open(path + ".fault", "w") as out:
    out.write(text[:section.start()] + body + text[section.end():])
os.replace(path + ".fault", path)
print(f"{path}: {swapped} cells swapped to SLVT")
