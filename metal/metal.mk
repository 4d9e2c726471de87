# RELEASE 1.2: SPARE CELLS AND A METAL-ONLY CHANGE
# The base lays out the 1.2 GHz grade's sources afresh with spare cells, under build/1g2s. The
# change's sources are the grade's copy with the change's RTL and bench patches applied, in
# build/1g2s/metal/src. The grade's files are never touched.
SPARE_BUILD ?= build/1g2s
SPARE_CONFIG = signoff/ct_slice_1g2s.toml
SPARE_DESIGN = $(SPARE_BUILD)/design.json
SPARE_FLOW_CONFIGS ?= flow/config.mk flow/config_1g2.mk flow/config_1g2s.mk
SPARE_HANDOFF_DIR = build/handoff/1g2s-base
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" \
    FUNC_SDC=constraints/ct_slice_1g2.func.sdc SHIFT_SDC=constraints/ct_slice_1g2.shift.sdc \
    FLOW_CONFIGS="$(SPARE_FLOW_CONFIGS)" HANDOFF_DIR=$(SPARE_HANDOFF_DIR) \
    EXTRA_PLACE_INPUTS="flow/spare_cells.tcl flow/spare_place.tcl"

METAL_DIR = $(SPARE_BUILD)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_DESIGN = $(METAL_DIR)/design.json
METAL_PATCHES = metal/ct_slice_1g2s.rtl.patch $(wildcard metal/ct_slice_1g2s.bench.patch)
METAL_RTL_FILES = $(METAL_SRC)/rtl/ct_pkg.sv $(addprefix $(METAL_SRC)/,$(filter-out rtl/ct_pkg.sv,$(RTL_FILES)))

.PHONY: spare-source metal-source spare-synth spare-place spare-gds spare-handoff spare-equivalence

# SOURCES
spare-source: $(SPARE_DESIGN)
metal-source: $(METAL_DESIGN)

$(SPARE_DESIGN): $(GRADE_DESIGN) metal/metal_source.py metal/metal.mk
	mkdir -p $(SPARE_BUILD)
	$(PYTHON) metal/metal_source.py --base $(GRADE_SRC) $@

$(METAL_DESIGN): $(GRADE_DESIGN) $(METAL_PATCHES) metal/metal_source.py metal/metal.mk
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_DIR)
	cp -r $(GRADE_SRC) $(METAL_SRC)
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) metal/metal_source.py $(METAL_SRC) $@

# BASE LAYOUT
spare-synth: $(SPARE_DESIGN)
	$(SPARE_MAKE) synth

spare-place: $(SPARE_DESIGN)
	$(SPARE_MAKE) place

spare-gds: $(SPARE_DESIGN)
	$(SPARE_MAKE) gds

spare-handoff: spare-gds
	$(SPARE_MAKE) $(SPARE_HANDOFF_DIR)/manifest.txt

spare-equivalence: spare-place
	$(SPARE_MAKE) equivalence

# CHANGE SYNTHESIS
# The change's RTL, synthesized as the grade's is. The layout does not use it: the equivalence checks
# compare the metal version with it.
.PHONY: metal-synth metal-layout metal-handoff
metal-synth: $(METAL_DESIGN)
	$(MAKE) --no-print-directory BUILD=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
	    FUNC_SDC=constraints/ct_slice_1g2.func.sdc synth

# METAL-ONLY LAYOUT
# A scripted stage on the base's final database, run in the base's build: patch from spares, route the
# touched nets with every other net held, splice their wiring into the base's DEF, then the flow's
# finish as its own variant. Spares beside a routing violation that the held nets leave are dropped,
# and the patch is made again, up to three times.
METAL_PNR_RESULTS = $(PNR_HOME)/results/asap7/ct_slice/metal
METAL_PNR_REPORTS = $(PNR_HOME)/reports/asap7/ct_slice/metal
METAL_LAYOUT_DIR = $(BUILD)/metal/layout
METAL_ROUTING_LAYERS ?= M2-M5
METAL_PULL ?= 0.5
STAGE_metal = flow/metal_patch.tcl flow/metal_eco.tcl flow/metal_db.tcl scripts/splice_def.py

metal-layout: spare-gds metal-synth
	$(SPARE_MAKE) $(SPARE_BUILD)/metal/layout/ct_slice.gds

$(METAL_LAYOUT_DIR)/ct_slice.gds: $(LAYOUT_DIR)/ct_slice.gds $(STAMP_DIR)/metal.sha256
	rm -rf $(METAL_PNR_RESULTS) $(METAL_PNR_REPORTS) $(METAL_LAYOUT_DIR)
	mkdir -p $(METAL_PNR_RESULTS) $(METAL_PNR_REPORTS) $(METAL_LAYOUT_DIR)
	avoid=""; \
	for attempt in 1 2 3; do \
	  BASE_DB=$(PNR_RESULTS)/6_final.odb METAL_PATCH_REPORT=$(METAL_PNR_REPORTS)/patch.txt METAL_PULL=$(METAL_PULL) \
	      METAL_AVOID="$$avoid" METAL_RETRY=$(METAL_PNR_REPORTS)/retry.txt \
	      METAL_ROUTING_LAYERS=$(METAL_ROUTING_LAYERS) METAL_DRC_REPORT=$(METAL_PNR_REPORTS)/route_drc.rpt \
	      METAL_TOUCHED_NETS=$(METAL_PNR_REPORTS)/touched_nets.txt METAL_ROUTED_DEF=$(METAL_PNR_RESULTS)/routed.def \
	      $(PNR_EXE) -threads $(PNR_THREADS) -exit flow/metal_eco.tcl > $(METAL_PNR_REPORTS)/metal_eco_$$attempt.log 2>&1 \
	      || { tail -30 $(METAL_PNR_REPORTS)/metal_eco_$$attempt.log; exit 1; }; \
	  retry=$$(sort -u $(METAL_PNR_REPORTS)/retry.txt | tr '\n' ' '); \
	  if [ -z "$$retry" ]; then break; fi; \
	  echo "metal change, attempt $$attempt: routing violations beside $$retry"; \
	  avoid="$$avoid $$retry"; \
	done
	$(PYTHON) scripts/splice_def.py $(LAYOUT_DIR)/ct_slice.def $(METAL_PNR_RESULTS)/routed.def \
	    $(METAL_PNR_REPORTS)/touched_nets.txt $(METAL_PNR_RESULTS)/spliced.def
	TECH_LEF="$(call flow_var,TECH_LEF)" SC_LEF="$(call flow_var,SC_LEF)" ADDITIONAL_LEFS="$(call flow_var,ADDITIONAL_LEFS)" \
	    METAL_DEF=$(METAL_PNR_RESULTS)/spliced.def METAL_DB=$(METAL_PNR_RESULTS)/5_route.odb \
	    $(PNR_EXE) -exit flow/metal_db.tcl > $(METAL_PNR_REPORTS)/metal_db.log 2>&1 \
	    || { tail -30 $(METAL_PNR_REPORTS)/metal_db.log; exit 1; }
	cp $(PNR_RESULTS)/6_final.sdc $(METAL_PNR_RESULTS)/5_route.sdc
	$(FLOW) FLOW_VARIANT=metal do-finish do-gds
	DB_FILE=$(METAL_PNR_RESULTS)/6_final.odb DEF_FILE=$(METAL_LAYOUT_DIR)/ct_slice.def NETLIST_FILE=$(METAL_LAYOUT_DIR)/ct_slice.v \
	    $(PNR_EXE) -exit flow/write_layout.tcl
	$(REPORT_ENV) DB_FILE=$(METAL_PNR_RESULTS)/6_final.odb REPORT_STAGE=final SPEF_SLOW=$(METAL_PNR_RESULTS)/6_final.spef \
	    SPEF_FAST=$(METAL_PNR_RESULTS)/6_final.spef $(PNR_EXE) -exit flow/report_timing.tcl > $(METAL_PNR_REPORTS)/final_timing.txt
	read old new <<< "$$(awk '/^owner register .* renamed / { print $$3, $$5 }' $(METAL_PNR_REPORTS)/patch.txt)"; \
	awk -v old="$$old" -v new="$$new" '$$NF == old { $$NF = new } { print }' $(LAYOUT_DIR)/scan_chains.txt \
	    > $(METAL_LAYOUT_DIR)/scan_chains.txt
	cp $(METAL_PNR_RESULTS)/6_final.gds $@

# HAND-OFF VIEWS
METAL_HANDOFF_DIR = build/handoff/1g2s-metal

metal-handoff: metal-layout
	$(SPARE_MAKE) $(METAL_HANDOFF_DIR)/manifest.txt

$(METAL_HANDOFF_DIR)/manifest.txt: $(METAL_LAYOUT_DIR)/ct_slice.gds $(STAMP_DIR)/handoff.sha256
	$(call write_handoff,$(METAL_HANDOFF_DIR),$(METAL_PNR_RESULTS),$(METAL_LAYOUT_DIR))

# PICTURE
# The base's floorplan with the spare cells and their clusters marked.
.PHONY: spare-picture
spare-picture: spare-gds
	$(PICTURE_PYTHON) scripts/layout_plan_picture.py --def $(SPARE_BUILD)/layout/ct_slice.def --spares \
	    --out $(SPARE_BUILD)/layout/ct_slice_spares.png \
	    --lef "$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)"
