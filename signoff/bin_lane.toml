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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
