# SPARES AND CHAINS
# Spare flops are created first, so that the chains take them in.
source flow/spare_cells.tcl
source flow/scan_stitch.tcl
