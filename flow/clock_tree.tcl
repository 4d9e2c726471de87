# CLOCK WIRES
# Clock nets are estimated as M5 wires, the lowest layer they are routed on. The platform's value
# (about 51 ohm/um) is more than twice M5's and makes the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu

proc um {value} { return [expr {$value / double($::dbu)}] }

# CLOCK ENTRY
# Both clocks enter on the west edge, at the height of the south band.
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    puts [format "clock entry: %-4s on the west edge at y = %.2f um, %d sinks before the tree" \
        $port [um [$box yMin]] [llength [[$bterm getNet] getITerms]]]
}

# CLOCK GATES
# A gate stands at the centre of the registers it clocks, so the ungated tree carries the clock into
# the channel or band where they sit and the gated branch stays local. Placement leaves a way's
# capture gate beside its enable logic in the middle of the band, up to 100 um from its channel.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x_sum 0.0
    set y_sum 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr sinks
    }
    if {$sinks == 0} continue
    lassign [$inst getLocation] x y
    set target_x [expr {round($x_sum / $sinks)}]
    set target_y [expr {round($y_sum / $sinks)}]
    if {hypot($target_x - $x, $target_y - $y) > 10 * $dbu} {
        $inst setLocation $target_x $target_y
        incr gates_moved
    }
}
detailed_placement
puts "clock gates: $gates_moved moved to the centre of their registers"
