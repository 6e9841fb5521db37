# parasitics of a routed DEF at one corner, written as SPEF
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# the rules hold no via resistance, and neither does the technology LEF
foreach cut [split $::env(EXTRACT_CUTS) ,] {
    lassign [split $cut =] layer ohms
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
