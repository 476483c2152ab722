foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_verilog $::env(FAULT_NETLIST)
link_design dragonet_chip

# the die of the netlist alone: crossings and structure read connections, not places
set block [ord::get_db_block]
$block setDieArea [odb::new_Rect 0 0 [expr 2490 * [$block getDbUnitsPerMicron]] [expr 2490 * [$block getDbUnitsPerMicron]]]
write_def $::env(FAULT_DEF)
puts "fault netlist: [llength [$block getInsts]] instances written to $::env(FAULT_DEF)"
