source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(HANDOFF_DIR)

# abstract, with every layer that the chip uses blocked over the die
write_abstract_lef -bloat_occupied_layers $out/dragonet_chip.lef

# netlist, without fill, pad fillers, corners and bond pads
write_verilog -remove_cells [find_physical_only_masters] $out/dragonet_chip.v

# parasitics with the kit's rules, which hold one model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/dragonet_chip_typ_1p20V_25C.spef

# constraints of each mode, as the timer holds them on the built tree
set_mode func
source $::env(DRAGONET_SDC)
set_propagated_clock [all_clocks]
write_sdc -mode func -no_timestamp $out/dragonet_chip_func.sdc

set_mode shift
read_sdc $::env(DRAGONET_SHIFT_SDC)
set_propagated_clock [all_clocks]
write_sdc -mode shift -no_timestamp $out/dragonet_chip_shift.sdc
