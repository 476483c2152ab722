# simulator command lines of the four-state reset check

# the kit's cell models, without their timing, for the netlist
NETLIST_CELL_MODELS = -nospecify $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RESET_STATE_SIM = $(SIM) --threads $(SIM_THREADS) --top reset_state_tb $(SRAM_MODELS) $(IO_MODEL)
