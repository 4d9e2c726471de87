# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc rising_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}

# REGISTER MEAN ARRIVAL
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

# MACRO CLOCK SCHEDULE
# The tree builder balances the 22 macro clock pins with the registers. Each pin then moves, through a
# buffer of its own, to the net of the ungated tree within reach whose arrival at the pin comes nearest
# to the register mean less MACRO_CLOCK_LEAD_PS, or stays on its leaf where none comes nearer. The lead
# and its limits are derived in the implementation plan.
set macro_target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD_PS)}]
set macro_reach [expr {80.0 * $::dbu}]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend macro_pins $iterm }
    }
}

# Nets of the ungated tree, each with its arrival and the places of its pins
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    set arrival [expr {$driver eq "NULL" || $driver eq "" ? 0.0 : [rising_arrival [iterm_name $driver]]}]
    set places {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        lappend places [iterm_xy $iterm]
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm Y] getNet] }
    }
    if {$arrival ne ""} { lappend tree_nets [list $net $arrival $places] }
}

# Each pin gets a buffer of its own, placed on the chosen net where that net comes nearest to the pin,
# so the trials for one pin leave the arrivals of the others alone. A first pick assumes 20 ps through
# the buffer and 0.25 ps/um of wire, and the four best picks are then timed.
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach iterm $macro_pins {
    lassign [iterm_xy $iterm] x y
    set leaf [$iterm getNet]
    set leaf_error [expr {abs([rising_arrival [iterm_name $iterm]] - $macro_target)}]
    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net arrival places
        if {$arrival >= $macro_target - 15} continue
        set nearest 1e12
        foreach place $places {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set spot $place
            }
        }
        if {$nearest > $macro_reach} continue
        set estimate [expr {$arrival + 20 + 0.25 * $nearest / $::dbu}]
        lappend candidates [list $net [expr {abs($estimate - $macro_target)}] $spot]
    }
    if {![llength $candidates]} continue

    set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
    set output [odb::dbNet_create $block "macro_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setPlacementStatus PLACED
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 3] {
        lassign $candidate net estimate spot
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}$spot
        estimate_parasitics -placement
        set error [expr {abs([rising_arrival [iterm_name $iterm]] - $macro_target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $candidate
        }
    }
    if {$best_error < $leaf_error} {
        lassign $best net estimate spot
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}$spot
        incr index
    } else {
        $iterm disconnect
        $iterm connect $leaf
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
estimate_parasitics -placement

foreach iterm $macro_pins {
    puts [format "macro clock: %-48s %6.1f ps, target %6.1f ps, on %s" [iterm_name $iterm] \
        [rising_arrival [iterm_name $iterm]] $macro_target [[$iterm getNet] getName]]
}
puts [format "macro clock: register mean %.1f ps, lead %s ps, %d pins on buffers of their own" \
    $register_mean $::env(MACRO_CLOCK_LEAD_PS) $index]

# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree existed, so neighbours often hang on different leaf
# buffers, and the skew between them eats the few picoseconds of a QN to SI hop. Each chain keeps its
# flops and its band, and is stitched again leaf by leaf.
source [file join [file dirname [info script]] scan_order.tcl]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
