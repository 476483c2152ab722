source $::env(SCRIPTS_DIR)/load.tcl
load_design release16.odb release16.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

source $::env(DRAGONET_FLOW)/pad_vias.tcl

set cells_before [llength [$block getInsts]]
set removed [remove_pad_vias $block]
puts "eco rules: $removed via arrays over pads removed"
if {$removed == 0} {
    error "eco rules: no via array over a pad in release 1.6's layout"
}
set again [remove_pad_vias $block]
if {$again != 0} {
    error "eco rules: $again via arrays over pads left after the removal"
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco rules: the layout holds [llength [$block getInsts]] cells, $cells_before before the change"
}

# each supply net still in one piece
source $::env(DRAGONET_FLOW)/supply_check.tcl

write_db $results/6_1_fill.odb
file copy -force $results/release16.sdc $results/6_1_fill.sdc
