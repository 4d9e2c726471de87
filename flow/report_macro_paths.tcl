# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(DB_FILE)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# PATHS ON BOTH SIDES OF THE MACROS
# Worst setup at the slow corner and worst hold at the fast one, for the reads out of each kind of macro
# and the writes into it.
proc worst {delay corner args} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] 0]
    if {$path eq ""} { return "none" }
    return [format "%.1f" [get_property $path slack]]
}

set groups {
    "quota file read"   {-through {u_quota.u_quota_ram.u_macro/rdata_out*}}
    "status read"       {-through {u_bucket_state.u_status_ram.u_macro/rd_out*}}
    "256x64 read"       {-through {g_way*.u_way.u_info_ram.u_macro/rd_out*}}
    "256x128 read"      {-through {g_way*.u_way.u_key_ram.u_macro/rd_out*}}
    "quota file writes" {-to {u_quota.u_quota_ram.u_macro/*_in*}}
    "status writes"     {-to {u_bucket_state.u_status_ram.u_macro/*_in*}}
    "256x64 writes"     {-to {g_way*.u_way.u_info_ram.u_macro/*_in*}}
    "256x128 writes"    {-to {g_way*.u_way.u_key_ram.u_macro/*_in*}}
}
puts [format "%-20s %12s %12s" "macro paths" "setup SS ps" "hold FF ps"]
foreach {name selection} $groups {
    lassign $selection option pattern
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} { error "macro paths: $pattern matches no pin" }
    puts [format "%-20s %12s %12s" $name [worst max slow $option $pins] [worst min fast $option $pins]]
}
