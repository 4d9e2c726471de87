foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# The supply mesh would cover everything else, so its wires are dropped from this session.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
