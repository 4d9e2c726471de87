# CHAINS AS STITCHED
# Each chain is walked from its scan_in buffer through the SI pins to its scan_out buffer.
set block [ord::get_db_block]

# Repair may have put a buffer on a flop's output, with the next SI pin behind it.
proc si_sink {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set flop [si_sink [[$inst findITerm Y] getNet]]
            if {$flop ne ""} { return $flop }
        }
    }
    return ""
}

set chains {}
for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
    set buffer [$block findInst scan_in_buffer_$index]
    set net [[$buffer findITerm Y] getNet]
    set members {}
    while {[set flop [si_sink $net]] ne ""} {
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    lappend chains $members
}

# LEAF ORDER
# Flops are grouped by the net on their clock pin. A chain runs east along the lower half of its band
# and back west along the upper half, as first stitched, now one leaf group at a time.
proc leaf_order {members} {
    set groups [dict create]
    set y_values {}
    foreach flop $members {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        lassign [$flop getLocation] x y
        dict lappend groups $leaf [list $flop $x $y]
        lappend y_values $y
    }
    set y_values [lsort -integer $y_values]
    set middle [lindex $y_values [expr {[llength $y_values] / 2}]]

    set outward {}
    set back {}
    dict for {leaf group} $groups {
        set x_sum 0.0
        set y_sum 0.0
        foreach member $group {
            set x_sum [expr {$x_sum + [lindex $member 1]}]
            set y_sum [expr {$y_sum + [lindex $member 2]}]
        }
        set x_mean [expr {$x_sum / [llength $group]}]
        set y_mean [expr {$y_sum / [llength $group]}]
        if {$y_mean < $middle} {
            lappend outward [list $x_mean [lsort -real -index 1 $group]]
        } else {
            lappend back [list $x_mean [lsort -real -decreasing -index 1 $group]]
        }
    }
    set order {}
    foreach group [lsort -real -index 0 $outward] { foreach member [lindex $group 1] { lappend order [lindex $member 0] } }
    foreach group [lsort -real -decreasing -index 0 $back] { foreach member [lindex $group 1] { lappend order [lindex $member 0] } }
    return $order
}

# STITCH AGAIN
set report [open [file join $::env(REPORTS_DIR) scan_chains_cts.txt] w]
puts $report "# chain position clock stored instance"
set index 0
foreach members $chains {
    set order [leaf_order $members]
    foreach flop $members { [$flop findITerm SI] disconnect }
    set previous [[[$block findInst scan_in_buffer_$index] findITerm Y] getNet]
    set position 0
    set leaf_changes 0
    set last_leaf ""
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_order_${index}_$position"]
            $output connect $previous
        }
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf ne $last_leaf} { incr leaf_changes }
        set last_leaf $leaf
        set clock [expr {$index == [llength $chains] - 1 ? "pclk" : "clk"}]
        puts $report [format "%d %d %s %s %s" $index $position $clock \
            [expr {$position % 2 ? "inverted" : "direct"}] [$flop getName]]
        incr position
    }
    set out_buffer [$block findInst scan_out_buffer_$index]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous
    puts "scan order: chain $index, $position flops over $leaf_changes leaf groups"
    incr index
}
close $report
estimate_parasitics -placement
