# Release 1.4, the 8-way derivative: the second base's settings in an outline of its own.
include flow/config_1g2lp.mk

# OUTLINE
# The first clean routed pass, on the plan's 250.72 x 167.13 um, held 22,509 um2 of cells, taps, spares
# and macros (fill and decap aside), 53.7%. At 54% that is a core of 41,763 um2, 250.29 x 166.86 um at
# 1.5:1 on the site and row grid. The outline is fixed from here on.
CORE_SIZE = 250.29 166.86

# PINS
# The west pins close up to seven M4 tracks, so that all of them face the band below way 0.
export WEST_PIN_PITCH_UM = 0.336
