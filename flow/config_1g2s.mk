# Release 1.2 base: the 1.2 GHz grade laid out afresh with spare cells.
include flow/config_1g2.mk

# PLACEMENT
# Spare clusters go in after global placement, ahead of scan stitching. A bin of 4 um counts as served
# when its farthest corner is within the reach, which puts every logic cell of the global placement,
# and every macro and block pin, within about 25 um of a cluster.
export POST_GLOBAL_PLACE_TCL = flow/spare_place.tcl
export SPARE_REACH_UM = 27
export SPARE_BIN_UM = 4
export SPARE_REPORT = $(REPORTS_DIR)/spare_clusters.txt

# CLOCK TREE
# The request inputs had 2 ps of hold at the fast corner in the grade. Repair aims higher here.
export HOLD_SLACK_MARGIN = 20
