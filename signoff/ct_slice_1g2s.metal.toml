design = "$build/metal/design.json"

[files]
synth = "$build/metal/synth/ct_slice.v"
def = "$build/metal/layout/ct_slice.def"
gds = "$build/metal/layout/ct_slice.gds"

# BASE LAYERS
# The change is made in metal alone on the base's final database. Its rerouted nets lie on M1 to M7
# and the vias between them, old wiring included, so V7 and up stay as the base has them.
[frozen]
start = "$build/layout/ct_slice.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

