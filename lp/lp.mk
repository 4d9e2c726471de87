# RELEASE 1.3: THE 1.2 GHZ PART'S SECOND BASE
# The sources are the metal version's copy (the grade's patches, the tenant guard's RTL and bench
# patches and its model-written vectors) with the gating patch and the APB side's patch applied, in
# build/1g2lp/src. The layout is a fresh one of the grade's floorplan with the release 1.2 spare plan,
# under build/1g2lp, and its clock steps place a gate and a buffer at each macro clock pin.
LP_BUILD ?= build/1g2lp
LP_SRC = $(LP_BUILD)/src
LP_DESIGN = $(LP_BUILD)/design.json
LP_CONFIG = signoff/ct_slice_1g2lp.toml
LP_PATCHES = lp/ct_slice_1g2lp.rtl.patch lp/ct_slice_1g2lp.apb_side.rtl.patch
LP_RTL_FILES = $(LP_SRC)/rtl/ct_pkg.sv $(addprefix $(LP_SRC)/,$(filter-out rtl/ct_pkg.sv,$(RTL_FILES)))
LP_HANDOFF_DIR = build/handoff/1g2lp
LP_FLOW_CONFIGS ?= flow/config.mk flow/config_1g2.mk flow/config_1g2s.mk flow/config_1g2lp.mk
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
    FUNC_SDC=constraints/ct_slice_1g2.func.sdc SHIFT_SDC=constraints/ct_slice_1g2.shift.sdc \
    FLOW_CONFIGS="$(LP_FLOW_CONFIGS)" HANDOFF_DIR=$(LP_HANDOFF_DIR) \
    EXTRA_PLACE_INPUTS="flow/spare_cells.tcl flow/spare_place.tcl" \
    EXTRA_CTS_INPUTS="flow/macro_gates.tcl flow/macro_gates_cts.tcl flow/report_macro_clocks.tcl"

.PHONY: lp-source lp-synth lp-place lp-cts lp-route lp-gds lp-handoff lp-equivalence lp-picture

# SOURCES
lp-source: $(LP_DESIGN)

$(LP_DESIGN): $(METAL_DESIGN) $(LP_PATCHES) lp/lp_source.py metal/metal_source.py lp/lp.mk
	rm -rf $(LP_SRC)
	mkdir -p $(LP_BUILD)
	cp -r $(METAL_SRC) $(LP_SRC)
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) lp/lp_source.py $(LP_SRC) $@

# LAYOUT STAGES
lp-synth: $(LP_DESIGN)
	$(LP_MAKE) synth

lp-place: $(LP_DESIGN)
	$(LP_MAKE) place

lp-cts: $(LP_DESIGN)
	$(LP_MAKE) cts

lp-route: $(LP_DESIGN)
	$(LP_MAKE) route

lp-gds: $(LP_DESIGN)
	$(LP_MAKE) gds

lp-handoff: lp-gds
	$(LP_MAKE) $(LP_HANDOFF_DIR)/manifest.txt

lp-equivalence: lp-place
	$(LP_MAKE) equivalence

lp-picture: lp-gds
	$(LP_MAKE) picture

# MACRO CLOCK REPORT
# Every macro clock pin with the gate that drives it, its lead on the register mean, its slew and the
# setup slack of its enable at the gate, from the final layout's parasitics at the slow corner.
.PHONY: lp-macro-clocks
lp-macro-clocks: lp-gds
	$(LP_MAKE) $(LP_BUILD)/layout/macro_clocks.txt

$(LAYOUT_DIR)/macro_clocks.txt: $(LAYOUT_DIR)/ct_slice.gds flow/report_macro_clocks.tcl
	$(REPORT_ENV) DB_FILE=$(PNR_RESULTS)/6_final.odb SPEF_SLOW=$(PNR_RESULTS)/6_final.spef \
	    SPEF_FAST=$(PNR_RESULTS)/6_final.spef $(PNR_EXE) -exit flow/report_macro_clocks.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	sed -n '/^macro clock pin /,$$p' $@.log > $@
	cat $@

# PICTURE
# The layout with its spare clusters and macro clock gates marked.
.PHONY: lp-spare-picture
lp-spare-picture: lp-gds
	$(PICTURE_PYTHON) scripts/layout_plan_picture.py --def $(LP_BUILD)/layout/ct_slice.def --spares --macro-gates \
	    --out $(LP_BUILD)/layout/ct_slice_spares.png \
	    --lef "$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)"

# MACRO PATHS
# The worst setup and hold on both sides of each kind of macro, from the final layout's parasitics, from
# which the macro clock lead is derived.
$(LAYOUT_DIR)/macro_paths.txt: $(LAYOUT_DIR)/ct_slice.gds flow/report_macro_paths.tcl
	$(REPORT_ENV) DB_FILE=$(PNR_RESULTS)/6_final.odb SPEF_SLOW=$(PNR_RESULTS)/6_final.spef \
	    SPEF_FAST=$(PNR_RESULTS)/6_final.spef $(PNR_EXE) -exit flow/report_macro_paths.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }
	sed -n '/^macro paths /,$$p' $@.log > $@
	cat $@
