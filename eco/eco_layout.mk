# ECO LAYOUT
# The ECO starts from the frozen final database. The resynthesized netlist gets the frozen scan chains,
# the router takes it on with every frozen cell held in place, and the stock flow then routes, fills and
# streams it out as its own variant.
ECO_PNR_RESULTS = $(PNR_HOME)/results/asap7/ct_slice/eco
ECO_PNR_REPORTS = $(PNR_HOME)/reports/asap7/ct_slice/eco
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_NETLIST = $(ECO_DIR)/netlist/ct_slice.v
ECO_SETUP_MARGIN = 30
STAGE_eco = flow/eco_scan_map.tcl flow/eco_netlist.tcl tools/eco_layout.tcl

ECO_NETLIST_ENV = TECH_LEF="$(call flow_var,TECH_LEF)" SC_LEF="$(call flow_var,SC_LEF)" \
    ADDITIONAL_LEFS="$(call flow_var,ADDITIONAL_LEFS)" SLOW_LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" \
    ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) SCAN_MAP=$(ECO_DIR)/netlist/scan_map.txt ECO_NETLIST=$(ECO_NETLIST)
ECO_LAYOUT_ENV = SLOW_LIB_FILES="$(call flow_var,SLOW_LIB_FILES)" FAST_LIB_FILES="$(call flow_var,FAST_LIB_FILES)" \
    FROZEN_DB=$(PNR_RESULTS)/6_final.odb FLOW_SDC=$(FUNC_SDC) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    HOLD_SLACK_MARGIN=$(call flow_var,HOLD_SLACK_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_NETLIST=$(ECO_NETLIST) ECO_DB=$(ECO_PNR_RESULTS)/5_1_grt.odb

.PHONY: eco-synth eco-layout
eco-synth: $(ECO_SYNTH_NETLIST)
eco-layout: $(ECO_LAYOUT_DIR)/ct_slice.gds

$(ECO_NETLIST): $(LAYOUT_DIR)/ct_slice.gds $(ECO_SYNTH_NETLIST) $(STAMP_DIR)/eco.sha256
	mkdir -p $(@D)
	DB_FILE=$(PNR_RESULTS)/6_final.odb SCAN_MAP=$(ECO_DIR)/netlist/scan_map.txt $(PNR_EXE) -exit flow/eco_scan_map.tcl
	$(ECO_NETLIST_ENV) $(PNR_EXE) -exit flow/eco_netlist.tcl

$(ECO_LAYOUT_DIR)/ct_slice.gds: $(ECO_NETLIST)
	rm -rf $(ECO_PNR_RESULTS) $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_PNR_RESULTS) $(ECO_PNR_REPORTS) $(ECO_LAYOUT_DIR)
	$(ECO_LAYOUT_ENV) $(PNR_EXE) -threads $(PNR_THREADS) -exit tools/eco_layout.tcl > $(ECO_PNR_REPORTS)/eco_layout.log 2>&1 \
	    || { tail -30 $(ECO_PNR_REPORTS)/eco_layout.log; exit 1; }
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_PNR_RESULTS)/5_1_grt.sdc
	$(FLOW) FLOW_VARIANT=eco do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW) FLOW_VARIANT=eco do-finish do-gds
	DB_FILE=$(ECO_PNR_RESULTS)/6_final.odb DEF_FILE=$(ECO_LAYOUT_DIR)/ct_slice.def NETLIST_FILE=$(ECO_LAYOUT_DIR)/ct_slice.v \
	    $(PNR_EXE) -exit flow/write_layout.tcl
	$(REPORT_ENV) DB_FILE=$(ECO_PNR_RESULTS)/6_final.odb REPORT_STAGE=final SPEF_SLOW=$(ECO_PNR_RESULTS)/6_final.spef \
	    SPEF_FAST=$(ECO_PNR_RESULTS)/6_final.spef $(PNR_EXE) -exit flow/report_timing.tcl > $(ECO_PNR_REPORTS)/final_timing.txt
	cp $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/scan_chains.txt
	cp $(ECO_PNR_RESULTS)/6_final.gds $@

# ECO HAND-OFF VIEWS
ECO_HANDOFF_DIR = $(BUILD)/handoff/eco

handoff: $(ECO_HANDOFF_DIR)/manifest.txt

$(ECO_HANDOFF_DIR)/manifest.txt: $(ECO_LAYOUT_DIR)/ct_slice.gds $(STAMP_DIR)/handoff.sha256
	$(call write_handoff,$(ECO_HANDOFF_DIR),$(ECO_PNR_RESULTS),$(ECO_LAYOUT_DIR))
