# The spliced DEF becomes the change's routed database, on which the flow's finish runs.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(METAL_DEF)
write_db $::env(METAL_DB)
