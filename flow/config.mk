export DESIGN_NAME = ct_slice
export DESIGN_NICKNAME = ct_slice
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/ct_slice.func.sdc
export FLOW_SDC = $(abspath constraints/ct_slice.func.sdc)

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
# The first full pass, on the plan's 266 x 177 um, routed 27,140 um2 of cells, taps and macros (fill
# and decap aside), which is 57.5%. At 54% that is a core of 50,270 um2, 274.6 x 183.1 um at 1.5:1
# on the site and row grid (0.054 and 0.27 um).
CORE_SIZE ?= 274.59 183.06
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

# CLOCK TREE
# One tree of BUFx12 on M5 and above serves the registers, the clock gates' branches and the macro
# clock pins. Repair waits until the constraints have been read again with the built tree. The
# macro inputs need 50 ps of hold, which the fast corner's repair covers with a small margin.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
    -balance_levels -repair_clock_nets
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = flow/clock_tree.tcl
# The macro clock pins lead the register mean by this much (implementation plan, clock tree).
export MACRO_CLOCK_LEAD_PS = 50
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl
# The macros have no GDS of their own, the register file included.
export GDS_ALLOW_EMPTY = fake.*
