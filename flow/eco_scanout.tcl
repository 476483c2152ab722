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

source $::env(DRAGONET_FLOW)/scan_out_gate.tcl

# Function patches of this ECO, each a script that adds its cells as eco_cells, one of each
# master, which the group of spare cells nearest to their pins then replaces.
foreach patch $::env(ECO_FUNCTION_PATCHES) {
    puts "eco function: $patch"
    source $patch
    source $::env(DRAGONET_FLOW)/spare_take.tcl
}

if {[llength [$block getInsts]] != $cells_before} {
    error "eco scan_out: the layout holds [llength [$block getInsts]] cells, $cells_before before the change"
}

# wires of the changed nets, routed with every other wire held
set eco_stage 5_6_eco_scanout
source $::env(DRAGONET_FLOW)/eco_metal_route.tcl
