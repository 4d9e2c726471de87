# PROJECT CHECKS ON THE FINAL LAYOUT
# They read what the layout flow left in build/layout and rebuild nothing, so a missing input
# fails the check.
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= rtl/ct_pkg.sv $(filter-out rtl/ct_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_LAYOUT ?= $(BUILD)/layout
CHECKS_DIR ?= $(BUILD)/checks
FINAL_NETLIST = $(CHECK_LAYOUT)/ct_slice.v
SIM_NETLIST = $(CHECKS_DIR)/ct_slice_sim.v

# Kit models, read where they lie
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
    OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
MACRO_MODELS = $(sort $(wildcard rtl/macros/*.v))
NETLIST_SIM_FILES = $(CELL_MODELS) $(MACRO_MODELS) $(SIM_NETLIST)
RTL_SIM_FILES = $(RTL_FILES) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.v

.PHONY: scan-shift reset-x vt-share

# SCAN SHIFT
SCAN_SEED ?= 1

scan-shift:
	$(PYTHON) scripts/sim_netlist.py $(FINAL_NETLIST) $(SIM_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(CHECK_LAYOUT)/scan_chains.txt $(FINAL_NETLIST) $(CHECKS_DIR)/scan
	tools/scan_shift.sh $(CHECKS_DIR)/scan $(SCAN_SEED) -- $(NETLIST_SIM_FILES) tb/scan_shift_tb.sv

# RESET FROM UNKNOWN STATE
# Both runs go ahead even when the first fails.
reset-x:
	@failed=0; \
	tools/reset_x.sh $(CHECKS_DIR)/reset_x_rtl RTL -- $(RTL_SIM_FILES) tb/reset_x_tb.sv || failed=1; \
	$(PYTHON) scripts/sim_netlist.py $(FINAL_NETLIST) $(SIM_NETLIST) \
	    && tools/reset_x.sh $(CHECKS_DIR)/reset_x_netlist "final netlist" -- $(NETLIST_SIM_FILES) tb/reset_x_tb.sv \
	    || failed=1; \
	exit $$failed

# VT SHARE
vt-share:
	$(PYTHON) scripts/check_vt.py $(CHECK_LAYOUT)/ct_slice.def
