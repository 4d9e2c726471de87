# SCAN STRUCTURE OF THE FROZEN LAYOUT
# Each scan flop's cell and the source of its SI pin, traced back through the hold buffers, so that
# the ECO netlist can be given exactly the frozen chains.
read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Repair may have put inverter pairs on a chain net, so the trace counts inversions and fails on an odd count.
proc scan_source {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] { set source [list port [$bterm getName]]; break }
        if {![info exists source]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} { error "scan net [$net getName] has no driver" }
            set inst [$driver getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[string match scan_in_buffer_* $name]} {
                set source [list buffer $name]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                if {[string match INV* $master]} { incr inversions }
                set net [[$inst findITerm A] getNet]
                continue
            } else {
                set source [list pin $name [[$driver getMTerm] getName]]
            }
        }
        if {$inversions % 2} { error "scan net [$net getName] is inverted on its way from $source" }
        return $source
    }
}

set map [open $::env(SCAN_MAP) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        puts $map [list flop $name $master [scan_source [[$inst findITerm SI] getNet]]]
    } elseif {[string match scan_in_buffer_* $name] || [string match scan_out_buffer_* $name]} {
        set input [scan_source [[$inst findITerm A] getNet]]
        set output ""
        foreach bterm [[[$inst findITerm Y] getNet] getBTerms] { set output [$bterm getName] }
        puts $map [list buffer $name $master $input $output]
    }
}
close $map
