read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
