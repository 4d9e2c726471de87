# Release 1.4, the 8-way derivative: the second base's settings in an outline of its own.
include flow/config_1g2lp.mk

# OUTLINE
# The plan's first outline: 18 macros of 17,486 um2 and about 5,150 um2 of cells, taps and spares at
# 54% over 1.5:1, on the site and row grid.
CORE_SIZE = 250.72 167.13

# PINS
# The west pins close up to seven M4 tracks, so that all of them face the band below way 0.
export WEST_PIN_PITCH_UM = 0.336
