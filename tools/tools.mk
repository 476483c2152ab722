# tool commands, included by the Makefile

SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

SIM_THREADS ?= 2
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SRAM_MODELS = -DFUNCTIONAL \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# the kit's own cell models do not parse in the simulator, so the two instantiated cells have own models
CELL_MODELS = tests/unit/control/kit_cells.sv
