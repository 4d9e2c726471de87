# DESIGN
# Runs in a session of its own on the netlist or a saved layout, so the constraints are read once,
# by the strict finders below.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(DESIGN_NAME)
}

# STRICT FINDERS
# A pattern that matches nothing is only a warning to the timer. Here it stops the check, with the
# command and pattern that failed, unless the call says -quiet.
set empty_matches {}
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $finder ::loose_$finder
    proc $finder {args} [string map [list FINDER $finder] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::loose_FINDER -quiet {*}$options $pattern]]} {
                    lappend ::empty_matches "FINDER $pattern"
                }
            }
        }
        return [::loose_FINDER {*}$args]
    }]
}
read_sdc $::env(CHECK_SDC)

# CHECKS
set report $::env(CHECK_REPORT)
check_setup -verbose > $report
set handle [open $report a]
foreach match $empty_matches { puts $handle "Constraint matches nothing: $match" }
close $handle

set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
    puts $findings
    puts "constraints check failed, see $report"
    exit 1
}
puts "constraints check passed: every endpoint constrained and every pattern matched"
