# SPEED GRADE 1G2
# Release 1.1 is the ECO version at 1.2 GHz. Its sources are the ECO copy with the grade's RTL patch
# applied, in build/1g2/src. Its layout runs the same flow stages under build/1g2, with the grade's
# constraints and flow settings, through a second make of this file.
GRADE_BUILD ?= build/1g2
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_DESIGN = $(GRADE_BUILD)/design.json
GRADE_CONFIG = signoff/ct_slice_1g2.toml
GRADE_PATCHES = $(wildcard grade/ct_slice_1g2.rtl.patch)
GRADE_RTL_FILES = $(GRADE_SRC)/rtl/ct_pkg.sv $(addprefix $(GRADE_SRC)/,$(filter-out rtl/ct_pkg.sv,$(RTL_FILES)))
GRADE_HANDOFF_DIR = build/handoff/1g2
GRADE_FLOW_CONFIGS ?= flow/config.mk flow/config_1g2.mk
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" \
    FUNC_SDC=constraints/ct_slice_1g2.func.sdc SHIFT_SDC=constraints/ct_slice_1g2.shift.sdc \
    FLOW_CONFIGS="$(GRADE_FLOW_CONFIGS)" HANDOFF_DIR=$(GRADE_HANDOFF_DIR)

.PHONY: grade-source grade-synth grade-place grade-gds grade-handoff grade-equivalence grade-picture

grade-source: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO_DESIGN) $(GRADE_PATCHES) grade/grade_source.py grade/grade.mk
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_BUILD)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) grade/grade_source.py $(GRADE_SRC) $@

# LAYOUT STAGES
grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade-place: $(GRADE_DESIGN)
	$(GRADE_MAKE) place

grade-gds: $(GRADE_DESIGN)
	$(GRADE_MAKE) gds

grade-handoff: grade-gds
	$(GRADE_MAKE) $(GRADE_HANDOFF_DIR)/manifest.txt

grade-equivalence: grade-place
	$(GRADE_MAKE) equivalence

grade-picture: grade-gds
	$(GRADE_MAKE) picture
