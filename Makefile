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
include grade/grade.mk
include grade/proofs.mk
include metal/metal.mk
include lp/lp.mk
include lp/proofs.mk
include lp/kit_rule_bench.mk
include w8/w8.mk
include tb/bench.mk
include tb/bench_w8.mk
include tools/bench_sim.mk
include tb/checks.mk

.PHONY: ci model-test lock check-design check-design-eco check-design-1g2 check-design-1g2s check-design-1g2lp check-design-w8 \
    early early-1g2 early-1g2lp early-w8 floorplan-check floorplan-check-1g2 floorplan-check-1g2lp floorplan-check-w8 \
    final-floorplan-check signoff own-checks own-checks-eco own-checks-1g2 clean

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

check-design-1g2: grade-source
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants

check-design-1g2s: metal-source
	$(SIGNOFF) run $(SPARE_CONFIG) -D variant=metal --only lock,design,bench,coverage,mutants

check-design-1g2lp: lp-source
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants

check-design-w8: w8-source
	$(SIGNOFF) run $(W8_CONFIG) --only lock,design,bench,coverage,mutants

# The early checks keep their reports apart from the function groups', which may run beside them.
early: build/layout/placed.def
	$(SIGNOFF) run $(CONFIG) --early build/layout/placed.def --out build/signoff/early-frozen

early-1g2: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_BUILD)/layout/placed.def --out build/signoff/early-1g2

early-1g2lp: lp-place
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_BUILD)/layout/placed.def --out build/signoff/early-1g2lp

early-w8: w8-place
	$(SIGNOFF) run $(W8_CONFIG) --early $(W8_BUILD)/layout/placed.def --out build/signoff/early-w8

floorplan-check: build/layout/placed.def
	$(PYTHON) scripts/check_floorplan.py build/layout/placed.def --scan build/layout/placed_scan_chains.txt

floorplan-check-1g2: grade-place
	$(PYTHON) scripts/check_floorplan.py $(GRADE_BUILD)/layout/placed.def --config flow/config_1g2.mk \
	    --scan $(GRADE_BUILD)/layout/placed_scan_chains.txt

floorplan-check-1g2lp: lp-place
	$(PYTHON) scripts/check_floorplan.py $(LP_BUILD)/layout/placed.def --config flow/config_1g2lp.mk \
	    --scan $(LP_BUILD)/layout/placed_scan_chains.txt

floorplan-check-w8: w8-place
	$(PYTHON) scripts/check_floorplan.py $(W8_BUILD)/layout/placed.def --config flow/config_w8.mk --ways 8 \
	    --scan $(W8_BUILD)/layout/placed_scan_chains.txt

FLOORPLAN_CONFIG ?= flow/config.mk

final-floorplan-check:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_LAYOUT)/ct_slice.def --config $(FLOORPLAN_CONFIG) --stage routed \
	    $(FLOORPLAN_ARGS)

# CONTINUOUS INTEGRATION
# The sources of every version are made first, alone, so that no two lanes build the same sources at once. The function groups, each version's placed flow
# with its checks, and the proofs then run side by side in lanes of their own; each lane keeps its order.
ci:
	$(PYTHON) scripts/run_checks.py --lanes \
	  "first.model=make model-test" \
	  "first.lock=make lock" \
	  "first.sources=make eco-source grade-source metal-source lp-source w8-source" \
	  "release10.function=make check-design" \
	  "release10.function_eco=make check-design-eco" \
	  "functions.function_1g2=make check-design-1g2" \
	  "functions.function_1g2s=make check-design-1g2s" \
	  "frozen.place=make place" \
	  "frozen.floorplan=make floorplan-check" \
	  "frozen.equivalence=make equivalence" \
	  "frozen.early=make early" \
	  "grade.place_1g2=make grade-place" \
	  "grade.floorplan_1g2=make floorplan-check-1g2" \
	  "grade.equivalence_1g2=make grade-equivalence" \
	  "grade.early_1g2=make early-1g2" \
	  "lp.place_1g2lp=make lp-place" \
	  "lp.floorplan_1g2lp=make floorplan-check-1g2lp" \
	  "lp.equivalence_1g2lp=make lp-equivalence" \
	  "lp.early_1g2lp=make early-1g2lp" \
	  "proofs.proofs_1g2=make grade-proofs" \
	  "proofs.proofs_1g2lp=make lp-proofs" \
	  "proofs.kit_rule_bench=make lp-kit-rule-bench" \
	  "second_base.function_1g2lp=make check-design-1g2lp" \
	  "second_base.bench_w8=make bench-w8" \
	  "second_base.clear_proofs=make lp-clear-proofs" \
	  "second_base.clear_faults=make lp-clear-faults" \
	  "w8.function_w8=make check-design-w8" \
	  "w8_layout.place_w8=make w8-place" \
	  "w8_layout.floorplan_w8=make floorplan-check-w8" \
	  "w8_layout.equivalence_w8=make w8-equivalence" \
	  "w8_layout.early_w8=make early-w8"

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

# The 1.2 GHz grade's own checks run on its final netlist, with its RTL for the reset check.
own-checks-1g2:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(GRADE_BUILD)/layout CHECKS_DIR=$(GRADE_BUILD)/checks \
	    RTL_FILES="$(GRADE_RTL_FILES)" FLOORPLAN_CONFIG=flow/config_1g2.mk

# The release 1.2 versions' own checks add the spare report, which fails when a logic cell is out of
# reach of every cluster.
own-checks-1g2s-base:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(SPARE_BUILD)/layout CHECKS_DIR=$(SPARE_BUILD)/checks \
	    RTL_FILES="$(GRADE_RTL_FILES)" FLOORPLAN_CONFIG=flow/config_1g2s.mk
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(SPARE_BUILD)/layout/ct_slice.def

own-checks-1g2s-metal:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(SPARE_BUILD)/metal/layout \
	    CHECKS_DIR=$(SPARE_BUILD)/metal/checks RTL_FILES="$(METAL_RTL_FILES)" FLOORPLAN_CONFIG=flow/config_1g2s.mk
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(SPARE_BUILD)/metal/layout/ct_slice.def \
	    SPARE_REPORT_ARGS="--patch $(SPARE_BUILD)/pnr/reports/asap7/ct_slice/metal/patch.txt"

# The second base's own checks also hold its macros to the grade's places, and report every macro
# clock pin with its gate, which fails on a pin that is not behind its own gate.
own-checks-1g2lp:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(LP_BUILD)/layout CHECKS_DIR=$(LP_BUILD)/checks \
	    RTL_FILES="$(LP_RTL_FILES)" FLOORPLAN_CONFIG=flow/config_1g2lp.mk \
	    FLOORPLAN_ARGS="--macros-from $(GRADE_BUILD)/layout/ct_slice.def"
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(LP_BUILD)/layout/ct_slice.def
	$(MAKE) --no-print-directory lp-macro-clocks

# The derivative's own checks are the second base's, at 8 ways on its own outline.
own-checks-w8:
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=$(W8_BUILD)/layout CHECKS_DIR=$(W8_BUILD)/checks \
	    RTL_FILES="$(W8_RTL_FILES)" FLOORPLAN_CONFIG=flow/config_w8.mk FLOORPLAN_ARGS="--ways 8"
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(W8_BUILD)/layout/ct_slice.def
	$(MAKE) --no-print-directory w8-macro-clocks

.PHONY: own-checks-1g2s-base own-checks-1g2s-metal own-checks-1g2lp own-checks-w8 spare-report
spare-report:
	$(PYTHON) scripts/report_spares.py $(SPARE_REPORT_DEF) $(SPARE_REPORT_ARGS) \
	    --lef $(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)

signoff: gds eco-layout handoff grade-handoff spare-handoff metal-handoff lp-handoff w8-handoff
	@failed=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	$(SIGNOFF) run $(CONFIG) -D variant=eco $(SIGNOFF_FLAGS) || failed=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	$(SIGNOFF) run $(SPARE_CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	$(SIGNOFF) run $(SPARE_CONFIG) -D variant=metal $(SIGNOFF_FLAGS) || failed=1; \
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	$(SIGNOFF) run $(W8_CONFIG) $(SIGNOFF_FLAGS) || failed=1; \
	echo "own checks, frozen version"; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	echo "own checks, ECO version"; \
	$(MAKE) --no-print-directory own-checks-eco || failed=1; \
	echo "own checks, 1.2 GHz grade"; \
	$(MAKE) --no-print-directory own-checks-1g2 || failed=1; \
	echo "own checks, release 1.2 base"; \
	$(MAKE) --no-print-directory own-checks-1g2s-base || failed=1; \
	echo "own checks, release 1.2 metal version"; \
	$(MAKE) --no-print-directory own-checks-1g2s-metal || failed=1; \
	echo "own checks, release 1.3 second base"; \
	$(MAKE) --no-print-directory own-checks-1g2lp || failed=1; \
	echo "own checks, release 1.4 derivative"; \
	$(MAKE) --no-print-directory own-checks-w8 || failed=1; \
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
