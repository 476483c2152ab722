# One corner's libraries alone, because a session with several gives every view the slow
# corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set kind [string toupper [lindex [split $corner _] 0]]
foreach liberty $::env(${kind}_LIB_FILES) {
    read_liberty $liberty
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints have no driving cells, which the model would otherwise count into every arc.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/dragonet_chip_$corner.spef

write_timing_model -library_name dragonet_chip_${mode}_$corner -cell_name dragonet_chip \
    $::env(HANDOFF_DIR)/dragonet_chip_${mode}_$corner.lib
