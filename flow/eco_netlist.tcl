# ECO NETLIST WITH THE FROZEN SCAN CHAINS
# The resynthesized netlist gets the frozen layout's scan flops, chain order and scan port buffers, so
# that the only difference left between the two is the changed logic.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design ct_slice

set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] scan_swap.tcl]

set flops {}
set buffers {}
set map [open $::env(SCAN_MAP)]
while {[gets $map line] >= 0} {
    switch [lindex $line 0] {
        flop { lappend flops [lrange $line 1 end] }
        buffer { lappend buffers [lrange $line 1 end] }
    }
}
close $map

# SCAN PORT BUFFERS
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [[$block findInst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_scan_${inst}_$pin"]
        $iterm connect $net
    }
    return $net
}

proc source_net {block source} {
    switch [lindex $source 0] {
        port { return [port_net $block [lindex $source 1]] }
        buffer { return [output_net $block [lindex $source 1] Y] }
        pin { return [output_net $block [lindex $source 1] [lindex $source 2]] }
    }
    error "no scan source in '$source'"
}

foreach entry $buffers {
    lassign $entry name master input output
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$output ne ""} {
        set bterm [$block findBTerm $output]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
            }
            $bterm disconnect
            if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
        }
        $bterm connect [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect [$bterm getNet]
    }
}

# FLOPS AND CHAINS
set missing 0
foreach entry $flops {
    lassign $entry name master source
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [$db findMaster $master] }
}
if {$missing} { error "$missing scan flops of the frozen layout are not in the ECO netlist" }
foreach entry $flops {
    lassign $entry name master source
    [[$block findInst $name] findITerm SI] connect [source_net $block $source]
}
foreach entry $buffers {
    lassign $entry name master input output
    [[$block findInst $name] findITerm A] connect [source_net $block $input]
}
puts "ECO netlist: [llength $flops] scan flops and [llength $buffers] scan port buffers as in the frozen layout"

write_verilog $::env(ECO_NETLIST)
