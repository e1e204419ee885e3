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

[[mode]]
name = "func"
sdc = ["constraints/bin_compactor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bin_compactor_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
