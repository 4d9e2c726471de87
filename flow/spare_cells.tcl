# SPARE CELLS
# Clusters of spare gates and scan flops are created after global placement, ahead of scan
# stitching, so that a later change can be made in the metal layers alone. Gates have their inputs
# tied low and their outputs open, and are dont_touch. Flops are scan flops on clk with D tied low;
# they stay free for the tree builder and join the chains like any other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]

# Clusters alternate between XOR and XNOR.
# Drives are a step above the smallest where the kit has one, since a spare cannot be resized once it
# is used, and one flop is of the larger size, for a register with several loads.
set cluster_cells {
    inv0 INVx2 inv1 INVx2 buf BUFx4 nand2 NAND2x1 nand3 NAND3x1 nor2 NOR2x1 nor3 NOR3x1
    ao22 AO22x2 oa21 OA21x2 oai22 OAI22x1 xor XOR2x1 hold HB1xp67 flop0 SDFHx2 flop1 SDFHx1
}

# LOGIC CELL SITES
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    lassign [$inst getLocation] x y
    lappend logic [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
# Hold, clock and port buffers come later and gather at the macros' pins and the block's own pins, so
# each of those counts as a logic cell too.
set macro_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] isSpecial]} continue
    set box [$bterm getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr macro_pins
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        set box [$iterm getBBox]
        lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr macro_pins
    }
}
puts "spare cells: [expr {[llength $logic] - $macro_pins}] placed logic cells, $macro_pins macro and block pins"

proc nearest {centers x y} {
    set best 1e18
    foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

# WAYS
# The ways are counted from the key macros, as the macro placement does. Their numbers must run from 0
# without a gap, and no register may belong to a way without a macro.
set way_pattern {g_way\\?\[(\d+)\\?\]}
set ways {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp $way_pattern [$inst getName] -> way]} { error "spare cells: key macro [$inst getName] has no way number" }
    lappend ways $way
}
set ways [lsort -integer $ways]
if {[llength $ways] < 2 || $ways ne [lsort -integer -unique $ways] || [lindex $ways end] != [llength $ways] - 1} {
    error "spare cells: cannot count the ways, key macros of ways {$ways}"
}
foreach inst [$block getInsts] {
    if {[regexp $way_pattern [$inst getName] -> way] && $way >= [llength $ways]} {
        error "spare cells: [$inst getName] belongs to way $way, but there are [llength $ways] key macros"
    }
}
puts "spare cells: [llength $ways] ways"

# CLUSTER CENTRES
# One cluster sits at the registers of each group that a change is most likely to touch (names as
# the netlist escapes them). The rest are chosen greedily on a grid of bins, each where it brings
# the most logic cells within reach, until every logic cell is.
set centers {}
set groups {}
foreach way $ways {
    lappend groups [list "g_way\\\[$way\\\].u_way.key_match"] [list "g_way\\\[$way\\\].u_way.own_tenant"]
}
lappend groups {u_select.select_code u_select.select_write_} {u_select.select_} {u_bucket_state.bucket_status}
lappend groups {u_forward.forward_key_way u_forward.forward_info_way} {u_forward.forward_match u_forward.forward_own}
lappend groups {u_forward.op_} {u_write.event_} {u_quota.access_ u_quota.credit_} {u_request_in.in_} {u_rsp_queue.out_}
foreach patterns $groups {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        foreach prefix $patterns {
            if {[string first $prefix $name] == 0} {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "spare cells: no register matches $patterns" }
    lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set group_count [llength $centers]

set bin [expr {$::env(SPARE_BIN_UM) * $dbu}]
set bins [dict create]
foreach site $logic {
    lassign $site x y
    dict incr bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
}
proc bin_centre {key bin} {
    lassign $key i j
    return [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}]]
}
# A bin counts as within reach when its farthest corner is.
set inner [expr {$reach - $bin * 0.71}]
set uncovered [dict create]
dict for {key count} $bins {
    lassign [bin_centre $key $bin] x y
    if {[nearest $centers $x $y] > $inner} { dict set uncovered $key $count }
}
set neighbours [dict create]
dict for {key count} $bins {
    lassign [bin_centre $key $bin] x y
    set near {}
    dict for {other count} $bins {
        lassign [bin_centre $other $bin] ox oy
        if {hypot($x - $ox, $y - $oy) <= $inner} { lappend near $other }
    }
    dict set neighbours $key $near
}
while {[dict size $uncovered] > 0} {
    set best_gain 0
    dict for {key near} $neighbours {
        set gain 0
        foreach other $near {
            if {[dict exists $uncovered $other]} { incr gain [dict get $uncovered $other] }
        }
        if {$gain > $best_gain} {
            set best_gain $gain
            set best $key
        }
    }
    foreach other [dict get $neighbours $best] { dict unset uncovered $other }
    lassign [bin_centre $best $bin] x y
    lappend centers [list [expr {int($x)}] [expr {int($y)}]]
}

set worst 0
foreach site $logic {
    lassign $site x y
    set distance [nearest $centers $x $y]
    if {$distance > $worst} { set worst $distance }
}
puts [format "spare cells: %d clusters (%d at register groups), every logic cell within %.1f um" \
    [llength $centers] $group_count [expr {$worst / $dbu}]]

# CREATE
# Cells of a cluster are laid out in two rows about its centre, and detailed placement makes them
# legal. One tie cell per cluster holds every input low.
set clock_net [[$block findBTerm clk] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set row_height [[$db findMaster INVx1_ASAP7_75t_L] getHeight]
set report [open $::env(SPARE_REPORT) w]
puts $report "# cluster x_um y_um cells"
set index 0
foreach center $centers {
    lassign $center cx cy
    set prefix [format "spare_%02d" $index]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach {role cell} $cluster_cells {
        if {$role eq "xor" && $index % 2} {
            set role xnor
            set cell XNOR2x1
        }
        set master [$db findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} { error "spare cells: no master $cell" }
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        if {[string match SDFH* $cell]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_en
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
        }
        lappend cells $inst
    }

    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set x [expr {$cx - $width / 4}]
    set start $x
    set y $cy
    foreach inst $cells {
        if {$x - $start > $width / 2} {
            set x $start
            set y [expr {$cy - $row_height}]
        }
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    $tie_net setDoNotTouch 1
    puts $report [format "%s %.2f %.2f %d" $prefix [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $cells]]
    incr index
}
close $report
puts "spare cells: [expr {$index * ([llength $cluster_cells] / 2 + 1)}] cells in $index clusters"
