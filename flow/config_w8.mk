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

# SPARES
# The tree's buffers come after the spare clusters. In the closure run (r21) a leaf buffer came 28.3 um
# from the nearest cluster with bins served at 26 um, and the root buffer 29.9 um with bins at 25 um.
# Each tree buffer farther than 24 um from every cluster now moves towards the nearest one.
export SPARE_CLOCK_REACH_UM = 24

# CLOSURE
# After routing, the hold repair at global route padded the 256x64 read paths, which end at the age-key
# registers that the epoch registers also reach by a short path: 39.5 ps of hold buffers lay on the worst
# of them, which closed at +10.0 ps (flow) and +11.9 ps (sign-off, r20). The repairs now keep 25 ps of
# setup in hand, 3% of the period, so that hold is mended where setup can pay for it (run r21).
export SETUP_SLACK_MARGIN = 25

# MACRO FEEDS
# In r20 a feed buffer took 39 to 57 ps from its tree net to the gate's clock input, 40 ps and 0.25 ps/um
# of wire, not the 20 ps of the first pick; a single buffer from the level-two nets brought the 256x64
# pins 17 to 49 ps ahead, and the level-one net lay 83 to 90 um from the gates of ways 0 and 1. The
# first pick counts 40 ps a buffer out to 100 um, a feed may pass a second buffer beside the gate, and
# the eight best picks are timed (run r21).
export MACRO_FEED_STAGES = 2
export MACRO_FEED_DELAY_PS = 40
export MACRO_FEED_REACH_UM = 100
export MACRO_FEED_TIMED = 8
