# simulator command lines of the four-state reset check

# the kit's cell models, without their timing, for the netlist
NETLIST_CELL_MODELS = -nospecify $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RESET_STATE_SIM = $(SIM) --threads $(SIM_THREADS) --top reset_state_tb $(SRAM_MODELS) $(IO_MODEL)

# scan shift check on the routed netlist, with the chain lengths in an argument file
SCAN_SHIFT_SIM = $(SIM) --threads $(SIM_THREADS) --top scan_shift_tb $(SRAM_MODELS) $(IO_MODEL) $(NETLIST_CELL_MODELS)
SIM_ARGUMENT_FILE = -f

# timer session of the exception listing
EXCEPTION_SESSION = $(PNR) -threads 4 -exit

# functional scan_out check on the routed netlist, in the chip testbench's workload
SCAN_OUT_QUIET_SIM = $(SIM) --threads $(SIM_THREADS) --top scan_out_quiet_tb $(SRAM_MODELS) $(IO_MODEL) $(NETLIST_CELL_MODELS)
