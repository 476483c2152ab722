# tool commands, included by the Makefile

SIM ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

# one timer or layout session on a script, outside the stock flow
PNR_SESSION = $(PNR) -no_splash -threads $(PNR_THREADS) -exit

# The port slack of the hand-off tables is timed in openroad, the sign-off command's own timer.
# On the same DEF, parasitics and libraries, laypnr's figures for the pads lay up to 19 ps from
# the run's (rst_n recovery in shift mode), where openroad's equal them.
PORT_TIMER = openroad -no_splash -threads $(PNR_THREADS) -exit

# The hand-off parasitics are extracted in openroad as well. With the same DEF and rules, laypnr's
# extraction gave 6% more capacitance than the sign-off run's (median over 67,217 nets), and
# 1.62 pF on each bond pad net that sign-off leaves without parasitics.
EXTRACTOR = openroad -no_splash -threads $(PNR_THREADS) -exit

SIM_THREADS ?= 2
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SRAM_MODELS = -DFUNCTIONAL \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# the kit's own cell models do not parse in the simulator, so the two instantiated cells have own models
CELL_MODELS = tests/unit/control/kit_cells.sv
