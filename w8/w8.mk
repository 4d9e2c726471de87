# RELEASE 1.4: THE 8-WAY DERIVATIVE
# The sources are the second base's copy with the top's WAYS default set to 8, in build/w8/src. The
# layout is a fresh one in an outline of its own, with the second base's spare plan and macro clock
# gates, under build/w8.
W8_BUILD ?= build/w8
W8_SRC = $(W8_BUILD)/src
W8_DESIGN = $(W8_BUILD)/design.json
W8_CONFIG = signoff/ct_slice_w8.toml
W8_PATCHES = w8/ct_slice_w8.rtl.patch
W8_RTL_FILES = $(W8_SRC)/rtl/ct_pkg.sv $(addprefix $(W8_SRC)/,$(filter-out rtl/ct_pkg.sv,$(RTL_FILES)))
W8_HANDOFF_DIR = build/handoff/w8
W8_FLOW_CONFIGS ?= flow/config.mk flow/config_1g2.mk flow/config_1g2s.mk flow/config_1g2lp.mk flow/config_w8.mk
W8_MAKE = $(MAKE) --no-print-directory BUILD=$(W8_BUILD) RTL_FILES="$(W8_RTL_FILES)" WAYS=8 \
    FUNC_SDC=constraints/ct_slice_1g2.func.sdc SHIFT_SDC=constraints/ct_slice_1g2.shift.sdc \
    FLOW_CONFIGS="$(W8_FLOW_CONFIGS)" HANDOFF_DIR=$(W8_HANDOFF_DIR) \
    EXTRA_PLACE_INPUTS="flow/spare_cells.tcl flow/spare_place.tcl" \
    EXTRA_CTS_INPUTS="flow/macro_gates.tcl flow/macro_gates_cts.tcl flow/report_macro_clocks.tcl"

.PHONY: w8-source w8-synth w8-place w8-cts w8-route w8-gds w8-handoff w8-equivalence w8-picture w8-feeds

# SOURCES
w8-source: $(W8_DESIGN)

$(W8_DESIGN): $(LP_DESIGN) $(W8_PATCHES) w8/w8_source.py metal/metal_source.py w8/w8.mk
	rm -rf $(W8_SRC)
	mkdir -p $(W8_BUILD)
	cp -r $(LP_SRC) $(W8_SRC)
	for patch in $(W8_PATCHES); do \
	  patch -d $(W8_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) w8/w8_source.py $(W8_SRC) $@

# LAYOUT STAGES
w8-synth: $(W8_DESIGN)
	$(W8_MAKE) synth

w8-place: $(W8_DESIGN)
	$(W8_MAKE) place

w8-cts: $(W8_DESIGN)
	$(W8_MAKE) cts

w8-route: $(W8_DESIGN)
	$(W8_MAKE) route

w8-gds: $(W8_DESIGN)
	$(W8_MAKE) gds

w8-handoff: w8-gds
	$(W8_MAKE) $(W8_HANDOFF_DIR)/manifest.txt

w8-equivalence: w8-place
	$(W8_MAKE) equivalence

w8-picture: w8-gds
	$(W8_MAKE) picture

# FEED POINTS
# Written from the placed layout's M9 straps, with the pad rows laid out for this outline.
w8-feeds: w8-place
	$(PYTHON) flow/feed_points.py $(W8_BUILD)/layout/placed.def flow/ct_slice_w8.feeds.toml --north-rail VDD

# MACRO CLOCK REPORT
.PHONY: w8-macro-clocks
w8-macro-clocks: w8-gds
	$(W8_MAKE) $(W8_BUILD)/layout/macro_clocks.txt

# PICTURE
# The layout with its spare clusters and macro clock gates marked.
.PHONY: w8-spare-picture
w8-spare-picture: w8-gds
	$(PICTURE_PYTHON) scripts/layout_plan_picture.py --def $(W8_BUILD)/layout/ct_slice.def --spares --macro-gates \
	    --out $(W8_BUILD)/layout/ct_slice_spares.png \
	    --lef "$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)"


# MACRO PATHS
.PHONY: w8-macro-paths
w8-macro-paths: w8-gds
	$(W8_MAKE) $(W8_BUILD)/layout/macro_paths.txt
