export DESIGN_NAME = ct_slice
export DESIGN_NICKNAME = ct_slice
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/ct_slice.func.sdc

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# OUTLINE
# Synthesis gives about 3,000 um2 of standard cells at 10 ways. With 25% more for scan flops, hold
# buffers, taps, the clock tree and repair, cells and the 22 macros (21,699 um2) take about
# 25,500 um2, so 54% is a core of 47,200 um2, 266 x 177 um at 1.5:1 on the site and row grid
# (0.054 and 0.27 um). The outline is recomputed at RTL freeze from the first routed cell area.
CORE_SIZE ?= 266.112 177.39
CORE_MARGIN_UM = 2.16
export CORE_AREA = $(shell echo $(CORE_SIZE) $(CORE_MARGIN_UM) | awk '{print $$3, $$3, $$1 + $$3, $$2 + $$3}')
export DIE_AREA = $(shell echo $(CORE_SIZE) $(CORE_MARGIN_UM) | awk '{print 0, 0, $$1 + 2 * $$3, $$2 + 2 * $$3}')

# FLOORPLAN
export PIN_ORDER_FILE = flow/ct_slice.pins
export FOOTPRINT_TCL = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
# Rows stop 2.16 um from every macro. That closes the 4 um gaps between the backs of neighbouring
# pairs and the slivers beside the outer columns, where neither useful logic nor a tap fits.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PRE_FLOORPLAN_TCL = flow/dont_use.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/check_layout.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_REPORT = $(REPORTS_DIR)/scan_chains.txt

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
