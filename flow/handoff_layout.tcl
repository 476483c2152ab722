source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(HANDOFF_DIR)

# abstract, with every layer that the chip uses blocked over the die
write_abstract_lef -bloat_occupied_layers $out/dragonet_chip.lef

# netlists, with and without fill, pad fillers, corners and bond pads
write_verilog -remove_cells [find_physical_only_masters] $out/dragonet_chip.v
write_verilog $out/dragonet_chip_physical.v

# constraints of each mode, as the timer holds them on the built tree
set_mode func
source $::env(DRAGONET_SDC)
set_propagated_clock [all_clocks]
write_sdc -mode func -no_timestamp $out/dragonet_chip_func.sdc

set_mode shift
read_sdc $::env(DRAGONET_SHIFT_SDC)
set_propagated_clock [all_clocks]
write_sdc -mode shift -no_timestamp $out/dragonet_chip_shift.sdc
