# hand-off reports of a routed layout and its sign-off run
# Each report is written to build/reports, and make reports-update copies a new set over the
# committed one in doc/handoff. The sign-off command's rebuilt check holds the committed pad list
# and I/O budget table to the ones just built.

REPORTS_DIR ?= $(BUILD)/reports
REPORTS_DEF ?= $(FINAL_DEF)
REPORTS_SIGNOFF ?= $(BUILD)/signoff/dragonet
REPORTS_COMMITTED = doc/handoff
# name of the sign-off run, as runs/ will record it
REPORTS_RUN ?= unnamed
REPORTS_COMMIT ?= $(shell git rev-parse --short HEAD)
PAD_LIST = $(REPORTS_DIR)/pad_list.rst
REPORT_FILES = pad_list.rst io_budgets.rst timing.rst ir_em.rst ir_drop.png liberty_check.rst spare_cells.rst eco_report.rst gate_distance.rst \
	kit_drc.rst

.PHONY: pad-list port-timing io-budgets timing-excerpts ir-report handoff-check reports reports-update \
	pad-list-bad io-budgets-bad spare-list spare-list-bad eco-picture

pad-list:
	mkdir -p $(REPORTS_DIR)
	test -s $(REPORTS_DEF)
	$(PYTHON) scripts/pad_list.py --def $(REPORTS_DEF) --pads flow/pads.tcl --interface doc/interface.rst \
		--lef $(PLATFORM_ROOT)/lef/sg13g2_io.lef --lef $(PLATFORM_ROOT)/lef/bondpad_70x70.lef --output $(PAD_LIST)

# worst setup and hold path of every port, on the run's parasitics, in each mode at the slow and fast corners
PORT_DIR = $(REPORTS_DIR)/ports
PORT_TABLES = $(foreach mode,func shift,$(foreach role,slow fast,$(PORT_DIR)/$(mode)_$(role).tsv))
PORT_CORNER_slow = slow_1p08V_125C
PORT_CORNER_fast = fast_1p32V_m40C
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PORT_LIBS_slow = $(PLATFORM_ROOT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
# the SRAMs have no view at -40 C, so the fast corner takes their -55 C view, as sign-off does
PORT_LIBS_fast = $(PLATFORM_ROOT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib

port-timing:
	rm -rf $(PORT_DIR)
	mkdir -p $(PORT_DIR)
	$(MAKE) --no-print-directory -j 2 PNR_THREADS=2 $(PORT_TABLES)

$(PORT_DIR)/%.tsv:
	test -s $(REPORTS_DEF)
	test -s $(REPORTS_SIGNOFF)/parasitics/$(PORT_CORNER_$(word 2,$(subst _, ,$*))).spef
	PORT_LIBS="$(PORT_LIBS_$(word 2,$(subst _, ,$*)))" PORT_LEFS="$(FLOW_LEFS)" PORT_DEF=$(REPORTS_DEF) \
	PORT_SPEF=$(REPORTS_SIGNOFF)/parasitics/$(PORT_CORNER_$(word 2,$(subst _, ,$*))).spef \
	PORT_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) PORT_OUT=$@ \
	$(PORT_TIMER) flow/port_timing.tcl > $(PORT_DIR)/$*.log 2>&1 || (tail -20 $(PORT_DIR)/$*.log; rm -f $@; exit 1)
	test -s $@

io-budgets: port-timing
	$(PYTHON) scripts/io_budgets.py --signoff $(REPORTS_SIGNOFF) --ports $(PORT_DIR) --pad-list $(PAD_LIST) \
		--mode func --mode shift --corner slow=$(PORT_CORNER_slow) --corner fast=$(PORT_CORNER_fast) \
		--output $(REPORTS_DIR)/io_budgets.rst

# the hand-off views read back in fresh sessions: abstract and netlists, parasitics against the run's,
# and the Liberty views timed in a top of their own against the flat port tables
MODEL_DIR = $(REPORTS_DIR)/models

handoff-check: port-timing
	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)
	for netlist in dragonet_chip dragonet_chip_physical; do \
		READBACK_LEFS="$(FLOW_LEFS)" READBACK_ABSTRACT=$(HANDOFF_DIR)/dragonet_chip.lef \
		READBACK_NETLIST=$(HANDOFF_DIR)/$$netlist.v $(PNR_SESSION) flow/handoff_readback.tcl \
			> $(MODEL_DIR)/readback_$$netlist.log 2>&1 || { tail -20 $(MODEL_DIR)/readback_$$netlist.log; exit 1; }; \
		grep -h '^abstract: \|^netlist: ' $(MODEL_DIR)/readback_$$netlist.log | sed "s/^/$$netlist /" \
			| tee -a $(MODEL_DIR)/readback.txt; \
	done
	test $$(grep -c '^dragonet_chip.*netlist: ' $(MODEL_DIR)/readback.txt) = 2
	$(PYTHON) scripts/spef_compare.py --signoff $(REPORTS_SIGNOFF)/parasitics --handoff $(HANDOFF_DIR) \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) | tee $(MODEL_DIR)/parasitics.txt
	for mode in func shift; do for role in slow fast; do \
		corner=$$(case $$role in slow) echo $(PORT_CORNER_slow);; fast) echo $(PORT_CORNER_fast);; esac); \
		PORT_LIBS="$$(echo $(PLATFORM_ROOT)/lib/sg13g2_stdcell_$${corner}.lib)" \
		PORT_LEFS="$(PLATFORM_ROOT)/lef/sg13g2_tech.lef $(PLATFORM_ROOT)/lef/sg13g2_stdcell.lef $(HANDOFF_DIR)/dragonet_chip.lef" \
		PORT_MODEL=$(HANDOFF_DIR)/dragonet_chip_$${mode}_$${corner}.lib PORT_SDC=$(abspath constraints)/$$mode.sdc \
		PORT_OUT=$(MODEL_DIR)/$${mode}_$${role}.tsv $(PORT_TIMER) flow/port_timing.tcl \
			> $(MODEL_DIR)/$${mode}_$${role}.log 2>&1 || { tail -20 $(MODEL_DIR)/$${mode}_$${role}.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/liberty_compare.py --flat $(PORT_DIR) --model $(MODEL_DIR) --mode func --mode shift \
		--role slow --role fast --run $(REPORTS_RUN) --output $(REPORTS_DIR)/liberty_check.rst

timing-excerpts: port-timing
	$(PYTHON) scripts/timing_excerpts.py --signoff $(REPORTS_SIGNOFF) --ports $(PORT_DIR) --mode func --mode shift \
		--corner slow=$(PORT_CORNER_slow) --corner fast=$(PORT_CORNER_fast) --run $(REPORTS_RUN) \
		--commit $(REPORTS_COMMIT) --chain-report $(CHECKS_CHAIN_REPORT) --output $(REPORTS_DIR)/timing.rst

# the current density check runs again on the same run, and its log goes into the report whatever its verdict
ir-report: pad-list
	$(PYTHON) scripts/check_current_density.py --tech $(CHECKS_TECH_LEF) $(addprefix --lef ,$(CHECKS_RING_LEFS)) \
		--def $(REPORTS_DEF) --current VDD=$(REPORTS_SIGNOFF)/ir/VDD.current.csv \
		--current VSS=$(REPORTS_SIGNOFF)/ir/VSS.current.csv > $(REPORTS_DIR)/current_density.log 2>&1 || true
	$(PYTHON) scripts/ir_report.py --signoff $(REPORTS_SIGNOFF) --pad-list $(PAD_LIST) \
		--current-density $(REPORTS_DIR)/current_density.log --run $(REPORTS_RUN) \
		--output $(REPORTS_DIR)/ir_em.rst --png $(REPORTS_DIR)/ir_drop.png --figure handoff/ir_drop.png

reports: pad-list io-budgets timing-excerpts ir-report spare-list eco-picture
	ls -l $(REPORTS_DIR)

reports-update:
	mkdir -p $(REPORTS_COMMITTED)
	cp $(addprefix $(REPORTS_DIR)/,$(REPORT_FILES)) $(REPORTS_COMMITTED)/

# port tables in which spi_mosi has no hold figure in functional mode at the slow corner
io-budgets-bad:
	rm -rf $(CHECKS_DIR)/ports_gap
	mkdir -p $(CHECKS_DIR)/ports_gap
	cp $(PORT_DIR)/*.tsv $(CHECKS_DIR)/ports_gap/
	sed -i 's/^spi_mosi\tinput\tmin\t[^\t]*\t.*/spi_mosi\tinput\tmin\tnone\t-\t-\t-\t-/' $(CHECKS_DIR)/ports_gap/func_slow.tsv
	$(call CHECKS_EXPECT_FAIL,io_budgets,$(PYTHON) scripts/io_budgets.py --signoff $(REPORTS_SIGNOFF) \
		--ports $(CHECKS_DIR)/ports_gap --pad-list $(PAD_LIST) --mode func --mode shift \
		--corner slow=$(PORT_CORNER_slow) --corner fast=$(PORT_CORNER_fast) \
		--output $(CHECKS_DIR)/io_budgets_bad.rst,'FAIL  spi_mosi func slow corner: no hold slack')

# the pad list with two nets exchanged, a centre moved and a cell changed, held to the real GDS
pad-list-bad:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/pad_list_faults.py --pad-list $(PAD_LIST) --output $(CHECKS_DIR)/pad_list_faults.rst
	$(call CHECKS_EXPECT_FAIL,pad_list,$(CHECKS_LAYOUT_PYTHON) scripts/check_pad_ring.py --gds $(CHECKS_GDS) \
		--interface doc/interface.rst --pads flow/pads.tcl --pad-list $(CHECKS_DIR)/pad_list_faults.rst,'FAIL  4 mismatches')

# Registers that take their own output back to D within two cells, and registers behind clock
# gates, by unit of the synthesized netlist, with the holding registers' power when a power table
# is given. POWER_TABLE= leaves the power out.
HOLD_NETLIST ?= $(BUILD)/synth/dragonet_chip.v
POWER_TABLE ?= $(REPORTS_SIGNOFF)/power/instances.tsv
POWER_REPORT ?= $(REPORTS_SIGNOFF)/report.json
POWER_NETLIST ?= $(FINAL_RESULTS)/6_final.v
POWER_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_LIBS)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
UNIT_POWER ?= $(REPORTS_DIR)/unit_power.rst
UNIT_POWER_BEFORE ?= doc/power/unit_power_1.0.rst
UNIT_POWER_AFTER ?= $(UNIT_POWER)

.PHONY: hold-registers unit-power unit-power-compare hold-registers-bad unit-power-bad

hold-registers:
	mkdir -p $(REPORTS_DIR)
	$(PYTHON) scripts/hold_registers.py --netlist $(HOLD_NETLIST) $(addprefix --liberty ,$(POWER_LIBS)) \
		$(if $(POWER_TABLE),--power $(POWER_TABLE)) > $(REPORTS_DIR)/hold_registers.txt \
		|| { cat $(REPORTS_DIR)/hold_registers.txt; exit 1; }
	cat $(REPORTS_DIR)/hold_registers.txt

# power of each unit of a sign-off run, by class, with the class totals held to the run's report
unit-power:
	mkdir -p $(dir $(UNIT_POWER))
	$(PYTHON) scripts/unit_power.py table --power $(POWER_TABLE) --report $(POWER_REPORT) --netlist $(POWER_NETLIST) \
		--sdc constraints/func.sdc $(addprefix --liberty ,$(POWER_LIBS)) --run $(REPORTS_RUN) --output $(UNIT_POWER)

unit-power-compare:
	mkdir -p $(REPORTS_DIR)
	$(PYTHON) scripts/unit_power.py compare --before $(UNIT_POWER_BEFORE) --after $(UNIT_POWER_AFTER) \
		--output $(REPORTS_DIR)/unit_power_compare.rst

# the synthesized netlist with one register's D on a declared net that nothing drives, and on a
# net that is not declared at all
HOLD_BAD_DIR = $(CHECKS_DIR)/hold_registers_bad
HOLD_BAD_REGISTER = u_core.u_decimator.history[0][0]$$_DFFE_PP0P_

hold-registers-bad:
	rm -rf $(HOLD_BAD_DIR)
	mkdir -p $(HOLD_BAD_DIR)
	$(PYTHON) tests/cases/rename_data_net.py --netlist $(HOLD_NETLIST) --register '$(HOLD_BAD_REGISTER)' \
		--declare --output $(HOLD_BAD_DIR)/open_data.v
	$(call CHECKS_EXPECT_FAIL,hold_registers_open,$(PYTHON) scripts/hold_registers.py \
		--netlist $(HOLD_BAD_DIR)/open_data.v $(addprefix --liberty ,$(POWER_LIBS)),'FAIL  net .* has no driver')
	$(PYTHON) tests/cases/rename_data_net.py --netlist $(HOLD_NETLIST) --register '$(HOLD_BAD_REGISTER)' \
		--output $(HOLD_BAD_DIR)/undeclared_data.v
	$(call CHECKS_EXPECT_FAIL,hold_registers_undeclared,$(PYTHON) scripts/hold_registers.py \
		--netlist $(HOLD_BAD_DIR)/undeclared_data.v $(addprefix --liberty ,$(POWER_LIBS)),'FAIL  .* is not declared')

# the power table cut off inside a line, and the run's report with its clock power 0.1 mW higher
POWER_BAD_DIR = $(CHECKS_DIR)/unit_power_bad
UNIT_POWER_BAD = $(PYTHON) scripts/unit_power.py table --netlist $(POWER_NETLIST) --sdc constraints/func.sdc \
	$(addprefix --liberty ,$(POWER_LIBS)) --run bad --output $(POWER_BAD_DIR)/unit_power.rst

unit-power-bad:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)
	head -c 5000000 $(POWER_TABLE) > $(POWER_BAD_DIR)/instances.tsv
	$(call CHECKS_EXPECT_FAIL,unit_power_cut,$(UNIT_POWER_BAD) --power $(POWER_BAD_DIR)/instances.tsv \
		--report $(POWER_REPORT),'FAIL  .*: unreadable line')
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["clock_power_mw"] += 0.1; \
		json.dump(report, open(sys.argv[2], "w"), indent=1)' $(POWER_REPORT) $(POWER_BAD_DIR)/report.json
	$(call CHECKS_EXPECT_FAIL,unit_power_totals,$(UNIT_POWER_BAD) --power $(POWER_TABLE) \
		--report $(POWER_BAD_DIR)/report.json,'FAIL  clock power')

# What an ECO layout changed against the layout that it was made on, and the clock gates' distance
# from their registers in a routed DEF. The ECO is the rule ECO on release 1.6's layout (make
# eco-rules), a metal-only change, and the check then fails on any cell added, removed, moved,
# turned or resized, fill and spare cells included, on an input left open or a changed net without
# one driver, on any change to the pins, die area, rows or tracks, and on a GDS layer other than
# Metal1 to Metal5, Via1 to Via4 and TopVia2 that differs. ECO_MODE= applies the rules of a
# function ECO instead, which adds cells.
ECO_BASE_DEF ?= $(RELEASE16_DEF)
ECO_BASE_GDS ?= $(RELEASE16_GDS)
ECO_DEF ?= $(FINAL_DEF)
ECO_GDS ?= $(FINAL_GDS)
ECO_MODE ?= --metal-only --may-differ TopVia2
ECO_REPORT ?= $(REPORTS_DIR)/eco_report.rst
ECO_THREADS ?= 8
ECO_LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_COMPARE = $(CHECKS_LAYOUT_PYTHON) scripts/eco_report.py --base-def $(ECO_BASE_DEF) --base-gds $(ECO_BASE_GDS) \
	$(addprefix --lef ,$(FLOW_LEFS)) --layer-names $(ECO_LAYER_NAMES) --threads $(ECO_THREADS) $(ECO_MODE)

GATE_DISTANCE_DEF ?= $(FINAL_DEF)
GATE_DISTANCE_RUN ?= $(REPORTS_RUN)
GATE_DISTANCE = $(PYTHON) scripts/gate_distance.py $(addprefix --lef ,$(FLOW_LEFS))

.PHONY: eco-report eco-report-bad gate-distance gate-distance-bad

eco-report: $(ECO_DEF) $(ECO_GDS)
	mkdir -p $(REPORTS_DIR)
	$(ECO_COMPARE) --eco-def $(ECO_DEF) --eco-gds $(ECO_GDS) --output $(ECO_REPORT)

# Bad copies of the ECO layout, each of which the report must fail with exit status 1 and name:
# one logic cell of the base moved by one site (0.48 um), one fill cell added, one input of a
# buffer taken off its net, and the GDS with a box on Activ and one on TopMetal1. The
# DEF cases keep the ECO's GDS, and the GDS case keeps its DEF.
ECO_BAD_DIR = $(CHECKS_DIR)/eco_report_bad
ECO_BAD_CELL ?= u_core.u_video_output.vout_vs$$_DFF_PP0_
ECO_BAD_FILL ?= eco_bad_fill
ECO_BAD_INPUT ?= rebuffer1159
ECO_BAD_PAREN = (
ECO_BAD_CASE = { $(ECO_COMPARE) --eco-def $(2) --eco-gds $(3) --output $(ECO_BAD_DIR)/$(1).rst; } \
	> $(ECO_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status != 1 ] || ! grep -qF -- $(4) $(ECO_BAD_DIR)/$(1).log; then \
	  tail -5 $(ECO_BAD_DIR)/$(1).log; echo "eco_report $(1): the bad input was not caught (exit $$status)"; exit 1; fi; \
	grep '^violation\|^FAIL' $(ECO_BAD_DIR)/$(1).log; echo "eco_report $(1): failed as expected (exit 1)"

eco-report-bad: $(ECO_DEF) $(ECO_GDS)
	rm -rf $(ECO_BAD_DIR)
	mkdir -p $(ECO_BAD_DIR)
	$(PYTHON) tests/cases/def_faults.py --def $(ECO_DEF) --move '$(ECO_BAD_CELL)' 0.48 0 --output $(ECO_BAD_DIR)/moved.def
	$(call ECO_BAD_CASE,moved,$(ECO_BAD_DIR)/moved.def,$(ECO_GDS),'violation  base cell $(ECO_BAD_CELL) $(ECO_BAD_PAREN)')
	$(PYTHON) tests/cases/def_faults.py --def $(ECO_DEF) --add $(ECO_BAD_FILL) sg13g2_fill_1 600 600 \
		--output $(ECO_BAD_DIR)/added.def
	$(call ECO_BAD_CASE,added,$(ECO_BAD_DIR)/added.def,$(ECO_GDS),'violation  cell $(ECO_BAD_FILL) (sg13g2_fill_1) added')
	$(PYTHON) tests/cases/def_faults.py --def $(ECO_DEF) --disconnect $(ECO_BAD_INPUT) A --output $(ECO_BAD_DIR)/open.def
	$(call ECO_BAD_CASE,open,$(ECO_BAD_DIR)/open.def,$(ECO_GDS),'violation  input $(ECO_BAD_INPUT)/A left unconnected')
	$(CHECKS_LAYOUT_PYTHON) tests/cases/gds_faults.py --gds $(ECO_GDS) --box 1/0 600 600 601 601 \
		--box 126/0 600 600 610 610 --output $(ECO_BAD_DIR)/layers.gds
	$(call ECO_BAD_CASE,layers,$(ECO_DEF),$(ECO_BAD_DIR)/layers.gds,'violation  layer TopMetal1.drawing (126/0) differs')
	grep -qF 'violation  layer Activ.drawing (1/0) differs' $(ECO_BAD_DIR)/layers.log

gate-distance:
	mkdir -p $(REPORTS_DIR)
	$(GATE_DISTANCE) --def $(GATE_DISTANCE_DEF) --run $(GATE_DISTANCE_RUN) --output $(REPORTS_DIR)/gate_distance.rst

# The DEF with one gate moved by 500 um, which must then head the table, and with another gate's
# gated clock cut from its loads, on which the report must fail.
GATE_BAD_DIR = $(CHECKS_DIR)/gate_distance_bad
GATE_BAD_MOVED ?= u_core.u_sync_separator.u_flywheel_gate.gate_cell
GATE_BAD_CUT ?= u_core.u_video_output.u_fifo.g_word[12].u_word_gate.gate_cell

gate-distance-bad:
	rm -rf $(GATE_BAD_DIR)
	mkdir -p $(GATE_BAD_DIR)
	$(PYTHON) tests/cases/def_faults.py --def $(GATE_DISTANCE_DEF) --move '$(GATE_BAD_MOVED)' 500 0 \
		--output $(GATE_BAD_DIR)/moved.def
	$(GATE_DISTANCE) --def $(GATE_BAD_DIR)/moved.def --run moved --output $(GATE_BAD_DIR)/moved.rst \
		> $(GATE_BAD_DIR)/moved.log 2>&1 || { cat $(GATE_BAD_DIR)/moved.log; exit 1; }
	grep -m1 '^largest' $(GATE_BAD_DIR)/moved.log | tee $(GATE_BAD_DIR)/top.txt
	grep -qF 'largest  $(GATE_BAD_MOVED) (' $(GATE_BAD_DIR)/top.txt || \
		{ echo "gate_distance: the moved gate is not on top"; exit 1; }
	$(PYTHON) tests/cases/def_faults.py --def $(GATE_DISTANCE_DEF) --cut '$(GATE_BAD_CUT)' GCLK \
		--output $(GATE_BAD_DIR)/cut.def
	$(call CHECKS_EXPECT_FAIL,gate_distance,$(GATE_DISTANCE) --def $(GATE_BAD_DIR)/cut.def --run cut \
		--output $(GATE_BAD_DIR)/cut.rst,'FAIL  gate .*u_word_gate.gate_cell: its gated clock reaches no register')

# Spare cells of the final layout, the used ones with their connections. The list's check must fail
# on a layout with one spare output joined to a tie net, with one spare input taken off its net, and
# with a tie net cut from all but one spare input, which leaves that input on a net without a driver.
SPARE_BAD_DIR = $(CHECKS_DIR)/spare_bad
SPARE_LIST = $(PYTHON) scripts/spare_list.py $(addprefix --lef ,$(FLOW_LEFS))

spare-list:
	mkdir -p $(REPORTS_DIR)
	$(SPARE_LIST) --def $(REPORTS_DEF) --run $(REPORTS_RUN) --output $(REPORTS_DIR)/spare_cells.rst

spare-list-bad:
	mkdir -p $(SPARE_BAD_DIR)
	sed '0,/^    - spare_0_0_low_0 ( spare_0_0_tie_0 L_LO )/s//    - spare_0_0_low_0 ( spare_0_0_tie_0 L_LO ) ( spare_0_0_inv_0 Y )/' \
		$(REPORTS_DEF) > $(SPARE_BAD_DIR)/joined.def
	$(SPARE_LIST) --def $(SPARE_BAD_DIR)/joined.def --run joined \
		--output $(SPARE_BAD_DIR)/spare_cells.rst > $(SPARE_BAD_DIR)/joined.log; status=$$?; cat $(SPARE_BAD_DIR)/joined.log; \
		test $$status = 1 && grep -q '^FAIL  output spare_0_0_inv_0/Y is connected' $(SPARE_BAD_DIR)/joined.log
	$(PYTHON) tests/cases/def_faults.py --def $(REPORTS_DEF) --disconnect spare_0_0_nand2_0 A --output $(SPARE_BAD_DIR)/open.def
	$(call CHECKS_EXPECT_FAIL,spare_list_open,$(SPARE_LIST) --def $(SPARE_BAD_DIR)/open.def --run open \
		--output $(SPARE_BAD_DIR)/open.rst,'^FAIL  input spare_0_0_nand2_0/A is open')
	$(PYTHON) tests/cases/def_faults.py --def $(REPORTS_DEF) --cut spare_0_0_buf_0 A --output $(SPARE_BAD_DIR)/cut.def
	$(call CHECKS_EXPECT_FAIL,spare_list_cut,$(SPARE_LIST) --def $(SPARE_BAD_DIR)/cut.def --run cut \
		--output $(SPARE_BAD_DIR)/cut.rst,'^FAIL  input spare_0_0_buf_0/A is on net spare_0_0_low_1. which has no driver')

# where the ECO put its cells, for the run records
eco-picture:
	mkdir -p $(REPORTS_DIR)
	$(CHECKS_LAYOUT_PYTHON) scripts/eco_picture.py --def $(REPORTS_DEF) $(addprefix --lef ,$(SRAM_LEFS)) \
		--png $(REPORTS_DIR)/eco.png --size 480

