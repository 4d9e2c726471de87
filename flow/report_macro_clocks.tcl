# DESIGN
# Sourced inside the clock tree step, or run alone on a database with DB_FILE and the libraries.
if {[info exists ::env(DB_FILE)] && [ord::get_db_block] eq "NULL"} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
    read_db $::env(DB_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[info exists ::env(SPEF_SLOW)]} {
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
    } else {
        estimate_parasitics -placement
    }
}

proc macro_clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

set report_block [ord::get_db_block]

# REGISTER MEAN
set report_sum 0.0
set report_count 0
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [macro_clock_arrival [get_full_name $pin]]
    if {$arrival eq ""} continue
    set report_sum [expr {$report_sum + $arrival}]
    incr report_count
}
set report_mean [expr {$report_sum / $report_count}]

# MACRO CLOCK PINS
# Arrival, slew and the gate's enable slack at the slow corner. The walk from each pin back to its
# gate may pass buffers only, and the gate's enable must be the pin's own: both nets lead back, through
# buffers alone, to the same net, since a repair may buffer one branch of the enable for hold.
proc enable_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}
puts [format "%-44s %-54s %-36s %8s %7s %7s %8s" "macro clock pin" "gate" "pin driver" "arrival" "lead" "slew" "enable"]
set report_pins 0
set worst_enable 1e9
set leads {}
set worst_slew 0.0
foreach inst [$report_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {clock_pin enable_pin} {clk ce_in rclk ren_in wclk wen_in} {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set pin_name "[$inst getName]/$clock_pin"
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "macro clock pin $pin_name is open" }
        set pin_driver [$net getFirstOutput]
        set driver $pin_driver
        while {$driver ne "NULL" && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || $driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
            error "macro clock pin $pin_name is not driven through a clock gate"
        }
        set gate [$driver getInst]
        if {[enable_source [[$gate findITerm ENA] getNet]] ne [enable_source [[$inst findITerm $enable_pin] getNet]]} {
            error "the gate [$gate getName] of $pin_name is not enabled by the pin's own $enable_pin"
        }
        set arrival [macro_clock_arrival $pin_name]
        if {$arrival eq ""} { error "no rising clk arrival at $pin_name" }
        set lead [expr {$report_mean - $arrival}]
        set slew [get_property [get_pins $pin_name] slew_max]
        set enable [get_property [get_pins "[$gate getName]/ENA"] slack_max]
        puts [format "%-44s %-54s %-36s %8.1f %7.1f %7.1f %8.1f" $pin_name [$gate getName] \
            "[[$pin_driver getInst] getName] [[[$pin_driver getInst] getMaster] getName]" $arrival $lead $slew $enable]
        incr report_pins
        lappend leads $lead
        set worst_enable [expr {min($worst_enable, $enable)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
}
set leads [lsort -real $leads]
puts [format "macro clock pins: %d, each behind its own gate; register mean %.1f ps; lead %.1f to %.1f ps; worst pin slew %.1f ps; worst enable slack at the gates %.1f ps" \
    $report_pins $report_mean [lindex $leads 0] [lindex $leads end] $worst_slew $worst_enable]
