# The equivalence check compares the layout without its scan outputs, which the RTL ties low.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
