foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# one extraction for each corner, each from rules with that corner's capacitance
define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(HANDOFF_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(HANDOFF_DIR)/dragonet_chip_$corner.spef
}
