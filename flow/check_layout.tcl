# MACROS
# Every macro must be placed and fixed, lie inside the core and overlap no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "macros $name and [$other getName] overlap"
        }
    }
}

# SUPPLY PINS
# Every supply pin of every instance must sit on VDD or VSS, and both nets must form one grid.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_pins
            if {$open_pins <= 20} { lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected" }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems "supply net $net: $message"
    }
}

if {[llength $problems]} {
    puts [join $problems "\n"]
    error "floorplan check failed: [llength $problems] problems, $open_pins open supply pins"
}
puts "floorplan check passed: [llength $macros] macros legal, every supply pin on its net"
