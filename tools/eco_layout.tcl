# FROZEN DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(FROZEN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# HOLD THE FROZEN PLACEMENT
# Fill comes out so that new cells find room, and every other cell is locked, so that only new and
# resized cells are placed. The fill step of the flow puts fill back afterwards.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
puts "ECO: [llength $held] cells held in place"

# FUNCTIONAL CHANGE
# The router keeps every wire that still serves and globally routes the nets that changed.
update_layout -sdc $::env(FLOW_SDC) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -repair_args "-hold_margin $::env(HOLD_SLACK_MARGIN)" $::env(ECO_NETLIST)

# Cells that the change removed are gone from the list's names.
set removed 0
foreach name $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    $inst setPlacementStatus PLACED
}
puts "ECO: $removed held cells removed by the change"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_DB)
