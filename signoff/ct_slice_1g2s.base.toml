design = "$build/design.json"

[files]
synth = "$build/synth/ct_slice.v"
def = "$build/layout/ct_slice.def"
gds = "$build/layout/ct_slice.gds"

# GRADE OUTLINE AND PINS
# The base is a fresh layout of the grade's sources. Macros and cells may move.
[frozen]
start = "build/1g2/layout/ct_slice.def"
keep = ["outline", "pins", "pin_order"]
