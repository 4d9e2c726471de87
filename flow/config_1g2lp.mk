# Release 1.3, the 1.2 GHz part's second base: the release 1.2 base's settings, with a clock gate on
# each macro clock pin.
include flow/config_1g2s.mk

# PLACEMENT
# The release 1.2 spare plan, with bins served at 26 um. At 27 um a clock leaf buffer, placed after the
# clusters, came 27.9 um from the nearest one.
export SPARE_REACH_UM = 26

# REPAIR
# Sign-off's extraction read 327 ps of slew on three scan enable pins against the 320 ps limit, where
# the flow's estimate had them within it. Slews are repaired to 10% below the limits.
export SLEW_MARGIN = 10

# The timer sees the scan-enable tree as ideal while scan_en is held by case analysis, so a run with the
# APB side's patch met the flow's slew rules there and failed sign-off's on 23 SE pins (338 ps against
# 320 ps), where the same layout read 344 ps in the flow with scan_en free. The tree is repaired once
# more with scan_en free after the clock tree (flow/macro_gates_cts.tcl).
export SCAN_ENABLE_REPAIR = 1

# CLOCK TREE
# Each macro clock gate stands at its macro's clock pin and drives it through a buffer there. A macro is
# scheduled by moving its gate's clock input to an earlier net of the tree.
export PRE_CTS_TCL = flow/macro_gates.tcl
export POST_CTS_TCL = flow/macro_gates_cts.tcl

# The request inputs had 5.4 ps of hold at FF in sign-off with the repair margin alone, against the
# release 1.2 base's 8.7 ps. Their hold is repaired 10 ps further.
export REQUEST_HOLD_EXTRA_PS = 10
