# The 1.2 GHz grade: release 1.0's settings with its own constraints.
include flow/config.mk

# NETLIST AND CONSTRAINTS
export SDC_FILE = constraints/ct_slice_1g2.func.sdc
export FLOW_SDC = $(abspath constraints/ct_slice_1g2.func.sdc)
