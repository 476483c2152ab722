source $::env(SCRIPTS_DIR)/load.tcl
load_design release14.odb release14.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set dbu [$block getDbUnitsPerMicron]

source $::env(DRAGONET_FLOW)/eco_query.tcl

set cells_before [llength [$block getInsts]]
set pins_before [net_pins $block]

# the update bus fix of release 1.2, in spare cells
source $::env(DRAGONET_FLOW)/eco_patch.tcl
source $::env(DRAGONET_FLOW)/spare_take.tcl
if {[llength [$block getInsts]] != $cells_before} {
    error "eco rehearsal: the layout holds [llength [$block getInsts]] cells, $cells_before before the patch"
}

# wires of the changed nets, routed with every other wire held
set eco_stage 5_6_eco_rehearsal
source $::env(DRAGONET_FLOW)/eco_metal_route.tcl
