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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The register port is 32 bits wide, and no register holds a bit above 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
  "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map uses bits 15:0 of reg_wdata at most; the port keeps the 32-bit width of the interface"
