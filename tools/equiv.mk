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
	equiv-logical equiv-logical-bad equiv-logical-reference equiv-routed equiv-routed-netlist equiv-routed-rtl equiv-routed-logical \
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
		ECO_PATCH="$(FLOW_ROOT)/flow/eco_patch.tcl $(FLOW_ROOT)/flow/eco_scan_patch.tcl" \
		LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" \
		$(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/write_netlist.tcl \
		> $(EQUIV_DIR)/write_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1)

# The layout is release 1.1's, so its netlist is written with the function patch of release 1.2
# and the test enable patch of release 1.3 applied, as the ECO stages apply them to the routed
# databases.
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

# the logical ECO of release 1.3, the base netlist with the function and test enable patches,
# against the rtl
# The jobs hold the scan_en and test_mode ports at 0, so nothing is proved of the test enable in
# shift or capture, only that nothing else changed. The pads are boxes compared at their pins,
# though, so each gate's SCE must come from the same pad in both designs: release 1.2's logical
# ECO, whose gates read test_mode, differs from this rtl at all 173 gates (equiv-logical-bad).
equiv-logical: equiv-reference $(EQUIV_MISSING_SYNTH) $(SCAN_NETLIST)
	$(EQUIV_JOB) --work $(EQUIV_DIR)/logical --netlist $(SCAN_NETLIST)
	$(call EQUIV_RUN,$(EQUIV_DIR)/logical); exit $$status

equiv-logical-bad: equiv-reference $(EQUIV_MISSING_SYNTH) $(ECO_NETLIST)
	$(EQUIV_JOB) --work $(EQUIV_DIR)/logical_bad --netlist $(ECO_NETLIST)
	$(call EQUIV_RUN,$(EQUIV_DIR)/logical_bad); test "$$status" = 1 && \
		grep -q 'points that differ.*(173): .*gate_cell:input' run.log

# the routed netlist of the ECO against the rtl, and against the logical ECO's netlist
EQUIV_LOGICAL_REFERENCE = $(EQUIV_DIR)/logical_reference/dragonet_chip.v

equiv-logical-reference: $(SCAN_NETLIST)
	mkdir -p $(dir $(EQUIV_LOGICAL_REFERENCE))
	$(EQUIV_WRITE_REFERENCE) --findings $(dir $(EQUIV_LOGICAL_REFERENCE))/findings.txt \
		-o $(EQUIV_LOGICAL_REFERENCE) $(SCAN_NETLIST) > $(dir $(EQUIV_LOGICAL_REFERENCE))/ref.log 2>&1 \
		|| (tail -20 $(dir $(EQUIV_LOGICAL_REFERENCE))/ref.log; exit 1)

equiv-routed-netlist: $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(EQUIV_DIR)
	PLACED_LAYOUT=$(FINAL_RESULTS)/6_final.odb PLACED_NETLIST=$(EQUIV_DIR)/routed.v \
		LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_LIBS="$(EQUIV_LIBS)" \
		$(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/write_netlist.tcl \
		> $(EQUIV_DIR)/write_routed_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/write_routed_netlist.log; exit 1)

# The logical ECO's netlist has no scan, so its reference drops the scan data pads, which drive
# nothing there and whose outputs are not compared. In the routed netlist they are taken out once
# the scan inputs feed the chain heads, which are never selected. The scan enable pad drives the
# clock gates in both, so both keep it, and the port feeds its tree past it.
EQUIV_ROUTED_PADS = --bypass pad_scan_en/pad/p2c --reference-bypass pad_scan_en/pad/p2c \
	$(foreach chain,0 1 2 3,--bypass pad_scan_in$(chain)/pad/p2c --remove-instance pad_scan_in$(chain) \
	--remove-instance pad_scan_out$(chain))

equiv-routed: equiv-routed-rtl equiv-routed-logical

equiv-routed-rtl: equiv-reference equiv-routed-netlist
	$(EQUIV_PLACED_JOB) --work $(EQUIV_DIR)/routed --netlist $(EQUIV_DIR)/routed.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/routed); exit $$status

equiv-routed-logical: equiv-logical-reference equiv-routed-netlist
	$(PYTHON) tools/equiv_job.py --reference $(EQUIV_LOGICAL_REFERENCE) $(EQUIV_JOB_ARGS) $(EQUIV_ROUTED_PADS) \
		--work $(EQUIV_DIR)/routed_logical --netlist $(EQUIV_DIR)/routed.v
	$(call EQUIV_RUN,$(EQUIV_DIR)/routed_logical); exit $$status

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

include tools/equiv_releases.mk
