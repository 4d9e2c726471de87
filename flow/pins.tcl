# PIN ORDER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set pins_by_edge [dict create south {} west {}]
set handle [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge order pin
    dict lappend pins_by_edge $edge [list $order $pin]
}
close $handle

set listed {}
dict for {edge pins} $pins_by_edge {
    foreach entry $pins { lappend listed [lindex $entry 1] }
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set unlisted {}
foreach port $ports { if {$port ni $listed} { lappend unlisted $port } }
set unknown {}
foreach pin $listed { if {$pin ni $ports} { lappend unknown $pin } }
if {[llength $unlisted] || [llength $unknown]} {
    error "pin order file and netlist differ: not listed {$unlisted}, not in the netlist {$unknown}"
}

# SOUTH EDGE
# Vertical M5 pins, spread evenly over the core width and snapped to the M5 tracks.
set pins [lsort -integer -index 0 [dict get $pins_by_edge south]]
set first [expr {[$core xMin] / double($dbu) + 2.0}]
set last [expr {[$core xMax] / double($dbu) - 2.0}]
set pitch [expr {($last - $first) / ([llength $pins] - 1)}]
set index 0
foreach entry $pins {
    set x [expr {$first + $index * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [lindex $entry 1] -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
    incr index
}

# WEST EDGE
# Horizontal M4 pins from the south-west corner upwards, APB first, 10 M4 tracks apart unless the
# settings close them up, so that all of them face the band below the macro columns.
set pins [lsort -integer -index 0 [dict get $pins_by_edge west]]
set first [expr {[$core yMin] / double($dbu) + 2.0}]
set west_pitch [expr {[info exists ::env(WEST_PIN_PITCH_UM)] ? $::env(WEST_PIN_PITCH_UM) : 0.48}]
set index 0
foreach entry $pins {
    set y [expr {$first + $index * $west_pitch}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name [lindex $entry 1] -layer M4 -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
    incr index
}
