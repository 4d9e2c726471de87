# The grade with the bench whose reset run has a longer watchdog, run with -D build=build/1g2/watchdog.
# It stands in for the grade's bench, gate simulation, coverage and mutant checks while that run is
# open, under a name of its own, so the open rows of the grade do not reach it.
include = ["signoff/ct_slice_1g2.toml"]
