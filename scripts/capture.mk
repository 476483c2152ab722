# Scan capture of the clock gates' enables on a routed netlist. Every chain is loaded from a
# pattern, scan_clk is pulsed once with scan_en low, and each gate's enable stuck at 0 and at 1
# must change a captured bit.
SCAN_CAPTURE_NETLIST ?= $(CHECKS_ROUTED_NETLIST)
SCAN_CAPTURE_CHAINS ?= $(CHECKS_CHAIN_REPORT)
SCAN_CAPTURE_PATTERNS ?= 131072
SCAN_CAPTURE_SEED ?= 1
SCAN_CAPTURE_GATES ?= 173
SCAN_CAPTURE_REDUNDANT ?= tests/scan/redundant_faults.txt
SCAN_CAPTURE_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SCAN_CAPTURE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(SCAN_CAPTURE_SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SCAN_CAPTURE_SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
SCAN_CAPTURE_PINS = --pin test_mode=1 --pin scan_en=0 --pin rst_n=1 --pin spi_cs_n=0 \
	--pin core_clk=0 --pin vid_clk=0 --pin spi_clk=0

# $(1) netlist, $(2) chain report
SCAN_CAPTURE = $(PYTHON) scripts/scan_capture.py --netlist $(1) --chains $(2) --chain-count 4 \
	$(addprefix --liberty ,$(SCAN_CAPTURE_LIBS)) --clock scan_clk $(SCAN_CAPTURE_PINS) \
	--gates $(SCAN_CAPTURE_GATES) --patterns $(SCAN_CAPTURE_PATTERNS) --seed $(SCAN_CAPTURE_SEED) \
	--redundant $(SCAN_CAPTURE_REDUNDANT) --test-enable scan_en

.PHONY: scan-capture scan-capture-bad scan-capture-selftest

scan-capture:
	mkdir -p $(CHECKS_DIR)
	$(call CHECKS_RUN,scan_capture,$(call SCAN_CAPTURE,$(SCAN_CAPTURE_NETLIST),$(SCAN_CAPTURE_CHAINS)))
	@test "$$(cat $(CHECKS_DIR)/scan_capture.status)" = 0

# The checked netlist with every gate's SCE on the core net of the test_mode pad, as at release
# 1.2, and with one gate's SCE moved there. Both need a routed netlist, so this target stays out
# of checks-selftest.
SCAN_CAPTURE_BAD_DIR = $(CHECKS_DIR)/scan_capture_bad
SCAN_CAPTURE_BAD_GATE = u_core.u_sync_separator.u_line_number_gate.gate_cell
# a tie net of a spare group, which holds SCE low like scan_en in capture but never opens the gate in shift
SCAN_CAPTURE_TIE_NET = spare_1_5_low_0
SCAN_CAPTURE_BAD_LINE = '^MISS  $(SCAN_CAPTURE_BAD_GATE) GATE stuck-at-1: gate always open, SCE is 1 in every pattern (SCE on test_mode)'

scan-capture-bad:
	rm -rf $(SCAN_CAPTURE_BAD_DIR)
	mkdir -p $(SCAN_CAPTURE_BAD_DIR)
	$(PYTHON) tests/cases/clock_gate_test_pin.py --netlist $(SCAN_CAPTURE_NETLIST) --pad pad_test_mode \
		--output $(SCAN_CAPTURE_BAD_DIR)/test_mode_gates.v
	$(call CHECKS_EXPECT_FAIL,scan_capture_test_mode_gates,$(call SCAN_CAPTURE,$(SCAN_CAPTURE_BAD_DIR)/test_mode_gates.v,\
		$(SCAN_CAPTURE_CHAINS)),'SCAN CAPTURE FAIL: 0 of 346 ')
	$(PYTHON) tests/cases/clock_gate_test_pin.py --netlist $(SCAN_CAPTURE_NETLIST) --pad pad_test_mode \
		--gate $(SCAN_CAPTURE_BAD_GATE) --output $(SCAN_CAPTURE_BAD_DIR)/test_mode_gate.v
	$(call CHECKS_EXPECT_FAIL,scan_capture_test_mode_gate,$(call SCAN_CAPTURE,$(SCAN_CAPTURE_BAD_DIR)/test_mode_gate.v,\
		$(SCAN_CAPTURE_CHAINS)),$(SCAN_CAPTURE_BAD_LINE))
	$(PYTHON) tests/cases/clock_gate_test_pin.py --netlist $(SCAN_CAPTURE_NETLIST) --net $(SCAN_CAPTURE_TIE_NET) \
		--gate $(SCAN_CAPTURE_BAD_GATE) --output $(SCAN_CAPTURE_BAD_DIR)/tied_gate.v
	$(call CHECKS_EXPECT_FAIL,scan_capture_tied_gate,$(call SCAN_CAPTURE,$(SCAN_CAPTURE_BAD_DIR)/tied_gate.v,\
		$(SCAN_CAPTURE_CHAINS)),'^MISS  $(SCAN_CAPTURE_BAD_GATE) SCE from .*tielo')

# a netlist of six registers and two gates, one behind the other, that needs no layout
SCAN_CAPTURE_TINY = $(PYTHON) scripts/scan_capture.py --chains tests/cases/scan_capture_tiny.rpt --chain-count 2 \
	$(addprefix --liberty ,$(wordlist 1,2,$(SCAN_CAPTURE_LIBS))) --clock scan_clk \
	--pin test_mode=1 --pin scan_en=0 --pin rst_n=1 --pin core_clk=0 --gates 2 --patterns 1024 --seed 1
SCAN_CAPTURE_TINY_DIR = $(CHECKS_DIR)/scan_capture_tiny

scan-capture-selftest:
	rm -rf $(SCAN_CAPTURE_TINY_DIR)
	mkdir -p $(SCAN_CAPTURE_TINY_DIR)
	$(SCAN_CAPTURE_TINY) --netlist tests/cases/scan_capture_tiny.v > $(SCAN_CAPTURE_TINY_DIR)/good.log 2>&1 \
		|| { cat $(SCAN_CAPTURE_TINY_DIR)/good.log; exit 1; }
	tail -1 $(SCAN_CAPTURE_TINY_DIR)/good.log
	$(PYTHON) tests/cases/clock_gate_test_pin.py --netlist tests/cases/scan_capture_tiny.v --pad pad_test_mode \
		--gate gate_b --output $(SCAN_CAPTURE_TINY_DIR)/test_mode_gate.v
	$(call CHECKS_EXPECT_FAIL,scan_capture_tiny_test_mode_gate,$(SCAN_CAPTURE_TINY) \
		--netlist $(SCAN_CAPTURE_TINY_DIR)/test_mode_gate.v,'SCAN CAPTURE FAIL: 2 of 4 ')
	sed 's/sg13g2_xor2_1 enable_b_xor/sg13g2_xor2_9 enable_b_xor/' tests/cases/scan_capture_tiny.v \
		> $(SCAN_CAPTURE_TINY_DIR)/unknown_cell.v
	$(call CHECKS_EXPECT_FAIL,scan_capture_tiny_unknown_cell,$(SCAN_CAPTURE_TINY) \
		--netlist $(SCAN_CAPTURE_TINY_DIR)/unknown_cell.v,'cell sg13g2_xor2_9 has no Liberty view')
	echo 'gate_a stuck-at-0 a fault that the capture observes, listed as redundant' > $(SCAN_CAPTURE_TINY_DIR)/listed.txt
	$(call CHECKS_EXPECT_FAIL,scan_capture_tiny_listed,$(SCAN_CAPTURE_TINY) --netlist tests/cases/scan_capture_tiny.v \
		--redundant $(SCAN_CAPTURE_TINY_DIR)/listed.txt,'gate_a GATE stuck-at-0: observed in')

checks-selftest: scan-capture-selftest
