design = "$build/metal/design.json"

[files]
synth = "$build/metal/synth/ct_slice.v"
def = "$build/metal/layout/ct_slice.def"
gds = "$build/metal/layout/ct_slice.gds"

# BASE LAYERS
# The change is made in metal alone on the base's final database.
[frozen]
start = "$build/layout/ct_slice.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
