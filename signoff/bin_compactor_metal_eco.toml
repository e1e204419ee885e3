# Compactor partition after the metal-only ECO rehearsal (eco/metal.mk) on the routed compactor of this build
include = "signoff/bin_compactor.limits.toml"
design = "designs/bin_compactor_metal_eco.json"

[files]
synth = "build/bin_compactor_metal_eco/synth/bin_compactor.v"
def = "build/bin_compactor_metal_eco/7_3_final.def"
gds = "build/bin_compactor_metal_eco/bin_compactor.gds"

# A metal-only change: the base's cells, fill included, stay where they are, and so do the pins and the
# outline. The spares that the ECO uses need no exception, since none is moved or resized.
[frozen]
start = "build/bin_compactor/6_final.def"
keep = ["base_layers", "pins", "outline"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The lanes' record stores, which the top-level testbench holds around the compactor
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bin_compactor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_compactor_shift.sdc"]

# Port budgets of the functional mode, from the bus plan's partition budgets
[[timing.port]]
name = "rb*"
modes = ["func"]
input_ns = [0.020, 0.469]
output_ns = [-0.040, 0.511]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Headers and list-write channels, to the top's port stages
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.020, 0.335]
output_ns = [-0.040, 0.546]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "lw*"
modes = ["func"]
input_ns = [0.020, 0.335]
output_ns = [-0.040, 0.546]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Commands from the pass controller
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.020, 0.335]
driver = "BUFx2_ASAP7_75t_R"

# Clock, reset tap, scan and status on the west edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.667]
output_ns = [-0.040, 0.297]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [-0.040, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["ctl_height_m1"]
reason = "the lanes send no tiles for rows outside the window, so the scan needs only its width"
