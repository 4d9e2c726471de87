# CONSTRAINTS AFTER THE TREE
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

# CLOCK BUFFERS NEAR THE SPARES
# The spare clusters are placed before the tree, so a tree buffer can land beyond their reach. With
# SPARE_CLOCK_REACH_UM set, each tree buffer farther than that from every cluster centre (the mean of
# its cells, as the spare report takes it) moves straight towards the nearest centre until it is that
# far; detailed placement makes it legal with the rest after the repair.
if {[info exists ::env(SPARE_CLOCK_REACH_UM)]} {
    set cluster_sums [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set x [expr {$x + [$master getWidth] / 2.0}]
        set y [expr {$y + [$master getHeight] / 2.0}]
        if {[dict exists $cluster_sums $cluster]} {
            lassign [dict get $cluster_sums $cluster] sx sy n
            dict set cluster_sums $cluster [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        } else {
            dict set cluster_sums $cluster [list $x $y 1]
        }
    }
    if {[dict size $cluster_sums] == 0} { error "clock buffers: no spare cluster to measure from" }
    set cluster_centres {}
    dict for {cluster sums} $cluster_sums {
        lassign $sums sx sy n
        lappend cluster_centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set clock_reach [expr {$::env(SPARE_CLOCK_REACH_UM) * $::dbu}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        lassign [$inst getLocation] x y
        set cx [expr {$x + [$master getWidth] / 2.0}]
        set cy [expr {$y + [$master getHeight] / 2.0}]
        set best 1e18
        foreach centre $cluster_centres {
            lassign $centre px py
            set distance [expr {hypot($cx - $px, $cy - $py)}]
            if {$distance < $best} {
                set best $distance
                set target $centre
            }
        }
        if {$best <= $clock_reach} continue
        lassign $target px py
        set scale [expr {1.0 - $clock_reach / $best}]
        set new_x [expr {round($x + ($px - $cx) * $scale)}]
        set new_y [expr {round($y + ($py - $cy) * $scale)}]
        puts [format "clock buffers: %s %.1f um from the nearest spare cluster, moved %.1f um towards it" \
            [$inst getName] [expr {$best / $::dbu}] [expr {hypot($new_x - $x, $new_y - $y) / $::dbu}]]
        $inst setLocation $new_x $new_y
        incr moved
    }
    if {$moved} { detailed_placement }
    estimate_parasitics -placement
    puts "clock buffers: $moved moved within $::env(SPARE_CLOCK_REACH_UM) um of a spare cluster"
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

# MACRO PINS AND THEIR GATES
# Each macro clock pin hangs on its own gate, which stands at the pin. The tree builder leaves the
# gate's output alone or puts buffers on it; either way the walk from the pin back to the gate passes
# only buffers, and a pin reached from anything else stops the flow.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || $driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
            error "macro clock pin [iterm_name $iterm] is not driven through its gate"
        }
        lappend macro_pins [list $iterm [$driver getInst]]
    }
}

# PIN BUFFERS
# The gate cannot drive the macro's clock pin within the clock-pin slew limit, so a buffer at the pin
# drives it, unless the tree builder already put one there.
set pin_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach entry $macro_pins {
    lassign $entry iterm gate
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getName] ne [$gate getName]} {
        lassign [$driver getLocation] x y
        lassign [iterm_xy $iterm] pin_x pin_y
        puts [format "macro clock: %s already driven by %s (%s), %.2f um away" [iterm_name $iterm] [$driver getName] \
            [[$driver getMaster] getName] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]]
        continue
    }
    set buffer [odb::dbInst_create $block $pin_buffer_master "macro_pin_buffer_$index"]
    set gated [odb::dbNet_create $block "macro_gated_clock_$index"]
    $gated setSigType CLOCK
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    lassign [$gate getLocation] x y
    lassign [iterm_xy $iterm] pin_x pin_y
    set shift [expr {$pin_x > $x ? [[$gate getMaster] getWidth] : -[[$buffer getMaster] getWidth]}]
    $buffer setLocation [expr {$x + $shift}] $y
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match macro_pin_buffer_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement
puts "macro clock: $index pin buffers placed at their pins"

# NETS OF THE UNGATED TREE
# Each with its arrival and the places of its pins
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

# MACRO CLOCK SCHEDULE
# A macro is scheduled by moving its gate's clock input, never its clock pin. The gate's clock moves,
# through a buffer of its own placed on the chosen net where that net comes nearest to the gate, to the
# net of the ungated tree whose arrival at the macro pin comes nearest to the register mean less
# MACRO_CLOCK_LEAD_PS, or stays on its leaf where none comes nearer. A first pick counts
# MACRO_FEED_DELAY_PS through each feed buffer, 0.25 ps/um of wire and the present delay from gate to
# pin, within MACRO_FEED_REACH_UM of the gate; the MACRO_FEED_TIMED best are timed. With
# MACRO_FEED_STAGES = 2 a feed may also pass a second buffer beside the gate, which lands between the
# arrivals that one buffer gives from two levels of the tree.
foreach {setting default} {MACRO_FEED_DELAY_PS 20 MACRO_FEED_REACH_UM 80 MACRO_FEED_TIMED 4 MACRO_FEED_STAGES 1} {
    if {![info exists ::env($setting)]} { set ::env($setting) $default }
}
set macro_target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD_PS)}]
set macro_reach [expr {$::env(MACRO_FEED_REACH_UM) * $::dbu}]
set feed_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Connects a gate's clock input through one feed buffer, or through the second one beside the gate.
proc connect_feed {clock_input output near_buffer near_net stages} {
    $clock_input disconnect
    if {$near_buffer ne ""} { [$near_buffer findITerm A] disconnect }
    if {$stages == 2} {
        [$near_buffer findITerm A] connect $output
        $clock_input connect $near_net
    } else {
        $clock_input connect $output
    }
}

set index 0
set two_stage 0
foreach entry $macro_pins {
    lassign $entry iterm gate
    set clock_input [$gate findITerm CLK]
    lassign [iterm_xy $clock_input] x y
    set leaf [$clock_input getNet]
    set pin_arrival [rising_arrival [iterm_name $iterm]]
    set gate_to_pin [expr {$pin_arrival - [rising_arrival [iterm_name $clock_input]]}]
    set leaf_error [expr {abs($pin_arrival - $macro_target)}]
    set candidates {}
    foreach tree_entry $tree_nets {
        lassign $tree_entry net arrival places
        if {$arrival + $gate_to_pin >= $macro_target - 15} continue
        set nearest 1e12
        foreach place $places {
            set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set spot $place
            }
        }
        if {$nearest > $macro_reach} continue
        for {set stages 1} {$stages <= $::env(MACRO_FEED_STAGES)} {incr stages} {
            set estimate [expr {$arrival + $stages * $::env(MACRO_FEED_DELAY_PS) + 0.25 * $nearest / $::dbu + $gate_to_pin}]
            lappend candidates [list $net [expr {abs($estimate - $macro_target)}] $spot $stages]
        }
    }
    if {![llength $candidates]} continue

    set buffer [odb::dbInst_create $block $feed_buffer_master "macro_feed_buffer_$index"]
    set output [odb::dbNet_create $block "macro_feed_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $clock_input disconnect
    $clock_input connect $output
    $buffer setPlacementStatus PLACED
    set near_buffer ""
    set near_net ""
    if {$::env(MACRO_FEED_STAGES) >= 2} {
        set near_buffer [odb::dbInst_create $block $feed_buffer_master "macro_feed_near_buffer_$index"]
        set near_net [odb::dbNet_create $block "macro_feed_near_$index"]
        $near_net setSigType CLOCK
        [$near_buffer findITerm Y] connect $near_net
        lassign [$gate getLocation] gate_x gate_y
        $near_buffer setLocation [expr {$gate_x - [[$near_buffer getMaster] getWidth]}] $gate_y
        $near_buffer setPlacementStatus PLACED
    }
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$::env(MACRO_FEED_TIMED) - 1}]] {
        lassign $candidate net estimate spot stages
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}$spot
        if {$near_buffer ne ""} { connect_feed $clock_input $output $near_buffer $near_net $stages }
        estimate_parasitics -placement
        set error [expr {abs([rising_arrival [iterm_name $iterm]] - $macro_target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $candidate
        }
    }
    set keep_near 0
    if {$best_error < $leaf_error} {
        lassign $best net estimate spot stages
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}$spot
        if {$near_buffer ne ""} {
            connect_feed $clock_input $output $near_buffer $near_net $stages
            if {$stages == 2} {
                set keep_near 1
                incr two_stage
            }
        }
        incr index
    } else {
        $clock_input disconnect
        $clock_input connect $leaf
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    if {$near_buffer ne "" && !$keep_near} {
        [$near_buffer findITerm A] disconnect
        [$near_buffer findITerm Y] disconnect
        odb::dbInst_destroy $near_buffer
        odb::dbNet_destroy $near_net
    }
}
estimate_parasitics -placement
puts [format "macro clock: register mean %.1f ps, lead %s ps, %d gates on feed buffers of their own" \
    $register_mean $::env(MACRO_CLOCK_LEAD_PS) $index]
if {$::env(MACRO_FEED_STAGES) >= 2} { puts "macro clock: $two_stage feeds pass a second buffer beside the gate" }
source [file join [file dirname [info script]] report_macro_clocks.tcl]

# SCAN ORDER BY CLOCK LEAF
source [file join [file dirname [info script]] scan_order.tcl]

# REPAIR
# The request inputs must keep the release 1.2 base's hold margin at sign-off, whose extraction reads
# their paths several picoseconds below the flow's. Their minimum input delay is lowered by
# REQUEST_HOLD_EXTRA_PS while hold is repaired, and set back as the constraints give it afterwards.
set request_inputs [get_ports {req_valid req_opcode* req_tenant* req_action* req_key*}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(REQUEST_HOLD_EXTRA_PS)}] $request_inputs
repair_timing_helper
set_input_delay {*}[at_mean_arrival clk] -min 0 $request_inputs

# SCAN ENABLE TREE
# Both modes hold scan_en constant by case analysis, so the timer carries no transition down the
# scan-enable tree, and every repair sees its nets driven by ideal steps. Sign-off reads the
# transitions that scan_en makes when it changes. With SCAN_ENABLE_REPAIR set, the case analysis is
# lifted while the electrical rules are repaired once more, so the tree is buffered for those
# transitions, and then set back as the constraints give it.
if {[info exists ::env(SCAN_ENABLE_REPAIR)] && $::env(SCAN_ENABLE_REPAIR)} {
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    repair_design_helper
    set_case_analysis 0 [get_ports scan_en]
    estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] report_macro_clocks.tcl]
