source [file join [file dirname [info script]] clock_tree.tcl]

# MACRO CLOCK GATES
# The step above moves every gate to the mean place of its sinks, which for a macro gate is the macro's
# origin. Each macro gate goes back beside its own clock pin instead, on the pin side of the macro, and
# is fixed there. A pin that is not driven by a gate enabled by that pin's own enable stops the flow.
set macro_clock_pins {clk ce_in rclk ren_in wclk wen_in}
set macro_gate_gap [expr {round(2.2 * $dbu)}]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {clock_pin enable_pin} $macro_clock_pins {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set pin_name "[$inst getName]/$clock_pin"
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || $driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
            error "macro clock pin $pin_name is not driven by a clock gate"
        }
        set gate [$driver getInst]
        if {[[$gate findITerm ENA] getNet] ne [[$inst findITerm $enable_pin] getNet]} {
            error "the gate [$gate getName] of $pin_name is not enabled by the pin's own $enable_pin"
        }
        if {[llength [$net getITerms]] != 2} {
            error "the gate [$gate getName] of $pin_name drives more than that pin"
        }

        lassign [$iterm getAvgXY] found pin_x pin_y
        set box [$inst getBBox]
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
            set x [expr {[$box xMin] - $macro_gate_gap - $width}]
        } else {
            set x [expr {[$box xMax] + $macro_gate_gap}]
        }
        $gate setLocation $x [expr {$pin_y - $height / 2}]
        $gate setPlacementStatus PLACED
        lappend macro_gates [list $gate $iterm $pin_name]
    }
}
detailed_placement

foreach entry $macro_gates {
    lassign $entry gate iterm pin_name
    $gate setPlacementStatus FIRM
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$gate getLocation] x y
    puts [format "macro gate: %-52s at %7.2f %7.2f um, %5.2f um from %s" [$gate getName] [um $x] [um $y] \
        [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] $pin_name]
}
puts "macro gates: [llength $macro_gates] placed at their clock pins"
