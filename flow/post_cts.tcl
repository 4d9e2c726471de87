# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK PINS
# The macros are sinks of the register tree. Their latency is listed against the registers' mean,
# since a macro clocked apart from its registers costs hold buffers on every input.
proc rising_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}
set register_sum 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [rising_arrival $pin]
    if {$arrival ne ""} {
        set register_sum [expr {$register_sum + $arrival}]
        incr register_count
    }
}
set register_mean [expr {$register_sum / $register_count}]
foreach pin [get_pins -hierarchical {*u_macro/clk *u_macro/wclk *u_macro/rclk}] {
    puts [format "clock tree: %-45s %6.1f ps, register mean %6.1f ps" [get_full_name $pin] [rising_arrival $pin] $register_mean]
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
