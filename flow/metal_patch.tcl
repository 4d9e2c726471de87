# TENANT GUARD FROM SPARES
# The gate-level patch of the tenant guard, made from the base's spare cells. Each gate takes the free
# spare nearest to its inputs that can serve its function; nets are cut and made in the database.
# Sourced by the metal stage after read_db; it leaves the list of touched nets in ::touched_nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(METAL_PATCH_REPORT) w]

proc register_qn {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal patch: no register $name" }
    return [[$inst findITerm QN] getNet]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTER OUTPUTS
# Every register has only QN, so the patch reads the complements (prefix n).
set signals [dict create]
set places [dict create]
proc tap {key name} {
    global signals places
    set net [register_qn $name]
    dict set signals $key $net
    dict set places $key [location [[ord::get_db_block] findInst $name]]
}
for {set way 0} {$way < 10} {incr way} {
    tap nkey_match$way "g_way\\\[$way\\\].u_way.key_match\$_DFF_P_"
    tap nown_tenant$way "g_way\\\[$way\\\].u_way.own_tenant\$_DFF_P_"
    tap nvalid$way "u_bucket_state.bucket_status\\\[$way\\\]\$_DFF_P_"
    tap nforward_key$way "u_forward.forward_key_way\\\[$way\\\]\$_DFF_P_"
    tap nforward_info$way "u_forward.forward_info_way\\\[$way\\\]\$_DFF_P_"
}
tap nforward_match {u_forward.forward_match$_DFF_P_}
tap nforward_own {u_forward.forward_own$_DFF_P_}
tap nop_valid {u_forward.op_valid$_DFF_P_}
tap nop_operation1 {u_forward.op_operation\[1\]$_DFF_P_}
tap nop_operation0 {u_forward.op_operation\[0\]$_DFF_P_}
for {set bit 0} {$bit < 4} {incr bit} {
    tap ncode$bit "u_select.select_code\\\[$bit\\\]\$_DFF_P_"
}
tap nwrite_info {u_select.select_write_info$_DFF_P_}
tap nwrite_status {u_select.select_write_status$_DFF_P_}
tap nselect_valid {u_select.select_valid$_DFF_P_}
tap nreset {u_core_reset_sync.stage2_q$_DFF_P_}

set event_reject [$block findInst {u_write.event_reject$_DFF_P_}]
dict set signals reject_next [[$event_reject findITerm D] getNet]
dict set places reject_next [location $event_reject]

# FREE SPARES
set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_L$} $master {} cell
    if {$cell eq "TIELOx1"} continue
    dict lappend spares $cell $inst
}

# OWNER REGISTER
# The spare flop nearest the select registers holds the owner term. It runs on the free clock, so
# a path on its D holds the value while no operation is valid, as the gated select registers do.
set select_place [dict get $places ncode1]
set owner ""
set best 1e18
set flops [concat [dict get $spares SDFHx1] [expr {[dict exists $spares SDFHx2] ? [dict get $spares SDFHx2] : {}}]]
foreach inst $flops {
    lassign [location $inst] x y
    set distance [expr {abs($x - [lindex $select_place 0]) + abs($y - [lindex $select_place 1])}]
    if {$distance < $best} {
        set best $distance
        set owner $inst
    }
}
regsub {_ASAP7_75t_L$} [[$owner getMaster] getName] {} owner_cell
dict set spares $owner_cell [lsearch -all -inline -not -exact [dict get $spares $owner_cell] $owner]
# It takes the name of the change's register, so that the equivalence checks pair the two.
set spare_name [$owner getName]
$owner rename {u_select.select_foreign$_DFF_P_}
puts $report "owner register $spare_name renamed [$owner getName]"
dict set signals owner [[$owner findITerm QN] getNet]
dict set places owner [location $owner]

# GATES
# name function inputs. The owner term T is a hit on a way held by another tenant, in an UPDATE or
# INSERT. The refusal r = T & ~code[1], since REJECT_QUOTA is the one code with bit 1 set that can
# follow such a hit. REJECT_QUOTA writes nothing, so T alone gates the write enables. The owner
# register stores T, as the change's register does, so that the equivalence checks pair the two, and
# an inverter on its QN gives T back. Outputs to the select registers' loads are complements, as the
# QN pins were.
# The registers that the patch reads also start the select stage, so each takes only a short stub:
# a gate is anchored beside the register it reads, and a register that no such gate serves is read
# through a buffer beside it. The forwarded match and owner reach the ten ways through a buffer each.
set gates {}
set anchors [dict create]
lappend gates {nforward_match_ways BUF nforward_match}
lappend gates {nforward_own_ways BUF nforward_own}
dict set anchors nforward_match_ways nforward_match
dict set anchors nforward_own_ways nforward_own
for {set way 0} {$way < 10} {incr way} {
    lappend gates [list nkey_match_tap$way BUF nkey_match$way]
    lappend gates [list nown_tenant_tap$way BUF nown_tenant$way]
    lappend gates [list forward_key$way INV nforward_key$way]
    lappend gates [list forward_info$way INV nforward_info$way]
    lappend gates [list nmatch$way AO22 forward_key$way nforward_match_ways nforward_key$way nkey_match_tap$way]
    lappend gates [list owned$way OAI22 nforward_info$way nforward_own_ways forward_info$way nown_tenant_tap$way]
    lappend gates [list foreign$way NOR3 nvalid$way nmatch$way owned$way]
    dict set anchors nkey_match_tap$way nkey_match$way
    dict set anchors nown_tenant_tap$way nown_tenant$way
    dict set anchors forward_key$way nforward_key$way
    dict set anchors nmatch$way nforward_key$way
    dict set anchors forward_info$way nforward_info$way
    dict set anchors owned$way nforward_info$way
    dict set anchors foreign$way nvalid$way
}
lappend gates {none_low NOR3 foreign0 foreign1 foreign2}
lappend gates {none_middle NOR3 foreign3 foreign4 foreign5}
lappend gates {none_high NOR3 foreign6 foreign7 foreign8}
lappend gates {any_low NAND3 none_low none_middle none_high}
lappend gates {change XOR2 nop_operation1 nop_operation0}
lappend gates {owner_term OA21 any_low foreign9 change}
lappend gates {op_valid INV nop_valid}
lappend gates {owner_true INV owner}
lappend gates {owner_next AO22 op_valid owner_term nop_valid owner_true}
lappend gates {nrefused NAND2 owner_true ncode1}
lappend gates {refused INV nrefused}
lappend gates {nguarded_write_info OR2 nwrite_info owner_true}
lappend gates {nguarded_write_status OR2 nwrite_status owner_true}
lappend gates {nguarded_code3 AND2 ncode3 nrefused}
lappend gates {nguarded_code2 OR2 ncode2 refused}
lappend gates {nguarded_code1 AND2 ncode1 nrefused}
lappend gates {nguarded_code0 AND2 ncode0 nrefused}
lappend gates {reject_event NOR3 nreset nselect_valid nrefused}
lappend gates {guarded_reject_next OR2 reject_next reject_event}

# Each function by the spares that serve it, with the pin order of its inputs. Pins left out stay on
# the tie net, so AO22 with its second pair low is an AND.
set serving {
    BUF   {{BUFx4 {A 0}} {BUFx2 {A 0}} {HB1xp67 {A 0}} {AO22x2 {A1 0 A2 0}}}
    INV   {{INVx2 {A 0}} {INVx1 {A 0}} {NAND2x1 {A 0 B 0}} {NOR2x1 {A 0 B 0}}}
    NOR2  {{NOR2x1 {A 0 B 1}} {NOR3x1 {A 0 B 1 C 1}}}
    NOR3  {{NOR3x1 {A 0 B 1 C 2}}}
    NAND2 {{NAND2x1 {A 0 B 1}} {NAND3x1 {A 0 B 1 C 1}} {OAI22x1 {A1 0 A2 0 B1 1 B2 1}}}
    NAND3 {{NAND3x1 {A 0 B 1 C 2}}}
    XOR2  {{XOR2x1 {A 0 B 1}}}
    OA21  {{OA21x2 {A1 0 A2 1 B 2}}}
    AO22  {{AO22x2 {A1 0 A2 1 B1 2 B2 3}} {AO22x1 {A1 0 A2 1 B1 2 B2 3}}}
    OAI22 {{OAI22x1 {A1 0 A2 1 B1 2 B2 3}}}
    AND2  {{AO22x2 {A1 0 A2 1}} {AO22x1 {A1 0 A2 1}}}
    OR2   {{AO22x2 {A1 0 A2 0 B1 1 B2 1}} {AO22x1 {A1 0 A2 0 B1 1 B2 1}}}
}

# MAP
# The first spare type listed wins unless another is 10 um nearer. Gates ahead of the owner register
# aim between their inputs and that register, by the weight METAL_PULL, so that the owner term's
# chain does not zigzag between clusters. Spares listed in METAL_AVOID are left out.
set pull $::env(METAL_PULL)
set owner_x [lindex [dict get $places owner] 0]
set owner_y [lindex [dict get $places owner] 1]
set front 1
foreach name [split $::env(METAL_AVOID)] {
    dict for {cell insts} $spares {
        dict set spares $cell [lsearch -all -inline -not -exact $insts [$block findInst $name]]
    }
}
set used {}
set touched [dict create]
puts $report "# gate function spare cell x_um y_um inputs"
foreach gate $gates {
    set inputs [lassign $gate name function]
    set sum_x 0
    set sum_y 0
    foreach input $inputs {
        if {![dict exists $places $input]} { error "metal patch: $name reads $input before it is made" }
        lassign [dict get $places $input] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set target_x [expr {$sum_x / [llength $inputs]}]
    set target_y [expr {$sum_y / [llength $inputs]}]
    if {[dict exists $anchors $name]} {
        lassign [dict get $places [dict get $anchors $name]] target_x target_y
    } elseif {$front} {
        set target_x [expr {($target_x + $pull * $owner_x) / (1 + $pull)}]
        set target_y [expr {($target_y + $pull * $owner_y) / (1 + $pull)}]
    }
    if {$name eq "owner_next"} { set front 0 }

    set choice ""
    set best 1e18
    set rank 0
    foreach option [dict get $serving $function] {
        lassign $option cell pins
        if {![dict exists $spares $cell]} continue
        foreach inst [dict get $spares $cell] {
            lassign [location $inst] x y
            set cost [expr {abs($x - $target_x) + abs($y - $target_y) + $rank * 10 * $dbu}]
            if {$cost < $best} {
                set best $cost
                set choice [list $inst $cell $pins]
            }
        }
        incr rank
    }
    if {$choice eq ""} { error "metal patch: no free spare for $name ($function)" }
    lassign $choice inst cell pins
    dict set spares $cell [lsearch -all -inline -not -exact [dict get $spares $cell] $inst]

    # Inputs leave the cluster's tie net.
    $inst setDoNotTouch 0
    foreach {pin index} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        set net [dict get $signals [lindex $inputs $index]]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    set output [odb::dbNet_create $block tenant_guard_$name]
    [$inst findITerm Y] connect $output
    $inst setDoNotTouch 1
    dict set touched [$output getName] $output
    dict set signals $name $output
    dict set places $name [location $inst]
    lappend used [$inst getName]
    lassign [location $inst] x y
    puts $report [format "%s %s %s %s %.2f %.2f %s" $name $function [$inst getName] $cell \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $inputs ,]]
}

# OWNER REGISTER INPUT
set d [$owner findITerm D]
set tie_net [$d getNet]
$tie_net setDoNotTouch 0
dict set touched [$tie_net getName] $tie_net
$d disconnect
$d connect [dict get $signals owner_next]
puts $report "owner register [$owner getName] D [[dict get $signals owner_next] getName] QN [[dict get $signals owner] getName]"

# CUTS
# The functional loads of each select register move to the guarded net. The register's own scan
# path stays, with any hold buffer on it, and a buffer shared by both would be an error.
proc move_loads {from to keep} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || [lsearch -exact $keep [$inst getName]] >= 0} continue
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set scan 0
            set functional 0
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                if {[[$load getMTerm] getName] eq "SI"} { incr scan } else { incr functional }
            }
            if {$scan && $functional} { error "metal patch: [$inst getName] drives functional and scan loads" }
            if {$scan} continue
        }
        $iterm disconnect
        $iterm connect $to
        incr moved
    }
    return $moved
}
foreach {register guarded} {
    nwrite_info nguarded_write_info nwrite_status nguarded_write_status
    ncode3 nguarded_code3 ncode2 nguarded_code2 ncode1 nguarded_code1 ncode0 nguarded_code0
} {
    set from [dict get $signals $register]
    set to [dict get $signals $guarded]
    set moved [move_loads $from $to $used]
    if {$moved == 0} { error "metal patch: no functional load on [$from getName]" }
    puts $report "cut [$from getName]: $moved loads to [$to getName]"
}
set reject_d [$event_reject findITerm D]
$reject_d disconnect
$reject_d connect [dict get $signals guarded_reject_next]
puts $report "cut [[dict get $signals reject_next] getName]: [$event_reject getName] D to [[dict get $signals guarded_reject_next] getName]"

set ::touched_nets [dict values $touched]
puts $report "spares used: [llength $used]"
puts $report "nets touched: [llength $::touched_nets]"
foreach net [lsort [dict keys $touched]] { puts $report "touched $net" }
close $report
puts "metal patch: [llength $used] spares used, [llength $::touched_nets] nets touched"
