# LAYOUT FLOW
# The stock flow runs on the synthesized netlist with the project's hooks (flow/config.mk). Its
# results, logs and reports stay under $(BUILD)/pnr, and the files that other steps read under
# $(BUILD)/layout.
PNR_HOME = $(BUILD)/pnr
PNR_RESULTS = $(PNR_HOME)/results/asap7/ct_slice/base
PNR_REPORTS = $(PNR_HOME)/reports/asap7/ct_slice/base
LAYOUT_DIR = $(BUILD)/layout
# A variant's own settings file comes last and includes the base one.
FLOW_CONFIGS ?= flow/config.mk
SHIFT_SDC ?= constraints/ct_slice.shift.sdc

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(lastword $(FLOW_CONFIGS)) \
    WORK_HOME=$(PNR_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
    SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
flow_var = $(shell $(FLOW) print-$(1) | sed -n 's/^$(1): //p')

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds the
# checksums of one stage's own inputs and is rewritten only when they differ. Built inputs, such as
# the netlist, are prerequisites of their own.
STAMP_DIR = $(BUILD)/stamps
STAGE_place = $(FUNC_SDC) $(FLOW_CONFIGS) flow/ct_slice.pins flow/pins.tcl flow/macro_place.tcl \
    flow/dont_use.tcl flow/scan_swap.tcl flow/pdn.tcl flow/check_layout.tcl flow/scan_stitch.tcl \
    flow/check_constraints.tcl $(EXTRA_PLACE_INPUTS)
STAGE_cts = flow/clock_tree.tcl flow/post_cts.tcl flow/scan_order.tcl $(EXTRA_CTS_INPUTS)
STAGE_finish = flow/layer_rc.tcl flow/write_layout.tcl flow/report_timing.tcl
STAGE_handoff = $(FUNC_SDC) $(SHIFT_SDC) flow/ct_slice.pins flow/write_views.tcl

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* has new inputs"; fi

# NETLIST INTO THE FLOW
# The stock flow is told not to remake its own synthesis, so a new netlist, constraint file or
# placement script clears every later result.
$(PNR_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(STAMP_DIR)/place.sha256
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(PNR_RESULTS)/1_2_yosys.sdc

# CONSTRAINT CHECK
# Every pattern must match and every endpoint be constrained, on the netlist and again on the
# placed and stitched layout.
CHECK_ENV = env SLOW_LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" TECH_LEF="$(call flow_var,TECH_LEF)" \
    SC_LEF="$(call flow_var,SC_LEF)" ADDITIONAL_LEFS="$(call flow_var,ADDITIONAL_LEFS)" \
    DESIGN_NAME=ct_slice CHECK_SDC=$(FUNC_SDC)

REPORT_ENV = $(CHECK_ENV) FAST_LIB_FILES="$(call flow_var,FAST_LIB_FILES)"

$(PNR_REPORTS)/constraints_synth.txt: $(PNR_RESULTS)/1_2_yosys.v
	mkdir -p $(PNR_REPORTS)
	$(CHECK_ENV) CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_REPORT=$@.tmp $(PNR_EXE) -exit flow/check_constraints.tcl
	mv $@.tmp $@

# FLOORPLAN AND PLACEMENT
# The floorplan stage fails on an illegal macro or an open supply pin (flow/check_layout.tcl).
.PHONY: floorplan place
floorplan: $(PNR_REPORTS)/constraints_synth.txt
	$(FLOW) floorplan

place: $(LAYOUT_DIR)/placed.def

$(LAYOUT_DIR)/placed.def: $(PNR_REPORTS)/constraints_synth.txt
	$(FLOW) floorplan place
	$(CHECK_ENV) CHECK_DB=$(PNR_RESULTS)/3_place.odb CHECK_REPORT=$(PNR_REPORTS)/constraints_placed.txt \
	    $(PNR_EXE) -exit flow/check_constraints.tcl
	mkdir -p $(LAYOUT_DIR)
	DB_FILE=$(PNR_RESULTS)/3_place.odb DEF_FILE=$@.tmp NETLIST_FILE=$(LAYOUT_DIR)/placed.v \
	    $(PNR_EXE) -exit flow/write_layout.tcl
	$(REPORT_ENV) DB_FILE=$(PNR_RESULTS)/3_place.odb REPORT_STAGE=placed \
	    $(PNR_EXE) -exit flow/report_timing.tcl > $(PNR_REPORTS)/placed_timing.txt
	cp $(PNR_REPORTS)/scan_chains.txt $(LAYOUT_DIR)/placed_scan_chains.txt
	mv $@.tmp $@

# CLOCK TREE, ROUTING AND FINISH
# Each stage is a file on the one before it, so the routed database is rebuilt only when the content
# of some input changed.
.PHONY: cts route gds
cts: $(PNR_RESULTS)/4_cts.odb
route: $(PNR_RESULTS)/5_route.odb
gds: $(LAYOUT_DIR)/ct_slice.gds

$(PNR_RESULTS)/4_cts.odb: $(LAYOUT_DIR)/placed.def $(STAMP_DIR)/cts.sha256
	rm -f $(PNR_RESULTS)/[4-6]_* $(LAYOUT_DIR)/ct_slice.*
	$(FLOW) do-cts
	$(REPORT_ENV) DB_FILE=$(PNR_RESULTS)/4_cts.odb REPORT_STAGE=cts \
	    $(PNR_EXE) -exit flow/report_timing.tcl > $(PNR_REPORTS)/cts_timing.txt

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/4_cts.odb
	rm -f $(PNR_RESULTS)/[5-6]_* $(LAYOUT_DIR)/ct_slice.*
	$(FLOW) do-route
	$(REPORT_ENV) DB_FILE=$(PNR_RESULTS)/5_1_grt.odb REPORT_STAGE=global_route \
	    $(PNR_EXE) -exit flow/report_timing.tcl > $(PNR_REPORTS)/global_route_timing.txt

# The final DEF and GDS, with timing from the extracted parasitics of the routed layout. The chains
# were stitched again after the tree, so the final chain report is the clock tree stage's.
$(LAYOUT_DIR)/ct_slice.gds: $(PNR_RESULTS)/5_route.odb $(STAMP_DIR)/finish.sha256
	rm -f $(PNR_RESULTS)/6_*
	$(FLOW) finish
	DB_FILE=$(PNR_RESULTS)/6_final.odb DEF_FILE=$(LAYOUT_DIR)/ct_slice.def NETLIST_FILE=$(LAYOUT_DIR)/ct_slice.v \
	    $(PNR_EXE) -exit flow/write_layout.tcl
	$(REPORT_ENV) DB_FILE=$(PNR_RESULTS)/6_final.odb REPORT_STAGE=final SPEF_SLOW=$(PNR_RESULTS)/6_final.spef \
	    SPEF_FAST=$(PNR_RESULTS)/6_final.spef $(PNR_EXE) -exit flow/report_timing.tcl > $(PNR_REPORTS)/final_timing.txt
	cp $(PNR_REPORTS)/scan_chains_cts.txt $(LAYOUT_DIR)/scan_chains.txt
	cp $(PNR_RESULTS)/6_final.gds $@

# HAND-OFF VIEWS
# The timing views come from constraints without the driving cells, which a timing model would
# otherwise count into every arc. Each corner's view is written in a session of its own.
# Arguments: hand-off folder, flow results folder, layout folder.
define write_handoff
	rm -rf $(1) && mkdir -p $(1)
	cp $(3)/ct_slice.gds $(3)/ct_slice.def $(1)/
	cp $(2)/6_final.v $(1)/ct_slice.v
	cp $(2)/6_final.spef $(1)/ct_slice.spef
	cp $(FUNC_SDC) $(SHIFT_SDC) flow/ct_slice.pins $(1)/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(1)/views.sdc
	DB_FILE=$(2)/6_final.odb SPEF_FILE=$(2)/6_final.spef VIEW_SDC=$(1)/views.sdc VIEW=lef \
	    VIEW_FILE=$(1)/ct_slice.lef $(PNR_EXE) -exit flow/write_views.tcl
	DB_FILE=$(2)/6_final.odb SPEF_FILE=$(2)/6_final.spef VIEW_SDC=$(1)/views.sdc VIEW=slow \
	    VIEW_FILE=$(1)/ct_slice_slow.lib VIEW_LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" \
	    $(PNR_EXE) -exit flow/write_views.tcl
	DB_FILE=$(2)/6_final.odb SPEF_FILE=$(2)/6_final.spef VIEW_SDC=$(1)/views.sdc VIEW=fast \
	    VIEW_FILE=$(1)/ct_slice_fast.lib VIEW_LIB_FILES="$(call flow_var,FAST_LIB_FILES)" \
	    $(PNR_EXE) -exit flow/write_views.tcl
	rm $(1)/views.sdc
	$(PYTHON) scripts/check_handoff.py $(1) $(HANDOFF_VIEWS)
	cd $(1) && sha256sum $$(ls | grep -v manifest.txt) > manifest.txt
endef

# Every view of a set, each checked present and non-empty before the manifest is written
HANDOFF_VIEWS = ct_slice.gds ct_slice.def ct_slice.v ct_slice.spef ct_slice.lef ct_slice_slow.lib ct_slice_fast.lib \
    ct_slice.pins $(notdir $(FUNC_SDC)) $(notdir $(SHIFT_SDC))

HANDOFF_DIR ?= $(BUILD)/handoff/frozen

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/manifest.txt: $(LAYOUT_DIR)/ct_slice.gds $(STAMP_DIR)/handoff.sha256
	$(call write_handoff,$(HANDOFF_DIR),$(PNR_RESULTS),$(LAYOUT_DIR))

# PICTURE
.PHONY: picture
picture: $(LAYOUT_DIR)/ct_slice.png

$(LAYOUT_DIR)/ct_slice.png: $(LAYOUT_DIR)/ct_slice.gds
	IMAGE_LEFS="$(call flow_var,TECH_LEF) $(call flow_var,SC_LEF) $(call flow_var,ADDITIONAL_LEFS)" \
	    IMAGE_DEF=$(LAYOUT_DIR)/ct_slice.def IMAGE_FILE=$@ IMAGE_RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/layout_image.tcl
