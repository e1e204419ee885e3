# Top level: four lanes and the compactor as hardened blocks
include = "signoff/aare_bin.limits.toml"
design = "designs/aare_bin.json"
patience = 4

[files]
synth = "build/aare_bin/synth/aare_bin.v"
def = "build/aare_bin/9_final.def"
gds = "build/aare_bin/views/aare_bin.gds"

[[macro]]
name = "bin_lane"
lef = "build/bin_lane/views/bin_lane.lef"
gds = "build/bin_lane/views/bin_lane.gds"
lib = { slow = "build/bin_lane/views/bin_lane_SS.lib", typical = "build/bin_lane/views/bin_lane_TT.lib", fast = "build/bin_lane/views/bin_lane_FF.lib" }
report = "build/signoff_bin_lane/report.json"

[[macro]]
name = "bin_compactor"
lef = "build/bin_compactor/views/bin_compactor.lef"
gds = "build/bin_compactor/views/bin_compactor.gds"
lib = { slow = "build/bin_compactor/views/bin_compactor_SS.lib", typical = "build/bin_compactor/views/bin_compactor_TT.lib", fast = "build/bin_compactor/views/bin_compactor_FF.lib" }
report = "build/signoff_bin_compactor/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/aare_bin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aare_bin_shift.sdc"]

# Record timing of entering segments at the top's ports. It stands apart from the top-level bench because
# that bench is locked and already has the twelve runs that a bench may have.
[[extra_bench]]
top = "aare_entry_tb"
files = [
  "tb/aare_ref_pkg.sv", "tb/aare_entry_tb.sv"
]
plusargs = ["+test=entry_steps"]

# Pass-end headers under held ready and the scatter rate at the top's ports, beside the locked top-level
# bench. Its closed_paths run, which measures the binning rate on closed paths, is left to scripts/run_bench.sh.
[[extra_bench]]
top = "aare_port_tb"
files = [
  "tb/aare_ref_pkg.sv", "tb/aare_port_tb.sv"
]
plusargs = ["+test=pass_end_wait", "+test=scatter_steady +seed=1", "+test=scatter_steady +seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The functional mode cuts setup on the scan inputs, which makes them asynchronous there
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_compactor.scan_in", "u_lane*.scan_in"]
reason = "the partitions' scan chain inputs: while scan_en is low no register takes them, as the scan proof shows on the final netlists, so the functional mode times them for hold alone; the shift mode times them as synchronous inputs"

# The register port is 32 bits wide, and no register holds a bit above 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map uses bits 15:0 of reg_wdata at most; the port keeps the 32-bit width of the interface"

# Faults of the project's own checks. The copy of the build holds only the built files that a check reads,
# so make takes them as built (-o) and does not walk back through the flow that made them.
[[fault]]
name = "slow_broadcast_flight"
build = "sh tests/faults/slow_broadcast_flight.sh"
command = "make aare_bin-flat -o build/aare_bin/9_final.odb -o build/aare_bin/aare_bin_func.sdc -o build/aare_bin/aare_bin_shift.sdc -o build/bin_lane/views/bin_lane_TT.lib -o build/bin_compactor/views/bin_compactor_TT.lib"
says = "1 flight sides missed or unconstrained"
needs = ["build/aare_bin/aare_bin.v", "build/aare_bin/aare_bin_SS.spef", "build/aare_bin/aare_bin_FF.spef",
  "build/bin_lane/views/bin_lane.v", "build/bin_lane/views/bin_lane_SS.spef", "build/bin_lane/views/bin_lane_FF.spef",
  "build/bin_compactor/views/bin_compactor.v", "build/bin_compactor/views/bin_compactor_SS.spef",
  "build/bin_compactor/views/bin_compactor_FF.spef"]
release = true

[[fault]]
name = "top_pin_wrong_side"
build = "sh tests/faults/top_pin_wrong_side.sh"
command = "make aare_bin-check -o build/aare_bin/9_final.odb"
says = "port rst_n is not on the south edge"
needs = ["build/aare_bin/9_final.def"]

[[fault]]
name = "broken_scan_link"
build = "python3 tests/faults/broken_scan_link.py"
command = "make scan-sim -o build/aare_bin/aare_bin.v -o build/bin_lane/views/bin_lane.v -o build/bin_compactor/views/bin_compactor.v"
says = "breaks after"
needs = ["build/aare_bin/aare_bin.v", "build/bin_lane/views/bin_lane.v", "build/bin_compactor/views/bin_compactor.v"]

[[fault]]
name = "register_without_reset"
build = "python3 tests/faults/register_without_reset.py"
command = "make xcheck -o build/aare_bin/aare_bin.v -o build/bin_lane/views/bin_lane.v -o build/bin_compactor/views/bin_compactor.v"
says = "reg_ack x"
needs = ["build/aare_bin/aare_bin.v", "build/bin_lane/views/bin_lane.v", "build/bin_compactor/views/bin_compactor.v"]

[[fault]]
name = "late_store_enable"
build = "python3 tests/faults/late_store_enable.py"
command = "make latency-netlist -o build/aare_bin/aare_bin.v -o build/bin_lane/views/bin_lane.v -o build/bin_compactor/views/bin_compactor.v"
says = "the bound is 13"
needs = ["build/aare_bin/aare_bin.v", "build/bin_lane/views/bin_lane.v", "build/bin_compactor/views/bin_compactor.v"]

[[fault]]
name = "slvt_lane"
build = "python3 tests/faults/slvt_lane.py"
command = "make slvt-share -o build/bin_lane/bin_lane.odb -o build/bin_compactor/bin_compactor.odb -o build/aare_bin/9_final.odb"
says = "bin_lane: SLVT share"
needs = ["build/bin_lane/bin_lane.def", "build/bin_compactor/bin_compactor.def", "build/aare_bin/9_final.def",
  "build/bin_lane/views/bin_lane.lef", "build/bin_compactor/views/bin_compactor.lef"]

[[fault]]
name = "slow_lane_path"
build = "sh tests/faults/slow_lane_path.sh"
command = "make aare_bin-flat -o build/aare_bin/9_final.odb -o build/aare_bin/aare_bin_func.sdc -o build/aare_bin/aare_bin_shift.sdc -o build/bin_lane/views/bin_lane_TT.lib -o build/bin_compactor/views/bin_compactor_TT.lib"
says = "1 whole-design sides missed"
needs = ["build/aare_bin/aare_bin.v", "build/aare_bin/aare_bin_SS.spef", "build/aare_bin/aare_bin_FF.spef",
  "build/bin_lane/views/bin_lane.v", "build/bin_lane/views/bin_lane_SS.spef", "build/bin_lane/views/bin_lane_FF.spef",
  "build/bin_compactor/views/bin_compactor.v", "build/bin_compactor/views/bin_compactor_SS.spef",
  "build/bin_compactor/views/bin_compactor_FF.spef"]
release = true
