# SCAN FLOPS BY CLOCK
# Each scan flop is traced back through clock gates and buffers to its clock port. pclk flops fill the
# last chain, clk flops the others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} { set input $iterm; break }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock]
}

# CHAIN ORDER
# clk flops are cut into horizontal bands of equal count, one chain each. A chain runs east along the
# lower half of its band and back west along the upper half, so both its ends lie near the west edge
# where scan_in and scan_out are placed.
proc band_order {members} {
    set members [lsort -real -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $members $half end]]
    return [concat $outward $back]
}

set chains {}
set core_flops [lsort -real -index 2 [dict get $flops clk]]
set core_chains [expr {$chain_count - 1}]
set size [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [band_order [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
}
lappend chains [band_order [dict get $flops pclk]]

# STITCH
# SDFH has only QN, so each hop inverts: the flop at position p stores scan_in XOR (p mod 2). Each
# scan port gets a buffer of its own, since the last flop's output also drives functional logic.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
        }
    }
}

proc port_buffer {block master name input location} {
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $output
}

set report [open $::env(SCAN_REPORT) w]
puts $report "# chain position clock stored instance"
set index 0
foreach members $chains {
    if {![llength $members]} { error "scan chain $index is empty" }
    set first [lindex $members 0 0]
    set previous [port_buffer $block $buffer_master "scan_in_buffer_$index" \
        [port_net $block scan_in\[$index\]] [$first getLocation]]
    set position 0
    foreach member $members {
        lassign $member inst x y clock
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
            $output connect $previous
        }
        puts $report [format "%d %d %s %s %s" $index $position $clock \
            [expr {$position % 2 ? "inverted" : "direct"}] [$inst getName]]
        incr position
    }

    set out_port [$block findBTerm scan_out\[$index\]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        remove_drivers $old_net
        $out_port disconnect
        if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }
    set last [lindex $members end 0]
    $out_port connect [port_buffer $block $buffer_master "scan_out_buffer_$index" $previous [$last getLocation]]
    puts "scan chain $index: $position flops on $clock"
    incr index
}
close $report
