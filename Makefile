# Build targets for the ct_slice block. The stage targets come from the includes below.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ct_slice.toml

include tools/tools.mk
include flow/flow.mk
-include tb/bench.mk

.PHONY: ci model-test lock check-design early floorplan-check signoff clean

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# SIGN-OFF GROUPS USED IN CI
lock:
	$(SIGNOFF) lock

check-design:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

early: build/layout/placed.def
	$(SIGNOFF) run $(CONFIG) --early build/layout/placed.def

floorplan-check: build/layout/placed.def
	$(PYTHON) scripts/check_floorplan.py build/layout/placed.def

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) scripts/run_checks.py \
	  "model=make model-test" \
	  "lock=make lock" \
	  "function=make check-design" \
	  "place=make place" \
	  "floorplan=make floorplan-check" \
	  "equivalence=make eqcheck" \
	  "early=make early"

# FULL SIGN-OFF
signoff: gds handoff
	$(SIGNOFF) run $(CONFIG)

clean:
	rm -rf build/*
