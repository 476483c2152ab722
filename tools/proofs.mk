# sequential equivalence proofs of sign-off mutants against the rtl, each with a bad input that
# must fail with a difference (exit 1)

PROOF_DIR = $(BUILD)/proofs
PROOF_THREADS ?= 2
PROOF_BUDGET ?= 600
PROOF_LIB = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PROOF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The rtl and the changed copy as reference prints, and the changed copy synthesized, since the
# checker takes a netlist of cells as its candidate. Job proof compares the rtl with that
# netlist, and job synthesis shows the netlist equal to the changed copy, so that together they
# compare the rtl with the copy.
# $(1) proof folder, $(2) top, $(3) rtl files, $(4) files with the change
PROOF_BUILD = mkdir -p $(1)/golden $(1)/changed $(1)/candidate && \
	$(SYNTH) ref --top $(2) --lib $(PROOF_LIB) --ignore-assertions --findings $(1)/golden/findings.txt \
		-o $(1)/golden/ref.v $(3) > $(1)/golden/ref.log 2>&1 && \
	$(SYNTH) ref --top $(2) --lib $(PROOF_LIB) --ignore-assertions --findings $(1)/changed/findings.txt \
		-o $(1)/changed/ref.v $(4) > $(1)/changed/ref.log 2>&1 && \
	$(SYNTH) --top $(2) --lib $(PROOF_LIB) --lef $(PROOF_TECH_LEF) --same-polarity --ignore-assertions \
		--threads $(PROOF_THREADS) -o $(1)/candidate/net.v $(4) > $(1)/candidate/synth.log 2>&1

# $(1) proof folder, $(2) job name, $(3) print folder, $(4) top, $(5) clock, $(6) reset, $(7) constants
PROOF_JOB = printf '%s\n' \
	"input_paths:" \
	"  - ['$(3)/ref.v', '$(3)/ref.v.boxes']" \
	"  - ['candidate/net.v', '$(3)/ref.v.boxes']" \
	"verilog_design1_top: $(4)" \
	"verilog_design2_top: $(4)" \
	"liberty_files: ['$(PROOF_LIB)']" \
	"mode: reset" \
	"reset: $(6)" \
	"reset_cycles: 2" \
	"unset_registers: coupled" \
	"clock: [$(5)]" \
	"constants: $(7)" \
	"coarse_cells: true" \
	"golden_x: free" \
	"threads: $(PROOF_THREADS)" \
	"budget_wall_s: $(PROOF_BUDGET)" \
	"report_json: $(2).json" \
	"log_file: $(2).log" > $(1)/$(2).yaml

# The checker refuses a working folder reached through a link, and build/ is one. Exit 0 proves
# the two equal, 1 shows a difference, 2 is no answer.
# $(1) proof folder, $(2) job name, $(3) exit that the job must give
PROOF_RUN = cd $$(realpath $(1)) && /usr/bin/time -f '$(2): wall %e s' $(EQUIV) --config $(2).yaml > $(2).out 2>&1; \
	status=$$?; cd $(CURDIR); grep -h 'Verdict' $(1)/$(2).out | tail -1; tail -1 $(1)/$(2).out; \
	echo "$(notdir $(1)) $(2): exit $$status, expected $(3)"; test $$status = $(3)

.PHONY: proofs proof-spi-turnaround proof-spi-turnaround-bad proof-history-wait proof-history-wait-bad

proofs: proof-spi-turnaround proof-spi-turnaround-bad proof-history-wait proof-history-wait-bad

SPI_PROOF_FILES = rtl/clock_gate.sv rtl/synchronizer.sv

# $(1) change, $(2) exit of job proof
define SPI_PROOF
	$(PYTHON) tests/cases/mutant_copy.py $(1) rtl/spi_port.sv $(PROOF_DIR)/$(1)/rtl/spi_port.sv
	$(call PROOF_BUILD,$(PROOF_DIR)/$(1),spi_port,rtl/spi_port.sv $(SPI_PROOF_FILES),$(PROOF_DIR)/$(1)/rtl/spi_port.sv $(SPI_PROOF_FILES))
	$(call PROOF_JOB,$(PROOF_DIR)/$(1),synthesis,changed,spi_port,spi_clk,{spi_rst_n: 0},{scan_en: 0})
	$(call PROOF_JOB,$(PROOF_DIR)/$(1),proof,golden,spi_port,spi_clk,{spi_rst_n: 0},{scan_en: 0})
	$(call PROOF_RUN,$(PROOF_DIR)/$(1),synthesis,0)
	$(call PROOF_RUN,$(PROOF_DIR)/$(1),proof,$(2))
endef

proof-spi-turnaround:
	$(call SPI_PROOF,spi_turnaround_15,0)

proof-spi-turnaround-bad:
	$(call SPI_PROOF,spi_turnaround_bad,1)

# The history proof reads the sequencer through the register file's side (history_read_env)
# and with the banks' macro as a RAM model, since the mutant changes the macro pins. Its bad
# input lets the next request follow an acknowledge at once, where the mutant's late
# acknowledges answer it.
HISTORY_PROOF_FILES = tests/cases/sram_256x32_model.sv rtl/sram_256x32.sv rtl/clock_gate.sv

# $(1) proof folder, $(2) command that writes the environment into it, $(3) exit of job proof
define HISTORY_PROOF
	$(PYTHON) tests/cases/mutant_copy.py history_wait_107 rtl/history_sequencer.sv $(1)/rtl/history_sequencer.sv
	$(2)
	$(call PROOF_BUILD,$(1),history_read_env,rtl/history_sequencer.sv $(1)/env/history_read_env.sv $(HISTORY_PROOF_FILES),$(1)/rtl/history_sequencer.sv $(1)/env/history_read_env.sv $(HISTORY_PROOF_FILES))
	$(call PROOF_JOB,$(1),synthesis,changed,history_read_env,clk,{rst_n: 0},{})
	$(call PROOF_JOB,$(1),proof,golden,history_read_env,clk,{rst_n: 0},{})
	$(call PROOF_RUN,$(1),synthesis,0)
	$(call PROOF_RUN,$(1),proof,$(3))
endef

proof-history-wait:
	$(call HISTORY_PROOF,$(PROOF_DIR)/history_wait_107,mkdir -p $(PROOF_DIR)/history_wait_107/env && cp tests/cases/history_read_env.sv $(PROOF_DIR)/history_wait_107/env/,0)

proof-history-wait-bad:
	$(call HISTORY_PROOF,$(PROOF_DIR)/history_wait_107_gap0,$(PYTHON) tests/cases/mutant_copy.py history_gap_0 tests/cases/history_read_env.sv $(PROOF_DIR)/history_wait_107_gap0/env/history_read_env.sv,1)
