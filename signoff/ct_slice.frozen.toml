design = "design.json"

[files]
synth = "build/synth/ct_slice.v"
def = "build/layout/ct_slice.def"
gds = "build/layout/ct_slice.gds"
