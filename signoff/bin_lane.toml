# Binning lane, hardened once and placed four times
include = "signoff/bin_lane.limits.toml"
design = "designs/bin_lane.json"

[files]
synth = "build/bin_lane/synth/bin_lane.v"
def = "build/bin_lane/6_final.def"
gds = "build/bin_lane/views/bin_lane.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bin_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_lane_shift.sdc"]

# Port budgets of the functional mode, from the bus plan's partition budgets
[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.020, 0.469]
output_ns = [-0.040, 0.511]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Lane 0 drives its status over the compactor to the pass controller.
[[timing.port]]
name = "sbc_*"
modes = ["func"]
input_ns = [0.020, 0.469]
output_ns = [-0.040, 0.511]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 12

[[timing.port]]
name = "rb*"
modes = ["func"]
input_ns = [0.020, 0.469]
output_ns = [-0.040, 0.511]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Scan inputs and outputs, whose long runs through the top's repeaters hold them (bus plan, Partition budgets)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.040, 0.667]
output_ns = [-0.040, 0.297]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.040, 2.0]
output_ns = [-0.040, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.020, 0.667]
output_ns = [0.0, 0.297]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Clock, reset tap and scan on the west edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.667]
output_ns = [-0.040, 0.297]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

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
  "rtl/cmp_header_queue.sv", "rtl/cmp_pass_control.sv", "rtl/cmp_queue.sv", "rtl/cmp_scan.sv",
  "rtl/cmp_scatter_slice.sv", "rtl/bin_compactor.sv", "rtl/top_input_queue.sv", "rtl/top_pass_control.sv",
  "rtl/top_port_stage.sv", "rtl/top_registers.sv", "rtl/top_reset_pin.sv", "rtl/top_reset_tap.sv",
  "rtl/aare_bin.sv", "tb/aare_ref_pkg.sv", "tb/aare_entry_tb.sv"
]
plusargs = ["+test=entry_steps"]

# Pass-end headers under held ready and the scatter rate at the top's ports, beside the locked top-level
# bench. Its closed_paths run, which measures the binning rate on closed paths, is left to scripts/run_bench.sh.
[[extra_bench]]
top = "aare_port_tb"
files = [
  "rtl/cmp_header_queue.sv", "rtl/cmp_pass_control.sv", "rtl/cmp_queue.sv", "rtl/cmp_scan.sv",
  "rtl/cmp_scatter_slice.sv", "rtl/bin_compactor.sv", "rtl/top_input_queue.sv", "rtl/top_pass_control.sv",
  "rtl/top_port_stage.sv", "rtl/top_registers.sv", "rtl/top_reset_pin.sv", "rtl/top_reset_tap.sv",
  "rtl/aare_bin.sv", "tb/aare_ref_pkg.sv", "tb/aare_port_tb.sv"
]
plusargs = ["+test=pass_end_wait", "+test=scatter_steady +seed=1", "+test=scatter_steady +seed=2"]

# The lane alone, for its stopped flag and its scatter across a change of store, which the top's ports don't
# show, and for rows that reach the window from beside it. A bench may not override a parameter, so the sign-off runs it with the default walkers, and
# scripts/run_bench.sh also with three.
[[extra_bench]]
top = "bin_lane_tb"
files = ["tb/aare_ref_pkg.sv", "tb/bin_lane_tb.sv"]
plusargs = ["+test=stopped_hold", "+test=scatter_steady", "+test=side_rows"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "static"
modes = ["func", "shift"]
from = ["lane_id"]
reason = "the top ties each lane's index to a constant, so it never switches, in shift as in the functional mode"

# Slots of the buses that the interface gives no use in a lane
[[allow]]
what = "unread_input"
names = [
  "rb_in[201]", "rb_in[202]", "rb_in[203]", "rb_in[204]", "rb_in[205]", "rb_in[206]", "rb_in[207]",
  "rb_in[208]", "rb_in[209]", "rb_in[210]", "rb_in[211]", "rb_in[212]", "rb_in[213]", "rb_in[214]",
  "rb_in[215]", "rb_in[216]", "rb_in[217]", "rb_in[218]", "rb_in[219]", "rb_in[220]", "rb_in[221]",
  "rb_in[222]", "rb_in[223]", "rb_in[224]", "rb_in[225]", "rb_in[226]", "rb_in[227]", "rb_in[228]",
  "rb_in[229]", "rb_in[230]", "rb_in[231]", "rb_in[232]", "rb_in[233]", "rb_in[234]", "rb_in[235]",
  "rb_in[236]", "rb_in[237]", "rb_in[238]", "rb_in[239]", "rb_in[240]", "rb_in[241]", "rb_in[242]",
  "rb_in[243]", "rb_in[244]", "rb_in[245]", "rb_in[246]", "rb_in[247]", "rb_in[248]", "rb_in[249]",
  "rb_in[250]", "rb_in[251]", "rb_in[252]", "rb_in[253]", "rb_in[254]", "rb_in[255]", "rb_in[256]",
  "rb_in[257]", "rb_in[258]", "rb_in[259]", "rb_in[260]", "rb_in[261]", "rb_in[262]", "rb_in[263]",
  "rb_in[264]", "rb_in[265]", "rb_in[266]", "rb_in[267]", "sbc_in[24]", "sbc_in[25]", "sbc_in[26]",
  "sbc_in[27]", "sbc_in[28]", "sbc_in[29]", "sbc_in[30]", "sbc_in[31]"
]
reason = "a southbound bus moves slot i of the lane above into slot i + 1, so slot 3 of rb_in and sbc_in ends in the lane"

[[allow]]
what = "constant_output"
names = ["rbc_out[3]"]
reason = "a northbound bus takes slot 0 and passes slot i + 1 on as slot i, so slot 3 of rbc_out leaves at 0"

# Fault of the project's floorplan check, on the placed layout at which CI runs it
[[fault]]
name = "lane_pin_wrong_side"
build = "sh tests/faults/partition_pin_wrong_side.sh bin_lane"
command = "make bin_lane-check"
says = "clk is not on the east edge"
needs = ["build/bin_lane/2_3_resize.odb", "build/bin_lane/2_3_resize.def"]
