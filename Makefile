# Build targets for the ct_slice block. The stage targets come from the includes below.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ct_slice.toml
SIGNOFF_FLAGS ?=

include eco/eco.mk
include tools/tools.mk
include flow/flow.mk
include eco/eco_layout.mk
include tb/bench.mk
include tools/bench_sim.mk
include tb/checks.mk

.PHONY: ci model-test lock check-design check-design-eco early floorplan-check final-floorplan-check signoff own-checks own-checks-eco clean

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# SIGN-OFF GROUPS USED IN CI
lock:
	$(SIGNOFF) lock

check-design:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

check-design-eco: eco-source
	$(SIGNOFF) run $(CONFIG) -D variant=eco --only lock,design,bench,coverage,mutants

early: build/layout/placed.def
	$(SIGNOFF) run $(CONFIG) --early build/layout/placed.def

floorplan-check: build/layout/placed.def
	$(PYTHON) scripts/check_floorplan.py build/layout/placed.def --scan build/layout/placed_scan_chains.txt

final-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_LAYOUT)/ct_slice.def

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) scripts/run_checks.py \
	  "model=make model-test" \
	  "lock=make lock" \
	  "function=make check-design" \
	  "function_eco=make check-design-eco" \
	  "place=make place" \
	  "floorplan=make floorplan-check" \
	  "equivalence=make equivalence" \
	  "early=make early"

# FULL SIGN-OFF
# The sign-off command judges the layout; the project's own checks cover what it does not measure.
# Both run to their end, and either failing fails the target.
own-checks:
	$(PYTHON) scripts/run_checks.py \
	  "scan_shift=make scan-shift" \
	  "reset_x=make reset-x" \
	  "vt_share=make vt-share" \
	  "floorplan=make final-floorplan-check"

# The ECO version's own checks run on its final netlist, with its RTL for the reset check.
own-checks-eco:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
	    RTL_FILES="$(ECO_RTL_FILES)"

signoff: gds eco-layout handoff
	@failed=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	$(SIGNOFF) run $(CONFIG) -D variant=eco $(SIGNOFF_FLAGS) || failed=1; \
	echo "own checks, frozen version"; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	echo "own checks, ECO version"; \
	$(MAKE) --no-print-directory own-checks-eco || failed=1; \
	exit $$failed

# README PICTURE
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/ct_slice_plan.png

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

$(LAYOUT_DIR)/ct_slice_plan.png: $(LAYOUT_DIR)/ct_slice.def scripts/layout_plan_picture.py
	$(PICTURE_PYTHON) scripts/layout_plan_picture.py --def $< --out $@ \
	    --lef "$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)"

clean:
	rm -rf build/*
