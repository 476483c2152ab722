# the project's own checks of a layout and its sign-off run, and their bad inputs

CHECKS_DIR = $(BUILD)/checks
CHECKS_NETLIST ?= $(BUILD)/synth/dragonet_chip.v
CHECKS_PLACED_NETLIST ?= $(FLOW_NETLIST)
CHECKS_PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
CHECKS_FLOORPLAN ?= $(FLOW_BUILD)/floorplan.mk
CHECKS_DEF ?= $(FINAL_DEF)
CHECKS_GDS ?= $(FINAL_GDS)
CHECKS_SIGNOFF ?= $(BUILD)/signoff/dragonet
CHECKS_ROUTED_NETLIST ?= $(FINAL_RESULTS)/6_final.v
CHECKS_CHAIN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt

CHECKS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECKS_RING_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(SRAM_LEFS)
CHECKS_LAYOUT_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

# Each check writes NAME.log and NAME.status, so that one miss does not hide the others.
CHECKS_RUN = { $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; echo $$? > $(CHECKS_DIR)/$(1).status; tail -1 $(CHECKS_DIR)/$(1).log

CHECKS = reset_state_rtl reset_state_netlist utilization current_density pad_ring scan_shift

.PHONY: checks checks-selftest reset-state-bad scan-shift scan-shift-bad

checks:
	rm -rf $(CHECKS_DIR)/*.log $(CHECKS_DIR)/*.status
	mkdir -p $(CHECKS_DIR) $(SCAN_DIR)
	$(call CHECKS_RUN,reset_state_rtl,$(RESET_STATE_SIM) $(CELL_MODELS) $(RTL_FILES) tb/reset_state_tb.sv)
	$(call CHECKS_RUN,reset_state_netlist,$(RESET_STATE_SIM) $(NETLIST_CELL_MODELS) $(CHECKS_NETLIST) tb/reset_state_tb.sv)
	$(call CHECKS_RUN,utilization,$(PYTHON) scripts/check_utilization.py --def $(CHECKS_PLACED_DEF) \
		--netlist $(CHECKS_PLACED_NETLIST) --floorplan $(CHECKS_FLOORPLAN) $(addprefix --lef ,$(FLOW_LEFS)))
	$(call CHECKS_RUN,current_density,$(PYTHON) scripts/check_current_density.py --tech $(CHECKS_TECH_LEF) \
		$(addprefix --lef ,$(CHECKS_RING_LEFS)) --def $(CHECKS_DEF) \
		--current VDD=$(CHECKS_SIGNOFF)/ir/VDD.current.csv --current VSS=$(CHECKS_SIGNOFF)/ir/VSS.current.csv)
	$(call CHECKS_RUN,pad_ring,$(CHECKS_LAYOUT_PYTHON) scripts/check_pad_ring.py --gds $(CHECKS_GDS) \
		--interface doc/interface.rst --pads flow/pads.tcl --pad-list $(PAD_LIST))
	$(call CHECKS_RUN,scan_shift,$(SCAN_SHIFT))
	@{ echo "checks of $(CHECKS_DEF), $(CHECKS_GDS), $(CHECKS_ROUTED_NETLIST) and $(CHECKS_SIGNOFF)"; \
	  for name in $(CHECKS); do \
	    status=$$(cat $(CHECKS_DIR)/$$name.status); \
	    verdict=$$(test "$$status" = 0 && echo pass || echo FAIL); \
	    printf '%-20s %-4s  %s\n' $$name $$verdict "$$(grep -E '^(pass|FAIL) |core_clk cycles checked|chains shifted' $(CHECKS_DIR)/$$name.log | tail -1 | sed 's/^[a-zA-Z]*  //')"; \
	  done; } | tee $(CHECKS_DIR)/summary.txt
	@! grep -q '^[a-z_]* *FAIL' $(CHECKS_DIR)/summary.txt

# Every bad input must fail its check with the expected report line.
CHECKS_EXPECT_FAIL = { $(2); } > $(CHECKS_DIR)/bad_$(1).log 2>&1; status=$$?; \
	if [ $$status = 0 ] || ! grep -q -- $(3) $(CHECKS_DIR)/bad_$(1).log; then \
	  echo "$(1): the bad input was not caught (exit $$status)"; exit 1; fi; \
	echo "$(1): failed as expected (exit $$status)"

checks-selftest: reset-state-bad
	mkdir -p $(CHECKS_DIR)
	$(call CHECKS_EXPECT_FAIL,outline,$(PYTHON) scripts/check_utilization.py \
		--def tests/cases/utilization_case.def --netlist tests/cases/utilization_case.v \
		--floorplan tests/cases/utilization_core_large.mk $(addprefix --lef ,$(FLOW_LEFS)),'FAIL  outline: die 0.000 0.000 400.000')
	$(call CHECKS_EXPECT_FAIL,utilization,$(PYTHON) scripts/check_utilization.py \
		--def tests/cases/utilization_case.def --netlist tests/cases/utilization_case.v \
		--floorplan tests/cases/utilization_core_small.mk $(addprefix --lef ,$(FLOW_LEFS)),'FAIL  utilization 73.31%')
	$(call CHECKS_EXPECT_FAIL,current_density,$(PYTHON) scripts/check_current_density.py --tech $(CHECKS_TECH_LEF) \
		--def tests/cases/current_density_case.def --current VDD=tests/cases/current_density_over.csv,'FAIL  2 layer')
	$(CHECKS_LAYOUT_PYTHON) tests/cases/pad_ring_faults.py --pads flow/pads.tcl --chip rtl/dragonet_chip.sv \
		--output $(CHECKS_DIR)/pad_ring_faults.gds
	$(call CHECKS_EXPECT_FAIL,pad_ring,$(CHECKS_LAYOUT_PYTHON) scripts/check_pad_ring.py \
		--gds $(CHECKS_DIR)/pad_ring_faults.gds --interface doc/interface.rst --pads flow/pads.tcl,'FAIL  4 mismatches')

# the RTL with the reset of vout_hs removed, on which the four-state simulation must fail
RESET_BAD_DIR = $(CHECKS_DIR)/no_reset

reset-state-bad:
	rm -rf $(RESET_BAD_DIR)
	mkdir -p $(RESET_BAD_DIR)
	cp $(RTL_FILES) $(RESET_BAD_DIR)/
	$(PYTHON) tests/cases/reset_state_no_reset.py rtl/video_output.sv vout_hs $(RESET_BAD_DIR)/video_output.sv
	$(call CHECKS_EXPECT_FAIL,reset_state,$(RESET_STATE_SIM) $(CELL_MODELS) \
		$(addprefix $(RESET_BAD_DIR)/,$(notdir $(RTL_FILES))) tb/reset_state_tb.sv,'unknown at .* vout_hs')

# Every chain of the routed netlist shifts a pattern of its own from scan_in to scan_out, with
# the chain lengths taken from the flow's chain report.
SCAN_DIR = $(CHECKS_DIR)/scan_shift
SCAN_SHIFT = $(PYTHON) scripts/scan_chains.py --report $(CHECKS_CHAIN_REPORT) --netlist $(CHECKS_ROUTED_NETLIST) \
	--output $(SCAN_DIR)/chains.f && \
	$(SCAN_SHIFT_SIM) $(CHECKS_ROUTED_NETLIST) tb/scan_shift_tb.sv $(SIM_ARGUMENT_FILE) $(SCAN_DIR)/chains.f

scan-shift:
	mkdir -p $(SCAN_DIR)
	$(call CHECKS_RUN,scan_shift,$(SCAN_SHIFT))
	@test "$$(cat $(CHECKS_DIR)/scan_shift.status)" = 0

# The routed netlist with two neighbours of chain 1 exchanged, one register short of its report,
# and the good netlist with the length of chain 3 left out. Both need a routed netlist, which CI
# does not build, so this target stays out of checks-selftest.
SCAN_BAD_DIR = $(CHECKS_DIR)/scan_shift_bad
SCAN_BAD_NETLIST = $(SCAN_BAD_DIR)/broken_chain.v

scan-shift-bad:
	rm -rf $(SCAN_BAD_DIR)
	mkdir -p $(SCAN_BAD_DIR)
	$(PYTHON) tests/cases/scan_chain_break.py --netlist $(CHECKS_ROUTED_NETLIST) --report $(CHECKS_CHAIN_REPORT) \
		--chain 1 --position 1000 --output $(SCAN_BAD_NETLIST)
	$(PYTHON) scripts/scan_chains.py --report $(CHECKS_CHAIN_REPORT) --netlist $(SCAN_BAD_NETLIST) \
		--output $(SCAN_BAD_DIR)/chains.f
	$(call CHECKS_EXPECT_FAIL,scan_shift,$(SCAN_SHIFT_SIM) $(SCAN_BAD_NETLIST) tb/scan_shift_tb.sv \
		$(SIM_ARGUMENT_FILE) $(SCAN_BAD_DIR)/chains.f,'SCAN SHIFT FAIL: 1 of 4 chains')
	grep -v '^+chain3_' $(SCAN_BAD_DIR)/chains.f > $(SCAN_BAD_DIR)/chain3_unknown.f
	$(call CHECKS_EXPECT_FAIL,scan_shift_unknown,$(SCAN_SHIFT_SIM) $(CHECKS_ROUTED_NETLIST) tb/scan_shift_tb.sv \
		$(SIM_ARGUMENT_FILE) $(SCAN_BAD_DIR)/chain3_unknown.f,'SCAN SHIFT FAIL: a chain length is unknown')

# Every scan_out pin must stay low from the release of rst_n over the first millisecond of the
# workload on the routed netlist, with test_mode and scan_en low and all three functional clocks
# running, and video must reach vout_data in that time. Release 1.4's routed netlist, whose chains
# end on the pads, is the bad input.
SCAN_OUT_QUIET_WINDOW_NS ?= 1000000
SCAN_OUT_QUIET_BAD_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_OUT_QUIET = $(SCAN_OUT_QUIET_SIM) $(1) $(LOCKED_BENCH_FILES) tb/scan_out_quiet_tb.sv \
	+test=workload +window_ns=$(SCAN_OUT_QUIET_WINDOW_NS)

.PHONY: scan-out-quiet scan-out-quiet-bad

scan-out-quiet:
	mkdir -p $(CHECKS_DIR)
	$(call CHECKS_RUN,scan_out_quiet,$(call SCAN_OUT_QUIET,$(CHECKS_ROUTED_NETLIST)))
	@test "$$(cat $(CHECKS_DIR)/scan_out_quiet.status)" = 0

scan-out-quiet-bad:
	mkdir -p $(CHECKS_DIR)
	$(call CHECKS_EXPECT_FAIL,scan_out_quiet,$(call SCAN_OUT_QUIET,$(SCAN_OUT_QUIET_BAD_NETLIST)),'SCAN OUT QUIET FAIL: 4 of 4 scan_out pins moved')
	grep '^scan_out' $(CHECKS_DIR)/bad_scan_out_quiet.log

# Each exception of each mode is listed with the endpoints that it covers, in a timer session on the
# routed netlist, and every excepted endpoint must be a listed crossing, the raw reset, a test pin
# or the scan-data input of a scan flop.
EXCEPTIONS_DIR = $(BUILD)/exceptions
EXCEPTIONS_NETLIST ?= $(CHECKS_ROUTED_NETLIST)
EXCEPTIONS_TABLE ?= doc/exception_table.rst
EXCEPTIONS_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EXCEPTIONS_CLASSES = --config signoff/dragonet.toml --raw-reset rst_n \
	--test-pin test_mode --test-pin scan_en --test-pin scan_clk --test-pin 'scan_in*' --test-pin 'scan_out*' \
	--scan-data-pin SCD --async-output irq
EXCEPTIONS_REPORT ?= $(wildcard $(CHECKS_SIGNOFF)/report.json)

# $(1) mode, $(2) constraints, $(3) listing
EXCEPTIONS_LIST = EXCEPTIONS_MODE=$(1) EXCEPTIONS_SDC=$(2) EXCEPTIONS_OUTPUT=$(3) \
	EXCEPTIONS_NETLIST=$(EXCEPTIONS_NETLIST) EXCEPTIONS_TOP=dragonet_chip EXCEPTIONS_LIBS="$(EXCEPTIONS_LIBS)" \
	$(EXCEPTION_SESSION) scripts/exception_paths.tcl > $(3:.tsv=.log) 2>&1 || (tail -20 $(3:.tsv=.log); exit 1)

.PHONY: exception-listing exceptions exception-table exceptions-bad

exception-listing:
	rm -rf $(EXCEPTIONS_DIR)/func.* $(EXCEPTIONS_DIR)/shift.*
	mkdir -p $(EXCEPTIONS_DIR)
	$(call EXCEPTIONS_LIST,func,constraints/func.sdc,$(EXCEPTIONS_DIR)/func.tsv)
	$(call EXCEPTIONS_LIST,shift,constraints/shift.sdc,$(EXCEPTIONS_DIR)/shift.tsv)

exceptions: exception-listing
	$(PYTHON) scripts/exception_table.py --listing $(EXCEPTIONS_DIR)/func.tsv --listing $(EXCEPTIONS_DIR)/shift.tsv \
		$(EXCEPTIONS_CLASSES) $(if $(EXCEPTIONS_REPORT),--report $(EXCEPTIONS_REPORT)) \
		--table $(EXCEPTIONS_DIR)/exception_table.rst --check

# the committed table of the constraints record, written whatever the check finds
exception-table: exception-listing
	$(PYTHON) scripts/exception_table.py --listing $(EXCEPTIONS_DIR)/func.tsv --listing $(EXCEPTIONS_DIR)/shift.tsv \
		$(EXCEPTIONS_CLASSES) $(if $(EXCEPTIONS_REPORT),--report $(EXCEPTIONS_REPORT)) \
		--source "the routed netlist $(notdir $(EXCEPTIONS_NETLIST)) and constraints/func.sdc and shift.sdc" \
		--table $(EXCEPTIONS_TABLE)

# the functional constraints with a false path over all of core_clk added, which the check must report
EXCEPTIONS_BAD_DIR = $(EXCEPTIONS_DIR)/blanket

exceptions-bad:
	rm -rf $(EXCEPTIONS_BAD_DIR)
	mkdir -p $(EXCEPTIONS_BAD_DIR) $(CHECKS_DIR)
	cat constraints/func.sdc tests/cases/blanket_false_path.sdc > $(EXCEPTIONS_BAD_DIR)/func.sdc
	$(call EXCEPTIONS_LIST,func,$(EXCEPTIONS_BAD_DIR)/func.sdc,$(EXCEPTIONS_BAD_DIR)/func.tsv)
	$(call CHECKS_EXPECT_FAIL,exceptions,$(PYTHON) scripts/exception_table.py \
		--listing $(EXCEPTIONS_BAD_DIR)/func.tsv $(EXCEPTIONS_CLASSES) --check,'inside one clock. from .* (core_clk) to core_clk')

# Every clock gate's test enable must come from scan_en, in the synthesized netlist and in the
# routed one. The routed netlist with every gate's SCE on test_mode, as at release 1.2, and with one
# gate's SCE on a tie net are the bad inputs.
TEST_ENABLE_COUNT = $(PYTHON) scripts/test_enable_count.py $(addprefix --liberty ,$(EXCEPTIONS_LIBS)) --expect scan_en --gates 173

.PHONY: test-enable-count test-enable-count-synth test-enable-count-bad

test-enable-count-synth: $(BUILD)/synth/dragonet_chip.v
	$(TEST_ENABLE_COUNT) --netlist $<

test-enable-count: test-enable-count-synth
	$(TEST_ENABLE_COUNT) --netlist $(CHECKS_ROUTED_NETLIST)

test-enable-count-bad:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/clock_gate_test_pin.py --netlist $(CHECKS_ROUTED_NETLIST) --pad pad_test_mode \
		--output $(CHECKS_DIR)/test_enable_test_mode.v
	$(call CHECKS_EXPECT_FAIL,test_enable_count,$(TEST_ENABLE_COUNT) --netlist $(CHECKS_DIR)/test_enable_test_mode.v,'FAIL  173 of 173 clock gates take their test enable from elsewhere than scan_en')
	$(PYTHON) tests/cases/clock_gate_test_pin.py --netlist $(CHECKS_ROUTED_NETLIST) --net $(SCAN_CAPTURE_TIE_NET) \
		--gate $(SCAN_CAPTURE_BAD_GATE) --output $(CHECKS_DIR)/test_enable_tied_gate.v
	$(call CHECKS_EXPECT_FAIL,test_enable_tied_gate,$(TEST_ENABLE_COUNT) --netlist $(CHECKS_DIR)/test_enable_tied_gate.v,'FAIL  1 of 173 clock gates take their test enable from elsewhere than scan_en')

# The frozen start of the sign-off is release 1.3's pinout, extracted from its final DEF as the
# flow of its commit builds it (signoff-16). pinout-extract writes it again from such a DEF and
# compares it with the committed one; the bad input is this build's own DEF, whose digest differs.
RELEASE13_DEF ?= $(BUILD)/release13/final.def
RELEASE13_DIGEST = 869dc98f259d35c05c3afb2fcfe45a70172b36ddac95674ebe2a109c83b4e9f1
PINOUT_EXTRACT = $(PYTHON) scripts/def_pins.py --sha256 $(RELEASE13_DIGEST)

.PHONY: pinout-extract pinout-extract-bad

pinout-extract:
	mkdir -p $(CHECKS_DIR)
	$(PINOUT_EXTRACT) --def $(RELEASE13_DEF) --output $(CHECKS_DIR)/release13_pins.def
	diff flow/pinout/release13_pins.def $(CHECKS_DIR)/release13_pins.def

pinout-extract-bad:
	mkdir -p $(CHECKS_DIR)
	$(call CHECKS_EXPECT_FAIL,pinout_extract,$(PINOUT_EXTRACT) --def $(CHECKS_DEF) --output $(CHECKS_DIR)/pinout_bad.def,'has digest .* not $(RELEASE13_DIGEST)')

# The kit's main and maximal DRC decks on windows of the GDS: the four pad ring bands, which hold
# every pad, bond pad, strap and ring joint, and four core windows, in the logic of both bands, at
# the waveform SRAM's pin edge and at the core's south-west corner. The sign-off's drc runs the
# main deck alone on a die of this size, and did not show the via arrays over the pads.
# kit-drc-die runs the core in four quarters instead, the whole die, in about an hour. The bad
# input is release 1.6's GDS in one window at the west pads and one in the core, which must show
# TV2.a, TV2.b, M1Fil.a1 and M2Fil.a1.
KIT_DRC_RUNNER = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_JOBS ?= 6
KIT_DRC_BANDS = south=0,0,2200,400 north=0,1800,2200,2200 west=0,400,400,1800 east=1800,400,2200,1800
KIT_DRC_WINDOWS = $(KIT_DRC_BANDS) core_logic_s=1300,650,1500,850 core_logic_n=1200,1400,1400,1600 \
	core_sram_pins=900,1050,1100,1250 core_corner=400,400,600,600
KIT_DRC_DIE_WINDOWS = $(KIT_DRC_BANDS) core_sw=400,400,1100,1100 core_se=1100,400,1800,1100 \
	core_nw=400,1100,1100,1800 core_ne=1100,1100,1800,1800
KIT_DRC_BAD_WINDOWS = west_pads=0,400,400,700 core_logic=900,700,1100,900
# Seal.n wants the passivation around the seal ring unbroken, which a window's cut always breaks;
# the sign-off's drc runs it on the whole die.
KIT_DRC = $(CHECKS_LAYOUT_PYTHON) scripts/kit_drc.py --top dragonet_chip --runner $(KIT_DRC_RUNNER) \
	--margin 25 --whole-die Seal.n --jobs $(KIT_DRC_JOBS)

.PHONY: kit-drc kit-drc-die kit-drc-bad

kit-drc: $(CHECKS_GDS)
	rm -rf $(CHECKS_DIR)/kit_drc
	mkdir -p $(REPORTS_DIR)
	$(KIT_DRC) --gds $(CHECKS_GDS) $(addprefix --window ,$(KIT_DRC_WINDOWS)) --folder $(CHECKS_DIR)/kit_drc \
		--run "$(REPORTS_RUN)" --output $(REPORTS_DIR)/kit_drc.rst

kit-drc-die: $(CHECKS_GDS)
	rm -rf $(CHECKS_DIR)/kit_drc_die
	mkdir -p $(REPORTS_DIR)
	$(KIT_DRC) --gds $(CHECKS_GDS) $(addprefix --window ,$(KIT_DRC_DIE_WINDOWS)) --folder $(CHECKS_DIR)/kit_drc_die \
		--run "$(REPORTS_RUN)" --output $(REPORTS_DIR)/kit_drc_die.rst

kit-drc-bad: $(RELEASE16_GDS)
	rm -rf $(CHECKS_DIR)/kit_drc_bad
	mkdir -p $(CHECKS_DIR)/kit_drc_bad
	$(KIT_DRC) --gds $(RELEASE16_GDS) $(addprefix --window ,$(KIT_DRC_BAD_WINDOWS)) --folder $(CHECKS_DIR)/kit_drc_bad \
		--output $(CHECKS_DIR)/kit_drc_bad/report.rst > $(CHECKS_DIR)/kit_drc_bad.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/kit_drc_bad.log; \
	if [ $$status != 1 ]; then echo "kit-drc-bad: release 1.6's GDS was not failed (exit $$status)"; exit 1; fi; \
	for rule in TV2.a TV2.b M1Fil.a1 M2Fil.a1; do \
		grep -q "^marker  [a-z_]* $$rule " $(CHECKS_DIR)/kit_drc_bad.log || { echo "kit-drc-bad: no $$rule marker"; exit 1; }; \
	done; \
	echo "kit-drc-bad: release 1.6's GDS failed with TV2.a, TV2.b, M1Fil.a1 and M2Fil.a1 markers"
