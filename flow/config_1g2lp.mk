# Release 1.3, the 1.2 GHz part's second base: the release 1.2 base's settings, with a clock gate on
# each macro clock pin.
include flow/config_1g2s.mk
