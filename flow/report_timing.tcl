# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(DB_FILE)

# CONSTRAINTS AND PARASITICS
# Before the tree the clocks are ideal; after it the constraints see the built tree.
set ::clock_tree_built [expr {$::env(REPORT_STAGE) ne "placed"}]
read_sdc $::env(CHECK_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_SLOW)]} {
    read_spef -corner slow $::env(SPEF_SLOW)
    read_spef -corner fast $::env(SPEF_FAST)
} else {
    estimate_parasitics -placement
}

# SUMMARY
puts "stage $::env(REPORT_STAGE)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
if {$::clock_tree_built} { report_clock_skew -digits 1 }

# WORST PATHS
report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# AGE RENEW
# The aged way's capture registers through the write path back into the 256x64 write data.
report_checks -path_delay max -from [get_pins {g_way*.u_way.entry_info*/CLK}] \
    -to [get_pins {g_way*.u_way.u_info_ram.u_macro/wd_in*}] -digits 1

# SELECT AND OVER-QUOTA
# The over-quota lookup into each way's capture registers, and the select stage.
report_checks -path_delay max -to [get_pins {g_way*.u_way.tenant_over*/D}] -digits 1
report_checks -path_delay max -to [get_pins {u_select.*/D}] -digits 1
