include = "signoff/ct_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ct_slice.v"
def = "build/layout/ct_slice.def"
gds = "build/layout/ct_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ct_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ct_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"
