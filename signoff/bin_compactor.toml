# Compactor partition
include = "signoff/bin_compactor.limits.toml"
design = "designs/bin_compactor.json"

[files]
synth = "build/bin_compactor/synth/bin_compactor.v"
def = "build/bin_compactor/6_final.def"
gds = "build/bin_compactor/views/bin_compactor.gds"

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

# Record timing of entering segments at the top's ports. It stands apart from the top-level bench because
# that bench is locked and already has the twelve runs that a bench may have.
[[extra_bench]]
top = "aare_entry_tb"
files = [
  "rtl/lane_arbiter.sv", "rtl/lane_bank.sv", "rtl/lane_queue.sv", "rtl/lane_readout.sv", "rtl/lane_recip.sv",
  "rtl/lane_row.sv", "rtl/lane_setup.sv", "rtl/lane_walker.sv", "rtl/bin_lane.sv", "rtl/top_input_queue.sv",
  "rtl/top_pass_control.sv", "rtl/top_port_stage.sv", "rtl/top_registers.sv", "rtl/top_reset_pin.sv",
  "rtl/top_reset_tap.sv", "rtl/aare_bin.sv", "tb/aare_ref_pkg.sv", "tb/aare_entry_tb.sv"
]
plusargs = ["+test=entry_steps"]

# Pass-end headers under held ready and the scatter rate at the top's ports, beside the locked top-level
# bench. Its closed_paths run, which measures the binning rate on closed paths, is left to scripts/run_bench.sh.
[[extra_bench]]
top = "aare_port_tb"
files = [
  "rtl/lane_arbiter.sv", "rtl/lane_bank.sv", "rtl/lane_queue.sv", "rtl/lane_readout.sv", "rtl/lane_recip.sv",
  "rtl/lane_row.sv", "rtl/lane_setup.sv", "rtl/lane_walker.sv", "rtl/bin_lane.sv", "rtl/top_input_queue.sv",
  "rtl/top_pass_control.sv", "rtl/top_port_stage.sv", "rtl/top_registers.sv", "rtl/top_reset_pin.sv",
  "rtl/top_reset_tap.sv", "rtl/aare_bin.sv", "tb/aare_ref_pkg.sv", "tb/aare_port_tb.sv"
]
plusargs = ["+test=pass_end_wait", "+test=scatter_steady +seed=1", "+test=scatter_steady +seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["ctl_height_m1"]
reason = "the lanes send no tiles for rows outside the window, so the scan needs only its width"

# Fault of the project's floorplan check, on the placed layout at which CI runs it
[[fault]]
name = "compactor_pin_wrong_side"
build = "sh tests/faults/partition_pin_wrong_side.sh bin_compactor"
command = "make bin_compactor-check"
says = "clk is not on the east edge"
needs = ["build/bin_compactor/2_3_resize.odb", "build/bin_compactor/2_3_resize.def"]
