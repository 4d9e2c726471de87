design = "build/eco/design.json"

[files]
synth = "build/eco/synth/ct_slice.v"
def = "build/eco/layout/ct_slice.def"
gds = "build/eco/layout/ct_slice.gds"

# FROZEN LAYOUT
# Gate names come from the frozen synthesis, which the flow repeats exactly.
[frozen]
start = "build/layout/ct_slice.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["_36927_", "_36971_", "_36972_", "_36974_", "_36988_", "_37014_", "_37015_", "_37065_", "_37066_",
          "_37096_", "_37102_", "_37107_", "_37109_", "rebuffer3662", "remap5700", "remap5711", "remap5712",
          "remap6038", "remap6039"]
reason = "the old quota decision's gates and the repair cells on them, which the changed logic replaces"

# ECO SIZE
# The patch brings about 110 gates and 70 inverters and ties into the select stage. Repair to the
# setup margin may add as many buffers again, and every frozen cell is held in place.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
