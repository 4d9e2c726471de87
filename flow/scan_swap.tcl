# SCAN SWAP
# Every DFFHQN becomes the SDFH of its drive and Vt. Both have only QN, so the stored value keeps
# its polarity. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set sync_pattern {*_sync.*}
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match $sync_pattern $name]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr skipped }
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            error "flip-flop $name ($master) has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan swap: $swapped flops swapped, $skipped synchronizer flops left plain"

# CLOCK GATES
# Inferred gates come with SE tied low; every gate opens on scan_en, so shift reaches the registers
# behind it.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
    set enable [$inst findITerm SE]
    set old_net [$enable getNet]
    if {$old_net eq $scan_en} continue
    $enable disconnect
    $enable connect $scan_en
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
}
puts "scan swap: [llength $gates] clock gates open on scan_en"
