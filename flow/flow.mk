# LAYOUT FLOW
# The stock flow runs on the synthesized netlist with the project's hooks (flow/config.mk). Its
# results, logs and reports stay under $(BUILD)/pnr, and the files that other steps read under
# $(BUILD)/layout.
PNR_HOME = $(BUILD)/pnr
PNR_RESULTS = $(PNR_HOME)/results/asap7/ct_slice/base
PNR_REPORTS = $(PNR_HOME)/reports/asap7/ct_slice/base
LAYOUT_DIR = $(BUILD)/layout
FLOW_SCRIPTS = flow/config.mk flow/ct_slice.pins $(wildcard flow/*.tcl)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(PNR_HOME) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
    SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc
flow_var = $(shell $(FLOW) print-$(1) | sed -n 's/^$(1): //p')

# NETLIST INTO THE FLOW
# The stock flow is told not to remake its own synthesis, so a new netlist, constraint file or
# hook script clears every later result.
$(PNR_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SCRIPTS)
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
	$(CHECK_ENV) DB_FILE=$(PNR_RESULTS)/3_place.odb $(PNR_EXE) -exit flow/report_placed.tcl > $(PNR_REPORTS)/placed_timing.txt
	cp $(PNR_REPORTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	mv $@.tmp $@
