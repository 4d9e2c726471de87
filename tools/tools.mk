# TOOL COMMANDS
comma := ,
space := $(subst ,, )
SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)
EQUIV_EXE ?= $(shell command -v eqcheck)
SIM_EXE ?= $(shell command -v poppy)

# Synthesis gives the same netlist at any thread count; the count is pinned all the same so that
# logs and run times compare.
SYNTH_THREADS = 8
PNR_THREADS ?= 8

BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
WAYS ?= 10
RTL_FILES ?= rtl/ct_pkg.sv $(filter-out rtl/ct_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/ct_slice.func.sdc
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ct_slice.v

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(WAYS) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Warning|Error)|FLOW-04[0-6]' $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/synth_summary.txt
	grep -oE '^ +[A-Za-z0-9]+_ASAP7_75t_(L|SL) ' $@ | awk '{ cells++ } / *_SL $$/ { slvt++ } \
	    END { printf "SLVT %d of %d cells (%.1f%%)\n", slvt, cells, 100 * slvt / cells }' \
	    | tee -a $(SYNTH_DIR)/synth_summary.txt

# ECO SYNTHESIS
# The patched RTL of the ECO copy, with the same script and settings as the frozen netlist.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/ct_slice.v
ECO_RTL_FILES = $(ECO_SRC)/rtl/ct_pkg.sv $(addprefix $(ECO_SRC)/,$(filter-out rtl/ct_pkg.sv,$(RTL_FILES)))

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_EXE) tools/synth.tcl $(ECO_SYNTH_DIR) $(WAYS) $(FUNC_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# EQUIVALENCE
# The placed, stitched netlist against the RTL, with scan_en held low and the scan outputs taken off
# both sides. The checker refuses inputs in its own folder and paths through links, so the job runs
# in the real folder with its inputs one level below. Only exit 0 passes.
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)
EQUIV_BOX_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64, \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: $(BUILD)/layout/placed.def
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	DB_FILE=$(PNR_RESULTS)/3_place.odb NETLIST_FILE=$(EQUIV_DIR)/in/net.v $(PNR_EXE) -exit flow/write_equiv_netlist.tcl
	$(SYNTH_EXE) ref --top ct_slice -G WAYS=$(WAYS) --remove-port scan_out $(foreach lib,$(EQUIV_BOX_LIBS),--lib $(lib)) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS) $(EQUIV_BOX_LIBS)))|' tools/ct_slice.eqy > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml
