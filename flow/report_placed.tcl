# SLOW CORNER, FUNCTIONAL MODE
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(DB_FILE)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1

# AGE RENEW
# The aged way's capture registers through the write path back into the 256x64 write data.
report_checks -path_delay max -from [get_pins {g_way*.u_way.entry_info*/CLK}] \
    -to [get_pins {g_way*.u_way.u_info_ram.u_macro/wd_in*}] -digits 1

# SELECT AND OVER-QUOTA
# The over-quota lookup into each way's capture registers, and the select stage.
report_checks -path_delay max -to [get_pins {g_way*.u_way.tenant_over*/D}] -digits 1
report_checks -path_delay max -to [get_pins {u_select.*/D}] -digits 1
