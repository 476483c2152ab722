# Miter proofs of the sign-off mutants 15 and 107 with the open model checker, which decides
# both where the equivalence checker of proofs.mk gave no answer. Each bad input must show a
# difference.

MITER_DIR = $(BUILD)/miter
MITER_SECONDS ?= 1200
MITER = $(PYTHON) scripts/miter_proof.py --seconds $(MITER_SECONDS)
MITER_SPI_FILES = rtl/synchronizer.sv rtl/clock_gate.sv $(CELL_MODELS) tests/cases/spi_port_functional.sv
MITER_HISTORY_FILES = tests/cases/sram_256x32_model.sv rtl/sram_256x32.sv rtl/clock_gate.sv $(CELL_MODELS)

.PHONY: miter-proofs miter-spi-turnaround miter-spi-turnaround-bad miter-history-wait miter-history-wait-bad

miter-proofs: miter-spi-turnaround miter-spi-turnaround-bad miter-history-wait miter-history-wait-bad

miter-spi-turnaround miter-spi-turnaround-bad: miter-spi-turnaround%:
	$(eval change := $(if $*,spi_turnaround_bad,spi_turnaround_15))
	$(PYTHON) tests/cases/mutant_copy.py $(change) rtl/spi_port.sv $(MITER_DIR)/$(change)/rtl/spi_port.sv
	$(MITER) --top spi_port_functional --out $(MITER_DIR)/$(change) \
		--golden rtl/spi_port.sv $(MITER_SPI_FILES) \
		--changed $(MITER_DIR)/$(change)/rtl/spi_port.sv $(MITER_SPI_FILES); \
	test $$? = $(if $*,1,0)

# The bad input lets the next request follow an acknowledge at once.
miter-history-wait miter-history-wait-bad: miter-history-wait%:
	$(eval folder := $(MITER_DIR)/history_wait_107$(if $*,_gap0))
	$(PYTHON) tests/cases/mutant_copy.py history_wait_107 rtl/history_sequencer.sv $(folder)/rtl/history_sequencer.sv
	mkdir -p $(folder)/env
	$(if $*,$(PYTHON) tests/cases/mutant_copy.py history_gap_0 tests/cases/history_read_env.sv $(folder)/env/history_read_env.sv, \
		cp tests/cases/history_read_env.sv $(folder)/env/history_read_env.sv)
	$(MITER) --top history_read_env --out $(folder) \
		--golden rtl/history_sequencer.sv $(folder)/env/history_read_env.sv $(MITER_HISTORY_FILES) \
		--changed $(folder)/rtl/history_sequencer.sv $(folder)/env/history_read_env.sv $(MITER_HISTORY_FILES); \
	test $$? = $(if $*,1,0)
