# HAND-OFF VIEWS
# One view a session: with several corners loaded, a timing model takes the slow corner's
# clock-to-output into the fast view too, which would hide hold misses at the chip level.
if {$::env(VIEW) eq "lef"} {
    read_db $::env(DB_FILE)
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
} else {
    foreach lib $::env(VIEW_LIB_FILES) { read_liberty $lib }
    read_db $::env(DB_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)
    write_timing_model -library_name ct_slice_$::env(VIEW) $::env(VIEW_FILE)
}
