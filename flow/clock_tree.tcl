# CLOCK WIRES
# Clock nets are estimated as M5 wires, the lowest layer they are routed on. The platform's value
# (about 51 ohm/um) is more than twice M5's and makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5
