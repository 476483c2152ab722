# equivalence of the synthesized and the placed netlist against the rtl

EQUIV ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 540
EQUIV_DIR = $(BUILD)/equiv
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_SYNTH_NETLIST = $(BUILD)/synth/dragonet_chip.v
EQUIV_LAYOUT = $(FLOW_RESULTS)/3_place.def
EQUIV_REFERENCE = $(EQUIV_DIR)/reference/dragonet_chip.v

# Synthesis and placement run only where their outputs are missing. Where the rtl is newer
# than the layout, the check fails, as it should.
EQUIV_MISSING_SYNTH = $(if $(wildcard $(EQUIV_SYNTH_NETLIST)),,$(EQUIV_SYNTH_NETLIST))
EQUIV_MISSING_LAYOUT = $(if $(wildcard $(EQUIV_LAYOUT)),,$(EQUIV_LAYOUT))

# scan is inserted by the layout, so the check holds it in functional mode
EQUIV_JOB_ARGS = $(addprefix --lib ,$(EQUIV_LIBS)) \
	--remove-port scan_out --constant scan_en=0 --constant test_mode=0 \
	--threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)
EQUIV_JOB = $(PYTHON) tools/equiv_job.py --reference $(EQUIV_REFERENCE) $(EQUIV_JOB_ARGS) --hints $(BUILD)/synth/stages

# The checker refuses a working folder reached through a link, and build/ is one.
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget. A report that lacks the
# wall time or the budget counts as no answer.
EQUIV_RUN = cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log || tail -5 run.log; \
	$(PYTHON) $(CURDIR)/tools/equiv_result.py report.json --name $(1) --status $$status || status=2; }

.PHONY: equiv equiv-synth equiv-reference equiv-netlist equiv-bad equiv-bad-deep equiv-bad-box \
	equiv-logical equiv-routed equiv-routed-netlist equiv-routed-rtl \
	equiv-routed-bad equiv-routed-bad-deep

EQUIV_WRITE_REFERENCE = $(SYNTH) ref --top dragonet_chip $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--ignore-assertions --threads $(EQUIV_THREADS)

equiv-reference:
	mkdir -p $(EQUIV_DIR)/reference
	$(EQUIV_WRITE_REFERENCE) --findings $(EQUIV_DIR)/reference/findings.txt \
		-o $(EQUIV_REFERENCE) $(RTL_FILES) > $(EQUIV_DIR)/reference/ref.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/reference/ref.log; exit 1)

equiv-synth: equiv-reference $(EQUIV_MISSING_SYNTH)
	$(EQUIV_JOB) --work $(EQUIV_DIR)/synth --netlist $(EQUIV_SYNTH_NETLIST)
	$(call EQUIV_RUN,$(EQUIV_DIR)/synth); exit $$status

equiv-netlist: $(EQUIV_MISSING_SYNTH) $(EQUIV_MISSING_LAYOUT)
	mkdir -p $(EQUIV_DIR)
	PLACED_LAYOUT=$(EQUIV_LAYOUT) PLACED_NETLIST=$(EQUIV_DIR)/placed.v \
		LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" \
		$(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/write_netlist.tcl \
		> $(EQUIV_DIR)/write_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1)

# Pads are compared at their pins, so in the copy of the placed netlist the scan_out pads get
# their rtl inputs (low) in place of the chain ends, which are not compared. The scan enable
# tree is fed from the port past its pad, so that the constant reaches every scan register, and
# so are the clock gates' test enables in the reference and in the synthesis stages of the hints.
EQUIV_PLACED_JOB = $(EQUIV_JOB) --tie-low 'pad_scan_out*/c2p' --bypass pad_scan_en/pad/p2c \
	--reference-bypass pad_scan_en/pad/p2c --hints-bypass pad_scan_en/pad/p2c

equiv: equiv-reference equiv-netlist
	$(EQUIV_PLACED_JOB) --work $(EQUIV_DIR)/placed --netlist $(EQUIV_DIR)/placed.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/placed); exit $$status

# One gate of the placed netlist changed, which the check must find (exit 1): the first NAND
# of the netlist, and a gate that drives a memory or pad input.
equiv-bad: equiv-bad-deep equiv-bad-box

equiv-bad-deep equiv-bad-box: equiv-bad-%: equiv-reference equiv-netlist
	$(PYTHON) tests/cases/equiv_bad_netlist.py $(if $(filter box,$*),--at-box) \
		$(EQUIV_DIR)/placed.v $(EQUIV_DIR)/placed_bad_$*.v
	$(EQUIV_PLACED_JOB) --work $(EQUIV_DIR)/bad_$* --netlist $(EQUIV_DIR)/placed_bad_$*.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/bad_$*); test "$$status" = 1

# the function patches of releases 1.2 and 1.6 on release 1.4's synthesized netlist, which holds
# 1.2's fix and lacks 1.6's, so the patched netlist must equal the rtl
equiv-logical: equiv-reference $(EQUIV_MISSING_SYNTH) $(ECO_NETLIST)
	$(EQUIV_JOB) --work $(EQUIV_DIR)/logical --netlist $(ECO_NETLIST)
	$(call EQUIV_RUN,$(EQUIV_DIR)/logical); exit $$status

# the routed netlist against the rtl, the pair that the sign-off's rtl check compares too, here as a
# proof decided in full by the hints (the sign-off rests undecided points on random runs)
equiv-routed-netlist: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(EQUIV_DIR)
	PLACED_LAYOUT=$(FINAL_RESULTS)/6_final.odb PLACED_NETLIST=$(EQUIV_DIR)/routed.v \
		LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" \
		$(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/write_netlist.tcl \
		> $(EQUIV_DIR)/write_routed_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/write_routed_netlist.log; exit 1)

equiv-routed: equiv-routed-rtl

equiv-routed-rtl: equiv-reference equiv-routed-netlist
	$(EQUIV_PLACED_JOB) --work $(EQUIV_DIR)/routed --netlist $(EQUIV_DIR)/routed.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/routed); exit $$status

# One gate of the routed netlist changed, which the check against the rtl must find (exit 1): the
# first gate that drives a memory or pad input, as in equiv-bad-box.
equiv-routed-bad: equiv-reference equiv-routed-netlist
	$(PYTHON) tests/cases/equiv_bad_netlist.py --at-box $(EQUIV_DIR)/routed.v $(EQUIV_DIR)/routed_bad.v
	$(EQUIV_PLACED_JOB) --work $(EQUIV_DIR)/routed_bad --netlist $(EQUIV_DIR)/routed_bad.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/routed_bad); test "$$status" = 1

# The first NAND of the routed netlist changed, as in equiv-bad-deep. make signoff leaves this case
# out, since on release 1.3's routed netlist the same job found the difference in one run and gave
# no answer within the budget in another.
equiv-routed-bad-deep: equiv-reference equiv-routed-netlist
	$(PYTHON) tests/cases/equiv_bad_netlist.py $(EQUIV_DIR)/routed.v $(EQUIV_DIR)/routed_bad_deep.v
	$(EQUIV_PLACED_JOB) --work $(EQUIV_DIR)/routed_bad_deep --netlist $(EQUIV_DIR)/routed_bad_deep.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/routed_bad_deep); test "$$status" = 1

