include tools/tools.mk
include tools/flow_tools.mk

PYTHON ?= python3
BUILD ?= build
RTL_FILES = $(shell $(PYTHON) scripts/design_files.py rtl)
BENCH_FILES = $(shell $(PYTHON) scripts/design_files.py bench)
BENCH_RUNS = $(shell $(PYTHON) scripts/design_files.py runs)
BENCH_TOP = $(shell $(PYTHON) scripts/design_files.py bench-top)
IO_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

.PHONY: all lint bench vectors model-cases synth cell-count equiv early ci signoff units clean

all: place

# rtl
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-EOFNEWLINE --top-module dragonet_core $(filter-out rtl/dragonet_chip.sv,$(RTL_FILES)) $(CELL_MODELS) $(SRAM_MODELS)

# model and vectors
vectors:
	$(PYTHON) model/make_vectors.py

model-cases:
	$(PYTHON) model/cases.py

# testbench, every run of design.json in the simulator, then the runs that show open faults
# of the design (test plan, Listed failures), each of which must end in BENCH FAIL
BENCH_LISTED_FAILURES =

bench:
	mkdir -p $(BUILD)/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BUILD)/bench/$$(echo $$run | tr ' +=,' '____').log; \
	  echo "== $$run"; \
	  $(SIM) --threads $(SIM_THREADS) --top $(BENCH_TOP) $(SRAM_MODELS) $(IO_MODEL) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $$(echo $$run | tr ',' ' ') > $$log 2>&1 || failed=1; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || failed=1; \
	  tail -1 $$log; \
	done; \
	for run in $(BENCH_LISTED_FAILURES); do \
	  log=$(BUILD)/bench/$$(echo $$run | tr ' +=,' '____').log; \
	  echo "== $$run (listed failure)"; \
	  $(SIM) --threads $(SIM_THREADS) --top $(BENCH_TOP) $(SRAM_MODELS) $(IO_MODEL) $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) $$(echo $$run | tr ',' ' ') > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    echo "fails as listed, $$(grep -c '^MISS' $$log) misses"; \
	  elif grep -q '^BENCH PASS' $$log; then \
	    echo "passes now: move it from BENCH_LISTED_FAILURES to design.json"; failed=1; \
	  else \
	    echo "ended without a verdict"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The testbench of release 1.4 stays locked as it was, and every one of its runs must still pass.
# The bench of design.json extends it in files of its own (test plan, Bench modules).
LOCKED_BENCH_FILES = tb/dragonet_tb_pkg.sv tb/spi_host.sv tb/video_source.sv tb/output_checker.sv tb/dragonet_tb.sv
LOCKED_BENCH_RUNS = +test=workload +test=pal +test=windows +test=saturation +test=average_ntsc +test=average_pal \
	+test=spi,+seed=1 +test=resets,+seed=1 +test=reset_sweep,+seed=2 +test=start_hold +test=start_stop +test=start_stop_hold

.PHONY: bench-locked

bench-locked:
	mkdir -p $(BUILD)/bench_locked
	@failed=0; \
	for run in $(LOCKED_BENCH_RUNS); do \
	  log=$(BUILD)/bench_locked/$$(echo $$run | tr ' +=,' '____').log; \
	  echo "== $$run"; \
	  $(SIM) --threads $(SIM_THREADS) --top dragonet_tb $(SRAM_MODELS) $(IO_MODEL) $(CELL_MODELS) $(RTL_FILES) $(LOCKED_BENCH_FILES) $$(echo $$run | tr ',' ' ') > $$log 2>&1 || failed=1; \
	  grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log || failed=1; \
	  tail -1 $$log; \
	done; \
	exit $$failed

# synthesis
SYNTH_SDC ?= constraints/func.sdc

synth: $(BUILD)/synth/dragonet_chip.v

$(BUILD)/synth/dragonet_chip.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(SYNTH) tools/synth.tcl $(BUILD)/synth $(SYNTH_SDC) $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	grep -E 'FLOW-040|FLOW-044' $(BUILD)/synth/synth.log || true

# logic cells by unit, from a build with each unit kept apart
cell-count:
	mkdir -p $(BUILD)/count
	$(SYNTH) tools/count_units.tcl $(BUILD)/count constraints/func.sdc $(RTL_FILES) > $(BUILD)/count/count.log 2>&1 || (tail -30 $(BUILD)/count/count.log; exit 1)
	$(PYTHON) scripts/count_cells.py $(BUILD)/count/units.rpt | tee $(BUILD)/count/cells.txt

-include flow/flow.mk
-include tools/equiv.mk
-include tools/proofs.mk

# The synthesized netlist alone, written over the final DEF, for a planted fault that needs no
# layout (the sign-off faults group runs it in a copy of the project).
.PHONY: fault-netlist-def

fault-netlist-def: $(BUILD)/synth/dragonet_chip.v
	mkdir -p $(dir $(FINAL_DEF))
	LAYOUT_LEFS="$(FLOW_LEFS)" FAULT_NETLIST=$< FAULT_DEF=$(FINAL_DEF) $(PNR_SESSION) tests/faults/netlist_def.tcl \
		> $(BUILD)/synth/fault_def.log 2>&1 || (tail -20 $(BUILD)/synth/fault_def.log; exit 1)
	grep '^fault netlist' $(BUILD)/synth/fault_def.log

include tools/checks.mk
include scripts/checks.mk
include scripts/miter.mk
include scripts/capture.mk
include scripts/reports.mk

clean:
	rm -rf $(BUILD)/*

# unit tests
units: unit-control unit-front-end unit-canceller unit-lms unit-back-end

unit-canceller:
	mkdir -p $(BUILD)/unit_canceller
	@for taps in 16 24 32; do \
	  $(PYTHON) tests/unit/canceller/make_vectors.py --taps $$taps --seed 1 --output $(BUILD)/unit_canceller/vectors_$$taps.txt && \
	  $(SIM) --threads $(SIM_THREADS) $(SRAM_MODELS) -f tests/unit/canceller/files.f --top tb_canceller -G TAPS=$$taps +vectors=$(BUILD)/unit_canceller/vectors_$$taps.txt || exit 1; \
	done

unit-front-end:
	$(PYTHON) tests/unit/front_end/run.py $(BUILD)/unit_front_end

unit-lms:
	SIM="$(SIM) --threads $(SIM_THREADS)" tests/unit/lms/run.sh $(BUILD)/unit_lms

unit-control:
	mkdir -p $(BUILD)/unit_control
	$(PYTHON) tests/unit/control/make_vectors.py --out $(BUILD)/unit_control/frames.hex
	$(SIM) --threads $(SIM_THREADS) $(SRAM_MODELS) -f tests/unit/control/files.f --top tb_control +vectors=$(BUILD)/unit_control/frames.hex

unit-back-end:
	$(PYTHON) tests/unit/back_end/make_vectors.py --out $(BUILD)/unit_back_end/vectors
	$(SIM) --threads $(SIM_THREADS) -f tests/unit/back_end/files.f --top tb_back_end +vectors=$(BUILD)/unit_back_end/vectors
	$(SIM) --threads $(SIM_THREADS) -f tests/unit/back_end/files.f --top tb_video_output
	$(SIM) --threads $(SIM_THREADS) -f tests/unit/back_end/files.f --top tb_video_output +vid_period=37039
	$(PYTHON) tests/unit/back_end/design_filters.py --check

# what CI runs at every landing
SIGNOFF_THREADS ?= 8

ci:
	signoff run signoff/dragonet.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/function
	$(MAKE) checks-selftest
	$(MAKE) bench-locked
	$(MAKE) synth
	$(MAKE) cell-count
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) equiv
	$(MAKE) eco-patch-bad
	$(MAKE) test-enable-count-synth
	signoff run signoff/dragonet.toml --early $(FLOW_RESULTS)/3_place.def -j $(SIGNOFF_THREADS) --out $(BUILD)/ci/early
	$(MAKE) $(FLOW_RESULTS)/6_final.def
	$(MAKE) test-enable-count CHECKS_ROUTED_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) scan-capture CHECKS_ROUTED_NETLIST=$(FLOW_RESULTS)/6_final.v

# signal routing on Metal1 to Metal5, read from the routed DEF
check-layers:
	$(PYTHON) scripts/check_signal_layers.py $(BUILD)/flow/final.def
