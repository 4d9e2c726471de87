# METAL-ONLY CHANGE
# The base's final database takes the tenant guard from its spares. Every net that the patch does not
# touch is made special with its wiring as special wires, so that the router sees it as fixed and
# routes only the touched nets. The result is written as DEF, and only the touched nets' wiring is
# taken from it.
read_db $::env(BASE_DB)
source flow/metal_patch.tcl
set block [ord::get_db_block]

# HOLD EVERY OTHER NET
set touched [dict create]
foreach net $::touched_nets {
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set via_box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] \
                [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal change: $held nets held, [dict size $touched] routed"

# ROUTE THE TOUCHED NETS
# Antennas are cured by metal alone, so that no cell is added.
set_routing_layers -signal $::env(METAL_ROUTING_LAYERS)
lassign [split $::env(METAL_ROUTING_LAYERS) -] bottom top
global_route -allow_congestion
# A call that leaves violations is followed by up to two more, which go on from its wires.
for {set call 0} {$call < 3} {incr call} {
    detailed_route -bridge_antennas -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
        -output_drc $::env(METAL_DRC_REPORT)
    set violations 0
    if {[file exists $::env(METAL_DRC_REPORT)]} {
        set file [open $::env(METAL_DRC_REPORT)]
        set violations [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    puts "metal change: $violations routing violations after call [expr {$call + 1}]"
    if {$violations == 0} break
}

# Spares on nets that still break a rule are named for the next attempt, which leaves them out.
set file [open $::env(METAL_RETRY) w]
if {$violations > 0} {
    set report [open $::env(METAL_DRC_REPORT)]
    foreach {- name} [regexp -all -inline {net:(tenant_guard_\w+)} [read $report]] {
        foreach iterm [[$block findNet $name] getITerms] {
            if {[string match spare_* [[$iterm getInst] getName]]} { puts $file [[$iterm getInst] getName] }
        }
    }
    close $report
}
close $file

set file [open $::env(METAL_TOUCHED_NETS) w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
write_def $::env(METAL_ROUTED_DEF)
